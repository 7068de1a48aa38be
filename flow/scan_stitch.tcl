# ==============================================================================
# scan_stitch.tcl
# Eight scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
# A flop belongs to the clock port that its clock pin reaches back to, through
# any clock gates or buffers on the way.
proc clock_root {net} {
    while {1} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
}

set flops [dict create clk {} ctl_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
        error "scan flop [$inst getName] is clocked from $root"
    }
    dict lappend flops $root $inst
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Flops are taken in bands ten rows tall from the south edge, west to east in one
# band and east to west in the next, so that each link of a chain is short.
set band [expr {round(10 * 0.270 * $units)}]

proc serpentine {insts} {
    global band core
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {($y - [$core yMin]) / $band}]
        if {$row % 2} {
            set x [expr {[$core xMax] - $x}]
        }
        lappend keyed [list $row $x $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Chain 0 holds the control domain. The core domain is cut into seven chains
# whose lengths differ by one flop at most.
set chains [list [serpentine [dict get $flops ctl_clk]]]
set core_flops [serpentine [dict get $flops clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$total * $chain / 7}]
    set last  [expr {$total * ($chain + 1) / 7 - 1}]
    lappend chains [lrange $core_flops $first $last]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# scan_in feeds the first flop, each QN feeds the next scan input, and the last
# QN drives scan_out in place of the constant that the RTL ties it to.
set report [open $::env(PNR_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < 8} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect $previous
        set scan_output [$inst findITerm QN]
        set previous [$scan_output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $scan_output connect $previous
        }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port connect $previous
    set ties [lmap term [$constant getITerms] { $term getInst }]
    if {![llength [$constant getBTerms]]
        && [llength [lsearch -all -inline -not -glob [lmap tie $ties { [$tie getMaster] getName }] TIE*]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $constant
    }

    puts $report "chain $chain length [llength [lindex $chains $chain]]"
    foreach inst [lindex $chains $chain] {
        puts $report "  [$inst getName]"
    }
    puts "Scan chain $chain: [llength [lindex $chains $chain]] flops"
}

close $report
