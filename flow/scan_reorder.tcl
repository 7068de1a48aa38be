# ==============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Chains as stitched after placement
# ------------------------------------------------------------------------------
# The scan input of every flop is traced back through buffers to the flop or
# scan_in port that drives it.
proc scan_source {net} {
    set buffers {}
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list port [[lindex [$net getBTerms] 0] getName] $buffers]
        }
        if {[[$driver getMaster] findMTerm SI] ne "NULL"} {
            return [list flop $driver $buffers]
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
}

set heads     [dict create]
set successor [dict create]
set link_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set input [[$inst findITerm SI] getNet]
    lassign [scan_source $input] kind source buffers
    if {$kind eq "port"} {
        regexp {^scan_in\[([0-9]+)\]$} $source -> chain
        dict set heads $chain [list $inst $input]
    } else {
        dict set successor $source $inst
        lappend link_buffers {*}$buffers
    }
}

# The last flop of a chain reaches scan_out through buffers, and placement
# repair may have shared some of them with the flop's functional loads. The
# chain is cut at the last net towards the port that carries nothing else, so
# that no functional load moves to the new last flop.
set chains {}
set tails  {}
for {set chain 0} {$chain < 8} {incr chain} {
    set inst [lindex [dict get $heads $chain] 0]
    set members [list $inst]
    while {[dict exists $successor $inst]} {
        set inst [dict get $successor $inst]
        lappend members $inst
    }
    lappend chains $members

    set sink [$block findBTerm "scan_out\[$chain\]"]
    set net  [$sink getNet]
    set shared 0
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] findMTerm SI] ne "NULL"} {
            break
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            set shared 1
        }
        if {!$shared} {
            set sink [$driver findITerm A]
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver ne $inst} {
        error "scan_out\[$chain\] is not driven by the last flop of chain $chain"
    }
    lappend tails $sink
}

# ------------------------------------------------------------------------------
# Order by clock leaf
# ------------------------------------------------------------------------------
# A link between flops on two leaf buffers carries the skew between them,
# which hold repair pads with buffers. The flops of each leaf are kept
# together, the leaves are taken in bands by the centre of their flops, and
# within a leaf each flop is followed by the nearest one left. A leaf spans
# about 6 um each way, which sets the band height.
set band [expr {round(6.0 * $units)}]

proc leaf_order {insts} {
    global band core
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }

    set keyed {}
    dict for {net members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set row [expr {($sum_y / [llength $members] - [$core yMin]) / $band}]
        if {$row % 2} {
            set x [expr {[$core xMax] - $x}]
        }
        lappend keyed [list $row $x $members]
    }

    set order {}
    set here_x [$core xMin]
    set here_y [$core yMin]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set left [lindex $entry 2]
        while {[llength $left]} {
            set best 0
            set best_distance inf
            for {set i 0} {$i < [llength $left]} {incr i} {
                lassign [[lindex $left $i] getLocation] x y
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set inst [lindex $left $best]
            lappend order $inst
            lassign [$inst getLocation] here_x here_y
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Chain 0 keeps the control domain. The core domain is cut again into seven
# chains whose lengths differ by one flop at most.
set ordered [list [leaf_order [lindex $chains 0]]]
set core_flops [leaf_order [concat {*}[lrange $chains 1 end]]]
set total [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$total * $chain / 7}]
    set last  [expr {$total * ($chain + 1) / 7 - 1}]
    lappend ordered [lrange $core_flops $first $last]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
foreach members $chains {
    foreach inst $members {
        [$inst findITerm SI] disconnect
    }
}

set report [open $::env(PNR_DIR)/scan_chains.txt w]
set same_leaf 0
for {set chain 0} {$chain < 8} {incr chain} {
    set previous [lindex [dict get $heads $chain] 1]
    set leaf ""
    foreach inst [lindex $ordered $chain] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {[[$inst findITerm CLK] getNet] eq $leaf} {
            incr same_leaf
        }
        set leaf [[$inst findITerm CLK] getNet]
    }

    set tail [lindex $tails $chain]
    if {[string match *dbITerm* $tail]} {
        $tail disconnect
    }
    $tail connect $previous

    puts $report "chain $chain length [llength [lindex $ordered $chain]]"
    foreach inst [lindex $ordered $chain] {
        puts $report "  [$inst getName]"
    }
    puts "Scan chain $chain: [llength [lindex $ordered $chain]] flops"
}
close $report

# Buffers that placement repair put on the old links may now drive nothing.
# They were traced from the scan input back, so a buffer is freed before the
# one that feeds it.
set removed [dict create]
foreach buffer $link_buffers {
    if {[dict exists $removed $buffer]} {
        continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        dict set removed $buffer 1
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

set links [expr {[llength [concat {*}$ordered]] - 8}]
puts "Scan links within one clock leaf: $same_leaf of $links"
