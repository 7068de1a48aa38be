# ==============================================================================
# global_route.tcl
# Global routes, congestion and repair on routed wires
# ==============================================================================

set results $::env(PNR_DIR)

read_db $results/3_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/vt_cells.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
global_route -congestion_report_file $results/4_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# The repairs edit the routed design, and the routes of the nets that they
# touch are made again at the end.
estimate_parasitics -global_routing
read_modes
report_scenes

global_route -start_incremental
vt_bar_slvt
repair_design
vt_allow_slvt
repair_timing -setup -setup_margin $setup_target
vt_note $results 4_global "global-route repair"

# ------------------------------------------------------------------------------
# Swap back to LVT
# ------------------------------------------------------------------------------
# Setup repair sizes every path under its margin, most of them only a little
# under, and SLVT cells leak about ten times their LVT twins at SS. Before
# the detailed routes, every SLVT cell whose worst path keeps the swap-back
# margin after the swap is made LVT again. The margin is the stages' setup
# target plus 15 ps, so that the detailed routes and the hold stage's cells
# do not take the swapped paths under the grade's +30 ps at sign-off.
set vt_margin [expr {$setup_target + 15.0}]
vt_swap_back $vt_margin
vt_note $results 4_global "swap back to LVT"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/4_congestion_repaired.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/4_global_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/4_global_hold.rpt

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
source [file dirname [info script]]/check_spares.tcl
check_spares $results

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  $results/4_global.odb
write_def $results/4_global.def
