# ==============================================================================
# macros.tcl
# SRAM placement from the data flow
# ==============================================================================

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right  [expr {double([$core xMax]) / $units}]
set core_top    [expr {double([$core yMax]) / $units}]

# Rows stop this far from every macro. Stacked macros stand twice as far
# apart, and the channel between them is blocked.
set macro_halo 2.0
set macro_gap  [expr {2 * $macro_halo}]

# ------------------------------------------------------------------------------
# Instances by master and RTL name
# ------------------------------------------------------------------------------
set banks        [dict create]
set weights      [dict create]
set accumulators [dict create]

# The bank generate index follows the phase numbering of wce_pkg. Netlist
# names escape the brackets of generate indexes.
set phases {ee eo oe oo}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    switch $master {
        fakeram_256x64 {
            if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
                error "phase bank $name: no bank index in its name"
            }
            dict set banks [lindex $phases $index] $inst
        }
        fakeram_256x128 {
            if {![regexp {g_slice\\?\[(\d+)\\?\]} $name -> channel]} {
                error "weight SRAM $name: no channel slice in its name"
            }
            dict set weights $channel $inst
        }
        fakeregfile_128x64 {
            if {![regexp {g_slice\\?\[(\d+)\\?\].*row(\d)} $name -> channel row]} {
                error "accumulator SRAM $name: no channel slice and row in its name"
            }
            dict set accumulators $channel $row $inst
        }
    }
}

set expected_rows [lrepeat $block_channels 2]
set found_rows [lmap channel [lsort [dict keys $accumulators]] { dict size [dict get $accumulators $channel] }]
if {[dict size $banks] != 4 || [dict size $weights] != $block_channels || $found_rows ne $expected_rows} {
    error "expected 4 phase banks and, for each of $block_channels channels, a weight SRAM and 2 accumulator SRAMs"
}

# ------------------------------------------------------------------------------
# Placement on the M4 tracks
# ------------------------------------------------------------------------------
# Every SRAM pin is on M4 at the macro's edge and is reached only along M4,
# so the macro is moved until its pins sit on M4 tracks. The move goes away
# from the core edge that the macro touches.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]

proc place_sram {inst x y orientation direction} {
    global units m4_tracks
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    foreach term [$inst getITerms] {
        if {[$term getSigType] eq "SIGNAL"} {
            set box [$term getBBox]
            break
        }
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set index  [lsearch -bisect -integer $m4_tracks $centre]
    set track  [lindex $m4_tracks $index]
    if {$direction > 0 && $track < $centre} {
        set track [lindex $m4_tracks [expr {$index + 1}]]
    }

    set y [expr {$y + double($track - $centre) / $units}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    global units
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------
# The channels between stacked SRAMs carry no pins, and cells placed there
# would only crowd the routes at their mouths.
proc block_channel {upper lower} {
    global units
    set top    [[$upper getBBox] yMin]
    set bottom [[$lower getBBox] yMax]
    set left   [expr {min([[$upper getBBox] xMin], [[$lower getBBox] xMin])}]
    set right  [expr {max([[$upper getBBox] xMax], [[$lower getBBox] xMax])}]
    create_blockage -region [list [expr {double($left) / $units}] [expr {double($bottom) / $units}] \
                                  [expr {double($right) / $units}] [expr {double($top) / $units}]]
}

place_block_macros
block_macro_channels
