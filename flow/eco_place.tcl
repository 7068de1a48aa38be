# ==============================================================================
# eco_place.tcl
# ECO: netlist change, scan, clocks and placement
# ==============================================================================

set frozen  $::env(FROZEN_DIR)
set results $::env(ECO_PNR_DIR)

read_db $frozen/6_final.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Every frozen cell, fillers aside, with its place, to be held and compared.
set frozen_insts {}
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] \
                             {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    } else {
        lappend frozen_insts $inst
    }
}

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------
source [file dirname [info script]]/eco_netlist.tcl

# ------------------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------------------
# New flops become scan flops under their own names, as the frozen flops did
# after the floorplan. Their scan inputs are joined to the chains below.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach flop $eco_flops {
    set name [[$flop getMaster] getName]
    if {![regsub {^DFF([HL])QN(x[0-9]+)_} $name {SDF\1\2_} twin]} {
        error "ECO: no scan twin for $name"
    }
    set scan [odb::dbInst_create $block [$db findMaster $twin] "[$flop getName]_scan"]
    foreach pin {CLK D QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    set name [$flop getName]
    set index [lsearch -exact $eco_cells $flop]
    odb::dbInst_destroy $flop
    $scan rename $name
    lset eco_cells $index $scan
    lappend new_flops $scan
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# A register whose output reaches an output port through at most two buffers
# or inverters times a port budget. Where the change taps such a register,
# its new loads are taken behind a buffer beside the register, so that the
# port's clock-to-output moves as little as possible.
proc drives_port {net {depth 2}} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [drives_port [[$inst findITerm Y] getNet] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

set cell_set [dict create]
foreach inst $eco_cells {
    dict set cell_set $inst 1
}
set isolated 0
foreach net $eco_taps {
    if {[lsearch -exact $eco_old_nets $net] >= 0 || [$net getSigType] ne "SIGNAL" || ![drives_port $net]} {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "eco_tap_$isolated"]
    set output [odb::dbNet_create $block "eco_tap_n$isolated"]
    foreach term [$net getITerms] {
        if {[dict exists $cell_set [$term getInst]]} {
            $term disconnect
            $term connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend eco_cells $buffer
    incr isolated
}
puts "Tapped port registers isolated by a buffer: $isolated"

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
# A new flop joins a leaf net of its own clock: the control clock's leaves
# that reach the control registers, or the leaves of the layer capture gate.
# A leaf may take new sinks up to half its own count, and never past the
# largest leaf of its tree, so that its slew and delay stay close to what the
# tree was built for. Each flop takes the nearest leaf with room, nearest
# pairs first.
set new_flop_names [dict create]
foreach flop $new_flops {
    dict set new_flop_names [$flop getName] 1
}

# The leaves of a tree are found from a frozen flop's clock net: up through
# buffers to the tree's root (a clock gate's output or the clock port), then
# down through buffers to every net that clocks a flop.
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc tree_leaves {register} {
    global block new_flop_names
    set net [[[$block findInst $register] findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }

    set nets [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lassign [$term getAvgXY] ok x y
                continue
            }
            set inst [$term getInst]
            if {[[$inst getMaster] isSequential]} {
                if {![dict exists $new_flop_names [$inst getName]]} {
                    incr sinks
                }
            } elseif {[$inst findITerm Y] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        if {$sinks} {
            dict set nets $net [list $x $y $sinks]
        }
    }
    return $nets
}

set control_leaves [tree_leaves {u_control.cfg_relu$_DFFE_PP_}]
set capture_leaves [tree_leaves {u_sequencer.layer_relu$_DFF_P_}]
set flop_leaves [dict create]
foreach flop $new_flops {
    if {[string match u_control.* [$flop getName]]} {
        dict set flop_leaves $flop $control_leaves
    } else {
        dict set flop_leaves $flop $capture_leaves
    }
}
puts "Clock leaves: [dict size $control_leaves] control, [dict size $capture_leaves] layer capture"

proc assign_leaves {} {
    global new_flops flop_leaves place leaf_of
    set room [dict create]
    foreach leaves [list $::control_leaves $::capture_leaves] {
        set largest 0
        dict for {net entry} $leaves {
            set largest [expr {max($largest, [lindex $entry 2])}]
        }
        dict for {net entry} $leaves {
            set sinks [lindex $entry 2]
            dict set room $net [expr {min($largest - $sinks, ($sinks + 1) / 2)}]
        }
    }
    set pairs {}
    foreach flop $new_flops {
        lassign [dict get $place $flop] x y
        dict for {net entry} [dict get $flop_leaves $flop] {
            lassign $entry leaf_x leaf_y
            lappend pairs [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $flop $net]
        }
    }
    set leaf_of [dict create]
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance flop net
        if {[dict exists $leaf_of $flop] || [dict get $room $net] <= 0} {
            continue
        }
        dict set leaf_of $flop $net
        dict incr room $net -1
    }
    foreach flop $new_flops {
        if {![dict exists $leaf_of $flop]} {
            error "ECO: no clock leaf with room for [$flop getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Start places
# ------------------------------------------------------------------------------
# Each new cell sits at the mean of the pins it joins. Frozen pins count only
# where the change names them (a tapped register, a driven D pin), so that a
# tapped net's other loads do not pull. A driven D pin and the driver of the
# frozen D net count eight times, so that each select sits at its register.
# Clock and scan enable nets are left out, and a flop is drawn to the driver
# of its leaf instead.
set new_set [dict create]
foreach inst $eco_cells {
    dict set new_set $inst 1
}

set skip_nets [dict create $scan_enable 1]
foreach flop $new_flops {
    dict set skip_nets [[$flop findITerm CLK] getNet] 1
}

# Fixed points and new neighbours of every new cell
set fixed [dict create]
set neighbours [dict create]
foreach inst $eco_cells {
    set points {}
    set others {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [dict exists $skip_nets $net] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        # Each net pulls with a weight of one, shared among its other pins.
        set share [expr {1.0 / max(1, [llength [$net getITerms]] - 1)}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $new_set $other_inst]} {
                lappend others [list $other_inst $share]
            } elseif {[lsearch -exact $eco_driven $other] >= 0} {
                lassign [$other getAvgXY] ok x y
                lappend points [list $x $y 8.0]
            } elseif {[$other isOutputSignal]} {
                lassign [$other getAvgXY] ok x y
                set weight [expr {[lsearch -exact $eco_old_nets $net] >= 0 ? 8.0 : 1.0}]
                lappend points [list $x $y $weight]
            }
        }
    }
    dict set fixed $inst $points
    dict set neighbours $inst $others
}

# Cells with no fixed point start at the mean of all fixed points.
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {inst points} $fixed {
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

set place [dict create]
foreach inst $eco_cells {
    dict set place $inst $centre
}

proc relax {rounds} {
    global eco_cells fixed neighbours place new_flops flop_leaves leaf_of
    for {set round 0} {$round < $rounds} {incr round} {
        set next [dict create]
        foreach inst $eco_cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach point [dict get $fixed $inst] {
                lassign $point x y weight
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                set count [expr {$count + $weight}]
            }
            foreach entry [dict get $neighbours $inst] {
                lassign $entry other weight
                lassign [dict get $place $other] x y
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                set count [expr {$count + $weight}]
            }
            if {[dict exists $leaf_of $inst]} {
                set leaf [dict get $leaf_of $inst]
                lassign [dict get [dict get $flop_leaves $inst] $leaf] x y
                set sum_x [expr {$sum_x + 2 * $x}]
                set sum_y [expr {$sum_y + 2 * $y}]
                set count [expr {$count + 2}]
            }
            if {$count > 0} {
                dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            } else {
                dict set next $inst [dict get $place $inst]
            }
        }
        set place $next
    }
}
# The flops are first placed by their logic alone, then given leaves and
# drawn towards them.
set leaf_of [dict create]
relax 30
assign_leaves
relax 30

foreach inst $eco_cells {
    lassign [dict get $place $inst] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------
# The fillers are taken out and written down, every frozen cell is locked,
# and only the new cells are legalized. The fillers come back after repair,
# where no new cell stands.
set report [open $results/frozen_fillers.txt w]
foreach filler $fillers {
    puts $report $filler
    odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}
close $report

set frozen_status [dict create]
foreach inst $frozen_insts {
    dict set frozen_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

detailed_placement
check_placement -verbose

foreach inst $frozen_insts {
    $inst setPlacementStatus [dict get $frozen_status $inst]
}

set moved 0.0
set worst_move 0.0
foreach inst $eco_cells {
    lassign [dict get $place $inst] x y
    lassign [$inst getLocation] left bottom
    set distance [expr {(abs($left + [[$inst getMaster] getWidth] / 2 - $x) \
                         + abs($bottom + [[$inst getMaster] getHeight] / 2 - $y)) / $units}]
    set moved [expr {$moved + $distance}]
    set worst_move [expr {max($worst_move, $distance)}]
}
puts [format "Legalization: mean move %.2f um, worst %.2f um" \
          [expr {$moved / [llength $eco_cells]}] $worst_move]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Each new flop moves from the clock net that the change list gave it to
# its leaf, chosen again from its legal place. No tree cell moves.
foreach flop $new_flops {
    dict set place $flop [lrange [[$flop findITerm CLK] getAvgXY] 1 2]
}
assign_leaves
set report [open $results/eco_clock_leaves.txt w]
foreach flop $new_flops {
    set leaf [dict get $leaf_of $flop]
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $leaf
    puts $report "[$flop getName] [$leaf getName]"
}
close $report

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source [file dirname [info script]]/eco_scan.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# Each new cell with its legal place and the start place it was given
set report [open $results/eco_cells.txt w]
foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    lassign [dict get $place $inst] start_x start_y
    puts $report [format "%-48s %-28s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $units}] [expr {double($y) / $units}] \
                      [expr {double($start_x) / $units}] [expr {double($start_y) / $units}]]
}
close $report

write_db  $results/7_1_place.odb
write_def $results/7_1_place.def
