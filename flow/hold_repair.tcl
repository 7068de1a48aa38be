# ==============================================================================
# hold_repair.tcl
# Hold repair on the extracted routes
# ==============================================================================

set kit     $::env(KIT_DIR)
set results $::env(PNR_DIR)

read_db $results/5_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/vt_cells.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Routes as they stand
# ------------------------------------------------------------------------------
# The timer reads the extraction back from a SPEF, as the final stage does.
# Straight after extract_parasitics it reported hold tens of picoseconds off.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/5_1_hold_before.spef
read_spef  $results/5_1_hold_before.spef

# The port budgets refer to the register nearest the mean clock arrival,
# and the choice read without parasitics gave input hold 12 ps looser than
# the sign-off on one trial. The constraints are read again on the routes.
read_modes

# A block's settings may ask for more hold at some output ports than the
# constraints do, for copies in a parent whose flops see the copies' mean
# register arrival. The stage reads a negative minimum output delay for them.
if {$output_hold_extra > 0} {
    set output_hold_sdc [file join $results output_hold_margin.sdc]
    set channel [open $output_hold_sdc w]
    puts $channel "source /opt/signoff/sdc.tcl"
    puts $channel "set_output_delay {*}\[at_mean_arrival clk\] -min -$output_hold_extra \[get_ports {$output_hold_ports}\]"
    close $channel
    read_sdc -mode func $output_hold_sdc
}
puts "Before hold repair:"
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold is repaired here only, where the parasitics are those of the routes,
# in both modes at both corners, and only at the ends that miss the margin,
# which are brought to it and no further. The sign-off reads hold about 3 ps
# tighter than this extraction. In a parent's flat timing (make parent-hold)
# the paths inside the macro read as they do alone, and the paths between
# clk and ctl_clk up to 3.5 ps tighter with sixteen copies, so the margin
# keeps both in hand. Setup is held at the target of the earlier stages.
# Each round routes the changed nets, extracts and times again, and is taken
# back if it broke timing or a limit.
set hold_margin  $hold_target
set setup_margin $setup_target

# Delay cells
# The dont-use list bars the kit's delay cells (HB1 to HB4) only through its
# *xp* pattern. Freed here, one of them stands for a chain of two or three
# buffers. The activation inputs are kept out of that repair: their window
# between hold at FF and setup at SS is a few ps short of both targets at
# 909 ps, and on one layout the delay cells' slow edges at the register
# pins, with input buffers resized into delay cells, took their setup from
# +55 to +10 ps at SS, which the later rounds could not win back.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
set activation_nets {}
set activation_cells {}
foreach pin [get_fanout -from [get_ports {act_data* act_valid}] -flat] {
    if {[get_property $pin is_port]} {
        lappend activation_nets [get_nets -of_objects $pin]
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} continue
    lappend activation_cells $cell
    if {[get_property $pin direction] eq "output"} {
        lappend activation_nets [get_nets -of_objects $pin]
    }
}
set activation_nets  [lsort -unique $activation_nets]
set activation_cells [lsort -unique $activation_cells]

unset_dont_use $delay_cells
set_dont_touch $activation_nets
set_dont_touch $activation_cells
source $::env(HOLD_REPAIR_HOOK)

# Activation inputs, with buffers
set_dont_use $delay_cells
unset_dont_touch $activation_nets
unset_dont_touch $activation_cells
source $::env(HOLD_REPAIR_HOOK)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/5_1_hold_after.spef
read_spef  $results/5_1_hold_after.spef
puts "After hold repair:"
vt_note $results 5_1_hold "routed hold repair"
report_design_area
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
source [file dirname [info script]]/check_spares.tcl
check_spares $results

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  $results/5_1_hold.odb
write_def $results/5_1_hold.def
