# ==============================================================================
# scan_enable.tcl
# One root buffer for the scan-enable tree
# ==============================================================================

# scan_en is held by case analysis in both modes, and port buffering leaves
# such a port alone. Electrical repair then hangs its tree buffers, the
# nearest design flops and the spare flops, which are dont_touch, on the
# port's own net, where every one of them adds to the pin's capacitance in
# the slow view. A buffer at the pin takes all of them, so that the port
# drives the tree's root alone and the spare flops sit on the tree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_port [$block findBTerm scan_en]
set scan_port_net [$scan_port getNet]

proc scan_input_loads {net} {
    llength [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
}

set scan_loads_before [scan_input_loads $scan_port_net]
set pin_box [$scan_port getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $units}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $units}]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$scan_port_net getName]] \
    -location [list $pin_x $pin_y] -buffer_name scan_en_root -net_name scan_en_root
estimate_parasitics -placement

# Under its case value the tree shows no transition, so repair would see
# no slew on it, and on one placement an INVx1 was left driving 100 um of
# the tree at 0.56 ns in the sign-off. The tree is repaired with the port
# free, then the case value is set again. No later stage sees its slew, so
# a block may keep part of the limit in hand for the moves and routes to
# come (scan_tree_slew_margin, in percent).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_tree_slew_margin
set_case_analysis 0 [get_ports scan_en]

# Later stages size cells under the case value, where the tree shows no
# slew, and the first layout of revision 0x03 took one of its INVx8 down to
# INVx1 before routing. The tree's buffers and inverters keep the sizes
# given here.
set scan_tree_held 0
set scan_tree_nets [list [$scan_port getNet]]
while {[llength $scan_tree_nets]} {
    set scan_tree_nets [lassign $scan_tree_nets net]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        $inst setDoNotTouch 1
        incr scan_tree_held
        lappend scan_tree_nets [$output getNet]
    }
}
puts "Scan enable: $scan_tree_held buffers and inverters of the tree held at their size (dont_touch)"

set scan_port_net [$scan_port getNet]
set scan_port_loads [scan_input_loads $scan_port_net]
set scan_spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SE] ne "NULL"} {
        if {[[$inst findITerm SE] getNet] eq $scan_port_net} {
            error "scan enable: [$inst getName] is still on the scan_en port net"
        }
        incr scan_spares
    }
}
puts [format "Scan enable: %d loads of the port net moved behind scan_en_root, %d spare flops on the tree, %d load on the port net" \
    $scan_loads_before $scan_spares $scan_port_loads]
if {$scan_port_loads != 1} {
    error "scan enable: the scan_en port net drives $scan_port_loads loads, one expected"
}

# ------------------------------------------------------------------------------
# Held port net and root
# ------------------------------------------------------------------------------
# Where the block's settings ask for it, no later repair may hang a load on
# the port net or resize or move the root buffer, since either adds to the
# pin's capacitance in the slow view.
if {$scan_root_held} {
    # The buffer's name carries a number that the insertion appends.
    set scan_root {}
    foreach term [$scan_port_net getITerms] {
        if {[$term isInputSignal]} {
            set scan_root [$term getInst]
        }
    }
    if {$scan_root eq "" || ![string match scan_en_root* [$scan_root getName]]} {
        error "scan enable: no scan_en_root buffer on the port net to hold"
    }
    $scan_port_net setDoNotTouch 1
    $scan_root setDoNotTouch 1
    puts "Scan enable: port net [$scan_port_net getName] and [$scan_root getName] held (dont_touch)"
}
