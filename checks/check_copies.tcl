# ==============================================================================
# check_copies.tcl
# Sixteen copies of the abstract in a scratch design
# ==============================================================================

set kit     $::env(KIT_DIR)
set scratch $::env(CHECK_DIR)
set top     $::env(DESIGN_TOP)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(COPIES_LEF)

set db     [ord::get_db]
set tech   [ord::get_db_tech]
set master [$db findMaster $top]
if {$master eq "NULL" || ![$master isBlock]} {
    error "$::env(COPIES_LEF) holds no block $top"
}

set failures {}
proc fail {message} {
    lappend ::failures $message
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# Each Liberty view of the hand-off must describe the pins of the abstract.
set lef_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
}]]
foreach liberty $::env(COPIES_LIBS) {
    read_liberty $liberty
    set library [file rootname [file tail $liberty]]
    if {![llength [get_lib_cells -quiet $library/$top]]} {
        fail "$liberty has no cell $top in a library $library"
        continue
    }
    set lib_pins [lsort [lmap pin [get_lib_pins $library/$top/*] { get_name $pin }]]
    if {$lib_pins ne $lef_pins} {
        fail "the pins of $liberty differ from those of the abstract"
    }
    puts "Timing view $library: [llength $lib_pins] pins"
}

# ------------------------------------------------------------------------------
# Array
# ------------------------------------------------------------------------------
# Four columns of four copies, all R0, with a routing channel of at least
# 10 um between them. Both pitches are whole multiples of every track pitch
# up to M7 and of the row, so every copy sees the tracks that its pins were
# placed on. A mirrored copy would need an outline that is a multiple of the
# track pitches as well, which this one is not.
set columns 4
set rows    4
set channel 10.0
set top_signal_layer M7

set units  [$db getDbuPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc lcm {values} {
    set result 1
    foreach value $values {
        set result [expr {$result / [gcd $result $value] * $value}]
    }
    return $result
}

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach library [$db getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set step_x [$site getWidth]
set step_y [$site getHeight]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set step_y [lcm [list $step_y [$layer getPitch]]]
    } else {
        set step_x [lcm [list $step_x [$layer getPitch]]]
    }
}

proc round_up {value step} {
    expr {(($value + $step - 1) / $step) * $step}
}

set gap [expr {round($channel * $units)}]
set pitch_x [round_up [expr {$width + $gap}] $step_x]
set pitch_y [round_up [expr {$height + $gap}] $step_y]
if {[info exists ::env(COPIES_PITCH_X)]} {
    set pitch_x [expr {round($::env(COPIES_PITCH_X) * $units)}]
}
if {[info exists ::env(COPIES_PITCH_Y)]} {
    set pitch_y [expr {round($::env(COPIES_PITCH_Y) * $units)}]
}
set start_x [round_up $gap $step_x]
set start_y [round_up $gap $step_y]
set die_x [round_up [expr {2 * $start_x + ($columns - 1) * $pitch_x + $width}] $step_x]
set die_y [round_up [expr {2 * $start_y + ($rows - 1) * $pitch_y + $height}] $step_y]

proc microns {value} {
    global units
    expr {double($value) / $units}
}

# ------------------------------------------------------------------------------
# Scratch design
# ------------------------------------------------------------------------------
set netlist [open $scratch/copies.v w]
puts $netlist "module copies ();"
for {set index 0} {$index < $columns * $rows} {incr index} {
    puts $netlist "  $top copy_$index ();"
}
puts $netlist "endmodule"
close $netlist

read_verilog $scratch/copies.v
link_design copies

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [microns $die_x] [microns $die_y]] \
    -core_area [list 0 0 [microns $die_x] [microns $die_y]]
source $kit/openRoad/make_tracks.tcl

# The copies are set directly in the database, because the macro placer
# refuses an overlap before this check could report it.
set block [ord::get_db_block]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set inst [$block findInst copy_[expr {$column * $rows + $row}]]
        $inst setOrient R0
        $inst setLocation [expr {$start_x + $column * $pitch_x}] [expr {$start_y + $row * $pitch_y}]
        $inst setPlacementStatus FIRM
    }
}

puts [format "Copies: %d x %d of %.3f x %.3f um, pitch %.3f um (x) by %.3f um (y), die %.3f x %.3f um" \
    $columns $rows [microns $width] [microns $height] [microns $pitch_x] [microns $pitch_y] \
    [microns $die_x] [microns $die_y]]
puts [format "Track steps: %.3f um (x), %.3f um (y)" [microns $step_x] [microns $step_y]]

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

set die   [$block getDieArea]
set grid  [$tech getManufacturingGrid]
set copies [$block getInsts]
if {[llength $copies] != $columns * $rows} {
    error "the scratch design holds [llength $copies] instances"
}

foreach inst $copies {
    set box  [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[$inst getOrient] ne "R0"} {
        fail "$name is placed [$inst getOrient], not R0"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {$x % $step_x || $y % $step_y} {
        fail "$name is not on a multiple of the track steps"
    }
    foreach other $copies {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every signal pin sits on the outline, on M1 to M7, on a layer whose
# direction leaves the edge, with a track of its layer through it, and with
# free room outside the copy. Supply pins are on M9 alone.
proc inside_any {x y skip} {
    foreach inst $::copies {
        if {$inst eq $skip} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc on_track {values low high} {
    set index [lsearch -bisect -integer $values $high]
    expr {$index >= 0 && [lindex $values $index] >= $low}
}

set tracks [dict create]
foreach grid_entry [$block getTrackGrids] {
    set layer [[$grid_entry getTechLayer] getName]
    dict set tracks $layer x [lsort -integer -unique [$grid_entry getGridX]]
    dict set tracks $layer y [lsort -integer -unique [$grid_entry getGridY]]
}

set signal_pins 0
set supply_nets {}
foreach mterm [$master getMTerms] {
    set pin  [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        lappend supply_nets $pin
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ne "M9"} {
                    fail "supply pin $pin has a shape on $layer, not M9"
                }
            }
        }
        continue
    }
    incr signal_pins
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            incr shapes
            set layer [$shape getTechLayer]
            set layer_name [$layer getName]
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
                fail "pin $pin is on $layer_name, not on M1 to $top_signal_layer"
                continue
            }
            set low_x [$shape xMin]
            set low_y [$shape yMin]
            set high_x [$shape xMax]
            set high_y [$shape yMax]
            if {$low_x == 0} {
                set edge west
            } elseif {$high_x == $width} {
                set edge east
            } elseif {$low_y == 0} {
                set edge south
            } elseif {$high_y == $height} {
                set edge north
            } else {
                fail "pin $pin does not reach the outline"
                continue
            }
            set across [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
            if {[$layer getDirection] ne $across} {
                fail "pin $pin on the $edge edge is on $layer_name, which runs along that edge"
                continue
            }

            foreach inst $copies {
                lassign [$inst getLocation] x y
                set name [$inst getName]
                if {$across eq "HORIZONTAL"} {
                    set hit [on_track [dict get $tracks $layer_name y] [expr {$y + $low_y}] [expr {$y + $high_y}]]
                } else {
                    set hit [on_track [dict get $tracks $layer_name x] [expr {$x + $low_x}] [expr {$x + $high_x}]]
                }
                if {!$hit} {
                    fail "pin $pin of $name has no $layer_name track through it"
                }

                # One track pitch outside the pin must be free die area.
                set reach [$layer getPitch]
                set middle_x [expr {$x + ($low_x + $high_x) / 2}]
                set middle_y [expr {$y + ($low_y + $high_y) / 2}]
                switch $edge {
                    west  { set middle_x [expr {$x + $low_x - $reach}] }
                    east  { set middle_x [expr {$x + $high_x + $reach}] }
                    south { set middle_y [expr {$y + $low_y - $reach}] }
                    north { set middle_y [expr {$y + $high_y + $reach}] }
                }
                if {$middle_x <= [$die xMin] || $middle_x >= [$die xMax]
                    || $middle_y <= [$die yMin] || $middle_y >= [$die yMax]
                    || [inside_any $middle_x $middle_y $inst]} {
                    fail "pin $pin of $name cannot be reached from outside the copy"
                }
            }
        }
    }
    if {!$shapes} {
        fail "pin $pin has no shape"
    }
}
if {[lsort $supply_nets] ne {VDD VSS}} {
    fail "the supply pins are [lsort $supply_nets], not VDD and VSS"
}
puts "Pins: $signal_pins signal pins and [llength $supply_nets] supply pins on each of [llength $copies] copies"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
write_def $scratch/copies.def
if {[llength $failures]} {
    puts "CHECK FAILED"
    foreach failure [lrange $failures 0 29] {
        puts "  $failure"
    }
    if {[llength $failures] > 30} {
        puts "  and [expr {[llength $failures] - 30}] more"
    }
    exit 1
}
puts "CHECK PASSED: sixteen copies placed legally with every pin reachable"
