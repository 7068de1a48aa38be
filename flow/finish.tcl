# ==============================================================================
# finish.tcl
# Fill, final database, netlist, parasitics and reports
# ==============================================================================

set kit     $::env(KIT_DIR)
set results $::env(PNR_DIR)

read_db $results/5_1_hold.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/vt_cells.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only, of both flavours, so that each gap takes the implant of
# its neighbours. The decap cells carry M1 shapes that could come too close
# to the routed wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
vt_note $results 6_final "final"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
source [file dirname [info script]]/check_spares.tcl
check_spares $results
write_final_lists $results 6_final_

# ------------------------------------------------------------------------------
# Final database and netlist
# ------------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $fillers $results/6_final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef  $results/6_final.spef

# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints read at the start picked without parasitics. They
# are read again on the routes, as in the hold stage, or the reports time
# the ports against another register than the sign-off does.
read_modes

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_design_area
report_scenes

foreach scene $scenes {
    report_clock_skew -scenes $scene
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/6_final_hold.rpt
