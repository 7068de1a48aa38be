# ==============================================================================
# route.tcl
# Detailed routes and antenna check
# ==============================================================================

set results $::env(PNR_DIR)

read_db $results/4_global.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------
detailed_route -output_drc $results/5_route_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules, so the check is expected
# to find nothing.
check_antennas -report_file $results/5_route_antenna.rpt

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
source [file dirname [info script]]/check_spares.tcl
check_spares $results

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  $results/5_route.odb
write_def $results/5_route.def
