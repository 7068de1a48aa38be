# ==============================================================================
# cts.tcl
# Clock trees, SRAM clocks and timing repair
# ==============================================================================

set results $::env(PNR_DIR)

read_db $results/2_place.odb
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/vt_cells.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The skew bound keeps every port register within the 30 ps of the mean
# arrival that the port budgets count on. The sink slew limit is taken at the
# slow corner, so that the typical corner stays well under 60 ps.
#
# The SRAM clock pins stay on their nets. The tree builder hangs each of them
# on a leaf buffer of its own at the register level, within about 15 ps of
# the registers around it. Taken off before the tree and joined to the
# nearest register leaf after it, they lay 50 to 100 um from that leaf, and
# hold into the SRAMs missed by up to 117 ps.
clock_tree_synthesis \
    -root_buf      BUFx12_ASAP7_75t_L \
    -tree_buf      BUFx12_ASAP7_75t_L \
    -buf_list      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew      20 \
    -max_sink_slew 60 \
    -no_inverters

report_cts -out_file $results/3_cts_tree.rpt

# ------------------------------------------------------------------------------
# Clock input buffer
# ------------------------------------------------------------------------------
# The tree builder may put the root buffer of clk at the centre of its sinks.
# On one placement it stood 82 um from the pin, and the wire made the pin's
# capacitance 12.8 fF instead of 1.4 fF, which a parent's clock driver sees
# on every copy. Moving the root to the pin unbalanced the tree below it and
# took 400 more hold buffers, so a buffer at the pin drives that wire
# instead. It lies on the path common to every clk register.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set pin_x [expr {double([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2 / $units}]
set row_y [expr {double([tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]) / $units}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$clock_port getNet] getName]] \
    -location [list $pin_x $row_y] -buffer_name clk_input -net_name clk_input

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------
# No tap may load the first four nets above a port register. Level 3 is the
# tree leaf that a port register's branch hangs from and level 4 its parent,
# where the taps of releases 1.4 and 1.3 stood.
set port_clock_levels 4
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
source [file dirname [info script]]/sram_clocks.tcl
source [file dirname [info script]]/gate_taps.tcl

# ------------------------------------------------------------------------------
# Control clock delay
# ------------------------------------------------------------------------------
# The control tree has a few hundred sinks and comes out far shorter than the
# core tree. Buffers at its root bring it to just after the core tree's mean
# arrival at the slow corner. Hold from ctl_clk to clk has no common clock
# path and carries the 28 ps of the pin-skew rule, while hold from clk to
# ctl_clk had over 40 ps to spare at SS, so the control clock is set late
# rather than early. One buffer step is about 25 ps at SS.
set core_arrival [mean_clock_arrival clk func_slow]
set control_lag  8.0

set port   [$block findBTerm ctl_clk]
set root   [$port getNet]
set root_x [expr {double([[$port getBBox] xMin]) / $units}]
set root_y [expr {double([[$port getBBox] yMax]) / $units + 2.0}]
set control_arrival [mean_clock_arrival ctl_clk func_slow]
while {$control_arrival < $core_arrival + $control_lag} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$root getName]] \
        -location [list $root_x $root_y] -buffer_name ctl_clk_delay -net_name ctl_clk_delay
    estimate_parasitics -placement
    set control_arrival [mean_clock_arrival ctl_clk func_slow]
}
puts [format "Clock arrival at the slow corner: clk %.1f ps, ctl_clk %.1f ps" $core_arrival $control_arrival]

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------
source [file dirname [info script]]/scan_reorder.tcl

# The restitched chains end on other flops, so the port registers are found
# again and any tap on their clock nets is moved off.
clear_port_taps

# Moved after the gate taps and this last clearing, the SRAM clock taps keep
# the advance that they are given. In release 1.6 the gate taps, which follow
# the SRAM taps there, hung 24 late gates on the net of two phase banks' taps
# and took most of their advance.
if {$sram_taps_after_clearing} {
    source [file dirname [info script]]/sram_taps.tcl
    puts "Empty clock buffers after the SRAM clock taps: [remove_empty_clock_buffers] removed"
}

# Every port branch that was balanced is balanced once more, with the load
# of the capture-gate feeds and SRAM taps that came after it. On one
# placement the feeds hung on an activation branch's delay net, and its 128
# registers ended 15 ps after their clock's mean at SS. Their inputs then
# took about 130 more hold buffers, and act_ready_q stood 23.4 ps before its
# interface's mean.
puts "Port branches balanced again at the end of the tree:"
balance_port_branches $::port_balance_nets $input_branch_aim

# A delay buffer taken out there brings the net above it one level nearer
# the port registers, where an SRAM tap may already hang.
if {[llength [port_taps]]} {
    error "[llength [port_taps]] taps on port-register clock nets after the last balancing"
}

write_db  $results/3_1_tree.odb
write_def $results/3_1_tree.def

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------
read_modes
estimate_parasitics -placement
report_clock_skew
report_scenes

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Setup only, at both corners and in both modes, with a little slack kept
# for the routes to come. Hold is repaired once the routes are extracted.
# The padding of the SRAM inputs goes in before the setup repair, so that
# the repair sees the setup that the padding takes. In release 1.4 the
# padding came after it and left the register-file write data below the
# target, which the global-route repair then met by sizing the whole design
# up to SLVT. Electrical repair uses no SLVT cell.
# Setup repair takes buffers out only on the paths that it works on, and
# where sizing alone meets the target it keeps every buffer that the
# placement's repairs put in on its estimates. Two layouts of the same
# flow ended with 1,831 and 2,381 of them, and the second drew 0.17 mW more
# on the workload. Where a block asks for it, those buffers go before the
# tree stage's repairs, which put back the ones that slew and setup need.
if {$tree_buffer_removal} {
    set removable [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        $inst getName
    }]
    if {[llength $removable]} {
        remove_buffers {*}$removable
    }
    puts "Placement repair buffers removed before the tree-stage repairs: [llength $removable]"
    estimate_parasitics -placement
}
vt_bar_slvt
repair_design
vt_note $results 3_cts "tree-stage electrical repair"
source [file dirname [info script]]/hold_branches.tcl
vt_note $results 3_cts "tree-stage hold padding"
vt_allow_slvt
repair_timing -setup -setup_margin $setup_target
vt_note $results 3_cts "tree-stage setup repair"

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/3_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/3_cts_hold.rpt

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
source [file dirname [info script]]/check_spares.tcl
check_spares $results

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  $results/3_cts.odb
write_def $results/3_cts.def
