# ==============================================================================
# hold_repair.tcl
# Hold repair on the extracted routes
# ==============================================================================

set kit     $::env(KIT_DIR)
set results $::env(PNR_DIR)

read_db $results/5_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Routes as they stand
# ------------------------------------------------------------------------------
# The timer reads the extraction back from a SPEF, as the final stage does.
# Straight after extract_parasitics it reported hold tens of picoseconds off.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/5_1_hold_before.spef
read_spef  $results/5_1_hold_before.spef
puts "Before hold repair:"
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold is repaired here only, where the parasitics are those of the routes,
# in both modes at both corners, and only at the ends that miss the margin,
# which are brought to it and no further. The sign-off reads hold about 3 ps
# tighter than this extraction, and flat timing of the parent about 5 ps
# tighter again, so the margin keeps both in hand. Setup
# is held at the margin that the earlier stages aimed at. Each round routes
# the changed nets, extracts and times again, and is taken back if it broke
# timing or a limit.
set hold_margin  $hold_target
set setup_margin $setup_target
source $::env(HOLD_REPAIR_HOOK)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/5_1_hold_after.spef
read_spef  $results/5_1_hold_after.spef
puts "After hold repair:"
report_design_area
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  $results/5_1_hold.odb
write_def $results/5_1_hold.def
