# ==============================================================================
# leaf_slew.tcl
# Clock leaves above the slew bound upsized
# ==============================================================================

# The tree builder left every leaf of the activation port gate's tree at
# BUFx4 in release 1.6, and their slew at the registers raised the clock slew
# of the block from 23.1 to 28.3 ps at TT. A leaf whose worst slew at its
# registers exceeds leaf_slew_bound at SS on the estimate takes the next size
# of the tree's buffer list. The registers of a resized leaf then arrive
# earlier, so a leaf that clocks port registers is balanced again against
# its clock's mean, from its new size up and with or without a delay buffer.

set leaf_block [ord::get_db_block]

proc leaf_registers {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [port_is_flop [$term getInst]] && [[$term getMTerm] getName] eq "CLK"} {
            lappend found [$term getInst]
        }
    }
    return $found
}

proc leaf_slew {registers} {
    set worst 0.0
    foreach register $registers {
        set worst [expr {max($worst, [get_property [get_pins "[$register getName]/CLK"] slew_max])}]
    }
    return $worst
}

# Leaves above the bound
set resized {}
foreach inst [$leaf_block getInsts] {
    set cell [[$inst getMaster] getName]
    set size [lsearch -exact $port_branch_cells $cell]
    if {$size < 0 || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers [leaf_registers $net]
    if {![llength $registers]} continue
    set slew [leaf_slew $registers]
    if {$slew <= $leaf_slew_bound || $size + 1 >= [llength $port_branch_cells]} continue
    lappend resized [list $inst $registers $cell $slew]
}
foreach leaf $resized {
    lassign $leaf inst registers cell slew
    set next [lindex $port_branch_cells [expr {[lsearch -exact $port_branch_cells $cell] + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $next]
}
estimate_parasitics -placement

# Port groups balanced again
set ports [dict create]
foreach register $::port_clock_registers {
    dict set ports $register 1
}
set leaf_rows {}
foreach leaf $resized {
    lassign $leaf inst registers cell slew
    set pins {}
    foreach register $registers {
        if {[dict exists $ports $register]} {
            lappend pins "[$register getName]/CLK"
        }
    }
    set balance ""
    if {[llength $pins]} {
        set reference [mean_clock_arrival [lindex [port_arrival [lindex $pins 0]] 0] func_slow]
        set smallest [lsearch -exact $port_branch_cells [[$inst getMaster] getName]]
        set start [port_group_offset $pins $reference]
        set had_delay [expr {[$leaf_block findInst "[$inst getName]_delay"] ne "NULL"}]
        set best [list $start $had_delay [[$inst getMaster] getName]]
        foreach delayed {0 1} {
            port_branch_delay $inst $delayed
            foreach option [lrange $port_branch_cells $smallest end] {
                $inst swapMaster [[ord::get_db] findMaster $option]
                estimate_parasitics -placement
                set offset [port_group_offset $pins $reference]
                if {abs($offset) < abs([lindex $best 0])} {
                    set best [list $offset $delayed $option]
                }
            }
        }
        lassign $best offset delayed option
        port_branch_delay $inst $delayed
        $inst swapMaster [[ord::get_db] findMaster $option]
        estimate_parasitics -placement
        set balance [format "%3d ports %+6.1f -> %+6.1f ps%s" [llength $pins] $start $offset \
                         [expr {$delayed ? ", with delay" : ""}]]
    }
    lappend leaf_rows [format "%-40s %-20s %-20s %6.1f %6.1f  %s" [$inst getName] $cell \
                           [[$inst getMaster] getName] $slew [leaf_slew $registers] $balance]
}

puts [format "Clock leaves above %.1f ps of slew at SS: %d resized" $leaf_slew_bound [llength $resized]]
puts [format "%-40s %-20s %-20s %6s %6s" leaf before after slew after]
puts [join $leaf_rows \n]
