# ==============================================================================
# global_route.tcl
# Global routes, congestion and repair on routed wires
# ==============================================================================

set results $::env(PNR_DIR)

read_db $results/3_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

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
repair_design
repair_timing -setup -setup_margin $setup_target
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
