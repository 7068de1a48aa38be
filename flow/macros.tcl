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

if {[dict size $banks] != 4 || [dict size $weights] != 2 || [dict size $accumulators] != 2} {
    error "expected 4 phase banks, 2 weight and 4 accumulator SRAMs"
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
# Phase banks, west edge
# ------------------------------------------------------------------------------
# One column, EE at the north edge and OO at the south edge, mirrored so that
# the pins face the scatter and input window. The larger gap between EO and
# OE is left open for the activation pins and their input registers.
lassign [macro_size [dict get $banks ee]] bank_width bank_height

place_sram [dict get $banks ee] $core_left [expr {$core_top - $bank_height}] MY -1
place_sram [dict get $banks eo] $core_left [expr {$core_top - 2 * $bank_height - $macro_gap}] MY -1
place_sram [dict get $banks oe] $core_left [expr {$core_bottom + $bank_height + $macro_gap}] MY 1
place_sram [dict get $banks oo] $core_left $core_bottom MY 1

set bank_right [expr {$core_left + $bank_width}]

# ------------------------------------------------------------------------------
# Accumulator SRAMs, east edge
# ------------------------------------------------------------------------------
# Channel 0 in the north-east and channel 1 in the south-east, pins facing
# west. Channel 1 is the mirror image, so row 0 is at the core edge for both.
lassign [macro_size [dict get $accumulators 0 0]] accumulator_width accumulator_height
set accumulator_left [expr {$core_right - $accumulator_width}]

place_sram [dict get $accumulators 0 0] $accumulator_left [expr {$core_top - $accumulator_height}] R0 -1
place_sram [dict get $accumulators 0 1] $accumulator_left \
    [expr {$core_top - 2 * $accumulator_height - $macro_gap}] R0 -1
place_sram [dict get $accumulators 1 0] $accumulator_left $core_bottom MX 1
place_sram [dict get $accumulators 1 1] $accumulator_left \
    [expr {$core_bottom + $accumulator_height + $macro_gap}] MX 1

# ------------------------------------------------------------------------------
# Weight SRAMs, north and south edges
# ------------------------------------------------------------------------------
# Centred between the two macro columns, pins facing west to the slot
# registers and multipliers of their channel. The inverse transform and the
# accumulator logic take the room to the east. They stand upright, because a
# quarter turn lays their M4 pins along the edge, where the router finds no
# access to them.
lassign [macro_size [dict get $weights 0]] weight_width weight_height
set weight_left [expr {($bank_right + $accumulator_left - $weight_width) / 2}]
set weight_left [expr {round($weight_left / $site_width) * $site_width}]

place_sram [dict get $weights 0] $weight_left [expr {$core_top - $weight_height}] R0 -1
place_sram [dict get $weights 1] $weight_left $core_bottom MX 1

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

block_channel [dict get $banks ee] [dict get $banks eo]
block_channel [dict get $banks oe] [dict get $banks oo]
block_channel [dict get $accumulators 0 0] [dict get $accumulators 0 1]
block_channel [dict get $accumulators 1 1] [dict get $accumulators 1 0]
