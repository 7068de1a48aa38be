# ==============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a floorplan or placement
# ==============================================================================

read_db $::env(CHECK_DB)

set tech     [ord::get_db_tech]
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures {}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
source $::env(BLOCK_SETTINGS)

set keepout              2.0
set activation_reach     30.0
set chain_count          8
set top_signal_layer     M7
set supply_pin_layer     M9

proc microns {value} {
    global units
    expr {double($value) / $units}
}

# Macros are moved onto the M4 tracks, so against an edge means within a track.
proc against {a b} {
    global units
    expr {abs($a - $b) <= 0.05 * $units}
}

proc fail {message} {
    if {$message ni $::failures} {
        lappend ::failures $message
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Which side of the macro its signal pins are on.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0
    set count 0
    foreach term [$inst getITerms] {
        if {[$term getSigType] eq "SIGNAL"} {
            set pin [$term getBBox]
            incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
            incr count
        }
    }
    expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}
}

set macros {}
set inner_banks {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box  [$inst getBBox]
    set name [$inst getName]
    set side [pin_side $inst]
    switch $master {
        fakeram_256x64 {
            if {$side ne "east" || ![against [$box xMin] [$core xMin]]} {
                lappend inner_banks $inst
            }
        }
        fakeram_256x128 {
            if {$side ne "west" || (![against [$box yMax] [$core yMax]] && ![against [$box yMin] [$core yMin]])} {
                fail "weight SRAM $name is not at the north or south edge with its pins facing west"
            }
        }
        fakeregfile_128x64 {
            if {$side ne "west" || ![against [$box xMax] [$core xMax]]} {
                fail "accumulator SRAM $name is not at the east edge with its pins facing west"
            }
        }
        default {
            fail "macro $name of $master is not part of the floorplan"
        }
    }
}

# A bank of an inner column stands two keep-outs east of a bank at the west
# edge, at the same height, with its pins facing east too.
foreach inst $inner_banks {
    set box   [$inst getBBox]
    set outer {}
    foreach other $macros {
        set other_box [$other getBBox]
        if {[[$other getMaster] getName] eq "fakeram_256x64" && [against [$other_box xMin] [$core xMin]]
            && [against [$other_box yMin] [$box yMin]]
            && [against [$other_box xMax] [expr {[$box xMin] - round(2 * $keepout * $units)}]]} {
            set outer $other
        }
    }
    if {$bank_columns < 2 || [pin_side $inst] ne "east" || $outer eq ""} {
        fail "phase bank [$inst getName] is not in a west column of $bank_columns with its pins facing east"
    }
}

set found_weight_edges [lsort [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    expr {[against [[$inst getBBox] yMax] [$core yMax]] ? "north" : "south"}
}]]
if {$found_weight_edges ne [lsort $weight_edges]} {
    fail "the weight SRAMs are at the edges $found_weight_edges, not $weight_edges"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# No row comes within the keep-out of a macro, and the channel between two
# macros of one column is blocked.
set reach [expr {round($keepout * $units) - 1}]
foreach inst $macros {
    set macro [$inst getBBox]
    set intruders 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [$macro xMax] + $reach && [$macro xMin] - $reach < [$box xMax]
            && [$box yMin] < [$macro yMax] + $reach && [$macro yMin] - $reach < [$box yMax]} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders rows reach into the keep-out of [$inst getName]"
    }
}

foreach upper $macros {
    foreach lower $macros {
        set top    [$upper getBBox]
        set bottom [$lower getBBox]
        set gap    [expr {[$top yMin] - [$bottom yMax]}]
        if {[$top xMin] != [$bottom xMin] || $gap <= 0 || $gap > 4 * $reach} {
            continue
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box yMin] <= [$bottom yMax] && [$box yMax] >= [$top yMin]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "the channel between [$upper getName] and [$lower getName] is not blocked"
        }
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc port_place {term} {
    global die
    set box   [$term getBBox]
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    list $edge $layer
}

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [port_place $term] edge layer
    switch -glob $name {
        act_*   { set wanted {west M6} }
        res_*   { set wanted {east *} }
        default { set wanted {south *} }
    }
    if {![string match [lindex $wanted 0] $edge] || ![string match [lindex $wanted 1] $layer]} {
        fail "port $name is on the $edge edge on $layer, not [join $wanted { on }]"
    }
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "port $name is on $layer, above $top_signal_layer"
    }
}

# The activation band carries no M6 supply strap over the bank column.
set band_low  [$die yMax]
set band_high [$die yMin]
foreach term [$block getBTerms] {
    if {[string match act_* [$term getName]]} {
        set band_low  [expr {min($band_low,  [[$term getBBox] yMin])}]
        set band_high [expr {max($band_high, [[$term getBBox] yMax])}]
    }
}
set bank_right [$core xMin]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set bank_right [expr {max($bank_right, [[$inst getBBox] xMax])}]
    }
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Supply pins on M9 alone. M8 and M9 hold supply shapes only, and no signal
# wiring or routing setting goes above M7.
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply} {
        foreach term [$net getBTerms] {
            lassign [port_place $term] edge layer
            if {$layer ne $supply_pin_layer} {
                fail "supply pin [$term getName] is on $layer, not $supply_pin_layer"
            }
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M6" && [$box xMin] < $bank_right
                    && [$box yMin] < $band_high && [$box yMax] > $band_low} {
                    fail "an M6 strap of [$net getName] crosses the activation band"
                }
            }
        }
    } else {
        if {[llength [$net getSWires]]} {
            fail "signal net [$net getName] has special wiring"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach level [lsort -unique [lmap shape [$wire getShapes] {
                    if {[$shape isVia]} continue
                    [$shape getTechLayer] getRoutingLevel}]] {
                if {$level > $top_level} {
                    fail "signal net [$net getName] is routed above $top_signal_layer"
                }
            }
        }
    }
}

set routing_top [$block getMaxRoutingLayer]
if {$routing_top > 0 && $routing_top != $top_level} {
    fail "signal routing is set to end at level $routing_top, not at $top_signal_layer"
}

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------
set placed 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock] && [$inst isPlaced] && ![string match TAPCELL* [$master getName]]} {
        incr placed
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {$area / $core_area}]
if {!$placed} {
    puts [format "Floorplan utilization: %.1f%%" [expr {100 * $used}]]
    lassign $utilization_band low high
    if {$used < $low || $used > $high} {
        fail [format "utilization %.1f%% is not within %.0f%% to %.0f%%" [expr {100 * $used}] \
            [expr {100 * $low}] [expr {100 * $high}]]
    }
}

# ------------------------------------------------------------------------------
# First activation registers
# ------------------------------------------------------------------------------
# From each activation input through its logic to the registers that take it.
# Only buffers and inverters count as wiring elsewhere.
proc passes_through {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc inverts {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc first_registers {net} {
    set found {}
    set visited [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || [dict exists $visited $inst]} {
                continue
            }
            dict set visited $inst 1
            if {[[$inst getMaster] isSequential]} {
                lappend found $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

if {$placed} {
    set farthest 0.0
    foreach term [$block getBTerms] {
        if {![string match act_* [$term getName]] || [$term getIoType] ne "INPUT"} {
            continue
        }
        set pin [$term getBBox]
        set registers [first_registers [$term getNet]]
        if {![llength $registers]} {
            fail "activation input [$term getName] reaches no register"
        }
        foreach inst $registers {
            set box [$inst getBBox]
            set distance [microns [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2)
                                      + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
            if {$distance > $farthest} {
                set farthest $distance
                set worst "[$term getName] to [$inst getName]"
            }
        }
    }
    puts [format "First activation register: at most %.1f um from its pin, %s" $farthest $worst]
    if {$farthest > $activation_reach} {
        fail [format "a first activation register is %.1f um from its pin, over %.0f um: %s" \
            $farthest $activation_reach $worst]
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain is followed from its scan input through scan inputs and buffers to
# its scan output. Every scan flop lies on exactly one chain, chains 1 to 7
# differ in length by one flop at most, and every scan enable pin is reached
# from the scan_en port.
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                return [list port [$term getName]]
            }
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[$term isInputSignal] && [passes_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}

set stitched [expr {$placed > 0}]
if {$stitched} {
    set seen [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        if {$term eq "NULL"} {
            fail "scan_in\[$chain\] does not exist"
            continue
        }
        set length 0
        set next [next_in_chain [$term getNet]]
        while {[lindex $next 0] eq "flop"} {
            set inst [lindex $next 1]
            if {[dict exists $seen $inst]} {
                fail "scan flop [$inst getName] is on two chains or in a loop"
                break
            }
            dict set seen $inst $chain
            incr length
            set next [next_in_chain [[$inst findITerm QN] getNet]]
        }
        if {$next ne [list port "scan_out\[$chain\]"]} {
            fail "chain $chain does not end at scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    puts "Scan chains: $lengths"
    if {[dict size $seen] != $scan_flops} {
        fail "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are on no chain"
    }
    set core_lengths [lsort -integer [lrange $lengths 1 end]]
    if {[llength $core_lengths] && [lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
        fail "chains 1 to 7 are not balanced: $core_lengths"
    }

    set enabled [dict create]
    set nets [list [[$block findBTerm scan_en] getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SE"} {
                dict set enabled $inst $inverted
            } elseif {[$term isInputSignal] && [passes_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] [expr {$inverted ^ [inverts $inst]}]
                    }
                }
            }
        }
    }
    foreach inst [dict keys $seen] {
        if {![dict exists $enabled $inst]} {
            fail "scan flop [$inst getName] has no scan enable from scan_en"
        } elseif {[dict get $enabled $inst]} {
            fail "scan flop [$inst getName] has an inverted scan enable"
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CHECK FAILED"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    if {[llength $failures] > 50} {
        puts "  and [expr {[llength $failures] - 50}] more"
    }
    exit 1
}
puts "CHECK PASSED: floorplan and scan targets"
