# ==============================================================================
# scan_reorder.tcl
# Scan chains reordered along the clock tree
# ==============================================================================

set block [ord::get_db_block]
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
# Order along the clock tree
# ------------------------------------------------------------------------------
# A link between two flops carries the skew between their clock pins, and the
# derates on the part of the two clock paths below the buffer where they part.
# Links between flops of one leaf or of sibling leaves keep their hold, while
# a link that parts near the root, or that enters a later branch, needs
# padding. Ordered by leaf location alone, most links between leaves did. The
# flops are therefore taken branch by branch down each tree, the branches of
# a buffer from the latest mean clock arrival at FF to the earliest, so that
# a link between branches mostly goes into an earlier one. Within a leaf each
# flop is followed by the nearest one left.
proc scan_arrival {inst} {
    with_output_to_variable text { report_arrival -scene func_fast [get_pins "[$inst getName]/CLK"] }
    if {![regexp {\((clk|ctl_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [$inst getName]/CLK: $text"
    }
    return $late
}

# Branches below a clock net as {arrival_sum flops leaves}, each leaf a list
# of the chain's flops that hang on one net
proc branch_leaves {net members} {
    set leaf {}
    set branches {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $members $inst]} {
            lappend leaf $inst
        } elseif {[regexp {^(BUF|HB|ICG)} $master]} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            set branch [branch_leaves [$output getNet] $members]
            if {[lindex $branch 1] > 0} {
                lappend branches $branch
            }
        }
    }
    if {[llength $leaf]} {
        set time [scan_arrival [lindex $leaf 0]]
        foreach inst $leaf {
            dict set ::scan_time $inst $time
        }
        lappend branches [list [expr {$time * [llength $leaf]}] [llength $leaf] [list $leaf]]
    }

    set keyed [lmap branch $branches {
        list [expr {[lindex $branch 0] / [lindex $branch 1]}] $branch
    }]
    set sum 0.0
    set count 0
    set leaves {}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
        lassign [lindex $entry 1] branch_sum branch_count branch_leaves
        set sum [expr {$sum + $branch_sum}]
        incr count $branch_count
        lappend leaves {*}$branch_leaves
    }
    list $sum $count $leaves
}

proc tree_order {clock insts} {
    global block core
    set members [dict create]
    foreach inst $insts {
        dict set members $inst 1
    }
    lassign [branch_leaves [[$block findBTerm $clock] getNet] $members] sum count leaves
    if {$count != [llength $insts]} {
        error "the $clock tree reaches $count of the [llength $insts] flops of its chains"
    }

    set order {}
    set here_x [$core xMin]
    set here_y [$core yMin]
    foreach left $leaves {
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

# The first and last flops of each chain are port registers, whose clock
# must stay near the mean, while the tree order runs from the latest leaf to
# the earliest. The order is therefore rotated so that the flops at the ends
# of the chains lie nearest the mean arrival. The one link across the old
# ends goes into a later branch and is left to hold repair.
proc end_rotation {order count} {
    set times [lmap inst $order {dict get $::scan_time $inst}]
    set total [llength $order]
    set mean [expr {[tcl::mathop::+ {*}$times] / $total}]
    set best 0
    set best_spread inf
    for {set start 0} {$start < $total} {incr start} {
        set spread 0.0
        for {set chain 0} {$chain < $count} {incr chain} {
            foreach at [list [expr {$start + $total * $chain / $count}] \
                             [expr {$start + $total * ($chain + 1) / $count - 1}]] {
                set spread [expr {max($spread, abs([lindex $times [expr {$at % $total}]] - $mean))}]
            }
        }
        if {$spread < $best_spread} {
            set best $start
            set best_spread $spread
        }
    }
    concat [lrange $order $best end] [lrange $order 0 [expr {$best - 1}]]
}

# Chain 0 keeps the control domain. The core domain is cut again into seven
# chains whose lengths differ by one flop at most.
set scan_time [dict create]
set ordered [list [end_rotation [tree_order ctl_clk [lindex $chains 0]] 1]]
set core_flops [end_rotation [tree_order clk [concat {*}[lrange $chains 1 end]]] 7]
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
