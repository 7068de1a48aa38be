# ==============================================================================
# eco_scan.tcl
# New scan flops spliced into the frozen chains
# ==============================================================================

# ------------------------------------------------------------------------------
# Frozen chains
# ------------------------------------------------------------------------------
# Each chain is traced from its scan_in port along the scan inputs, through
# any buffers on the links.
proc chain_driver {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        if {[[$driver getMaster] findMTerm SI] ne "NULL"} {
            return [list flop $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set chain_heads [dict create]
set chain_next  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [lsearch -exact $new_flops $inst] >= 0} {
        continue
    }
    lassign [chain_driver [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "port"} {
        regexp {^scan_in\[([0-9]+)\]$} $source -> chain
        dict set chain_heads $chain $inst
    } else {
        dict set chain_next $source $inst
    }
}

proc chain_members {chain} {
    global chain_heads chain_next
    set inst [dict get $chain_heads $chain]
    set members [list $inst]
    while {[dict exists $chain_next $inst]} {
        set inst [dict get $chain_next $inst]
        lappend members $inst
    }
    return $members
}

# ------------------------------------------------------------------------------
# Groups of new flops
# ------------------------------------------------------------------------------
# The control registers join chain 0. The new core flops are shared out so
# that chains 1 to 7 end within one flop of each other, the shortest chains
# taking the most, and each chain takes a group of flops that lie together.
set control_flops {}
set core_flops {}
foreach flop $new_flops {
    if {[string match u_control.* [$flop getName]]} {
        lappend control_flops $flop
    } else {
        lappend core_flops $flop
    }
}

set lengths [dict create]
set total [llength $core_flops]
for {set chain 1} {$chain < 8} {incr chain} {
    dict set lengths $chain [llength [chain_members $chain]]
    incr total [dict get $lengths $chain]
}
set low  [expr {$total / 7}]
set high [expr {$low + ($total % 7 ? 1 : 0)}]
set long_count [expr {$total % 7}]

# The chains that are longest now get the higher target, so no chain loses.
set by_length [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {chain length} $lengths {list $chain $length}]]]
set targets [dict create]
set index 0
foreach {chain length} $by_length {
    dict set targets $chain [expr {$index < $long_count ? $high : $low}]
    incr index
}

# Core flops in a west-to-east sweep, cut into consecutive groups
proc by_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
set core_flops [lsort -command by_x $core_flops]
set groups [dict create 0 $control_flops]
set first 0
for {set chain 1} {$chain < 8} {incr chain} {
    set count [expr {[dict get $targets $chain] - [dict get $lengths $chain]}]
    if {$count < 0} {
        error "ECO: chain $chain is longer than its target"
    }
    dict set groups $chain [lrange $core_flops $first [expr {$first + $count - 1}]]
    incr first $count
}

# ------------------------------------------------------------------------------
# Splices
# ------------------------------------------------------------------------------
# A group goes in after the chain member nearest to its first flop. The net
# that fed the next member's scan input now feeds the group, and the group's
# last flop feeds that member.
proc nearest_flop {flop order} {
    set best 0
    set best_distance inf
    lassign [$flop getLocation] x y
    for {set i 0} {$i < [llength $order]} {incr i} {
        lassign [[lindex $order $i] getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    return $best
}

proc group_order {flops} {
    # Nearest neighbour order from the first flop of the sweep
    if {![llength $flops]} {
        return {}
    }
    set order [list [lindex $flops 0]]
    set left [lrange $flops 1 end]
    while {[llength $left]} {
        set index [nearest_flop [lindex $order end] $left]
        lappend order [lindex $left $index]
        set left [lreplace $left $index $index]
    }
    return $order
}

for {set chain 0} {$chain < 8} {incr chain} {
    set group [group_order [dict get $groups $chain]]
    if {![llength $group]} {
        continue
    }
    set members [chain_members $chain]
    # The last member drives scan_out and keeps that place, and a port
    # register is passed over, so that its output carries no new scan link.
    set candidates {}
    foreach member [lrange $members 0 end-1] {
        if {![drives_port [[$member findITerm QN] getNet]]} {
            lappend candidates $member
        }
    }
    set index [lsearch -exact $members [lindex $candidates [nearest_flop [lindex $group 0] $candidates]]]
    set after [lindex $members [expr {$index + 1}]]
    set feed  [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    foreach flop $group {
        [$flop findITerm SI] connect $feed
        set feed [[$flop findITerm QN] getNet]
    }
    [$after findITerm SI] connect $feed
    puts "Scan chain $chain: [llength $group] new flops after [[lindex $members $index] getName]"
}

# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------
set chain_heads [dict create]
set chain_next  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    lassign [chain_driver [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "port"} {
        regexp {^scan_in\[([0-9]+)\]$} $source -> chain
        dict set chain_heads $chain $inst
    } else {
        dict set chain_next $source $inst
    }
}

set report [open $results/scan_chains.txt w]
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set members [chain_members $chain]
    puts $report "chain $chain length [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
    puts "Scan chain $chain: [llength $members] flops"
    if {$chain > 0} {
        lappend core_lengths [llength $members]
    }
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set chained [expr {[llength [chain_members 0]] + [tcl::mathop::+ {*}$core_lengths]}]
if {$chained != $scan_flops} {
    error "ECO: $chained flops on the chains, $scan_flops scan flops in the design"
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    error "ECO: core chain lengths $core_lengths differ by more than one flop"
}
