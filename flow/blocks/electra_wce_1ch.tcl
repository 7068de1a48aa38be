# ==============================================================================
# electra_wce_1ch.tcl
# Layout settings of the electra_wce_1ch block
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# 53% utilization of the block's own synthesis (cells with every flop counted
# as its scan twin, and the seven SRAMs) at 1.5 to 1, on whole sites and rows.
# The Specification's physical plan derives it.
set core_width     107.028
set core_height    160.380
set block_channels 1

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------
# The four phase banks (168 um of height) do not fit one west column of a
# 160 um core, so they stand in two pairs at the north-west and south-west
# corners, each pair two columns wide. The gap between the pairs takes the
# activation pins, their input registers, the scatter and the input window.
# Every bank is mirrored so that its M4 pins face east. The outer column's
# pins reach the logic over the inner column on M5 and M6, which the banks
# leave free, so the columns stand two halos apart, as stacked banks do.
proc place_block_macros {} {
    global banks weights accumulators site_width macro_gap block tech units
    global core_left core_right core_top core_bottom
    global bank_width bank_height bank_right
    global accumulator_width accumulator_height accumulator_left
    global weight_width weight_height weight_left

    # Phase banks, two columns
    lassign [macro_size [dict get $banks ee]] bank_width bank_height
    set inner_left [expr {$core_left + $bank_width + $macro_gap}]

    place_sram [dict get $banks ee] $core_left   [expr {$core_top - $bank_height}] MY -1
    place_sram [dict get $banks eo] $inner_left  [expr {$core_top - $bank_height}] MY -1
    place_sram [dict get $banks oe] $core_left   $core_bottom MY 1
    place_sram [dict get $banks oo] $inner_left  $core_bottom MY 1

    set bank_right [expr {$inner_left + $bank_width}]

    # Accumulator SRAMs, north-east, pins facing west
    # Their 213 pins stand 0.158 um apart. With an M5 track over the pin
    # column, the router took every pin straight up on that track and left
    # 581 shorts and spacing faults there. The column stands a third of an M5
    # pitch east of a track instead, as in electra_wce, where the router
    # leaves each pin west on its own M4 track.
    lassign [macro_size [dict get $accumulators 0 0]] accumulator_width accumulator_height
    set pin_offset  0.012
    set track_phase 0.016
    set limit [expr {round(($core_right - $accumulator_width + $pin_offset - $track_phase) * $units)}]
    set track {}
    foreach grid_x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
        if {$grid_x <= $limit} {
            set track $grid_x
        }
    }
    if {$track eq ""} {
        error "no M5 track west of the accumulators' place"
    }
    set accumulator_left [expr {double($track) / $units + $track_phase - $pin_offset}]

    place_sram [dict get $accumulators 0 0] $accumulator_left [expr {$core_top - $accumulator_height}] R0 -1
    place_sram [dict get $accumulators 0 1] $accumulator_left \
        [expr {$core_top - 2 * $accumulator_height - $macro_gap}] R0 -1

    # Weight SRAM, north edge
    # Centred between the bank pairs and the accumulators, with its pins
    # facing west to the slot registers. The south edge stays free for the
    # control, weight and clock pins.
    lassign [macro_size [dict get $weights 0]] weight_width weight_height
    set weight_left [expr {($bank_right + $accumulator_left - $weight_width) / 2}]
    set weight_left [expr {round($weight_left / $site_width) * $site_width}]

    place_sram [dict get $weights 0] $weight_left [expr {$core_top - $weight_height}] R0 -1
}

# The channels between the bank columns and between the accumulators
proc block_macro_channels {} {
    global banks accumulators

    block_column_channel [dict get $banks ee] [dict get $banks eo]
    block_column_channel [dict get $banks oe] [dict get $banks oo]
    block_channel [dict get $accumulators 0 0] [dict get $accumulators 0 1]
}

proc block_column_channel {outer inner} {
    global units
    set left   [[$outer getBBox] xMax]
    set right  [[$inner getBBox] xMin]
    set bottom [expr {max([[$outer getBBox] yMin], [[$inner getBBox] yMin])}]
    set top    [expr {min([[$outer getBBox] yMax], [[$inner getBBox] yMax])}]
    create_blockage -region [list [expr {double($left) / $units}] [expr {double($bottom) / $units}] \
                                  [expr {double($right) / $units}] [expr {double($top) / $units}]]
}

# ------------------------------------------------------------------------------
# Pin plan
# ------------------------------------------------------------------------------
# South edge stretches, as {from to} in um. The control interface, the weight
# stream and the clocks take the edge from the bank pair to the south-east
# corner but its last 16 um, which take the scan ports.
proc south_pin_stretches {} {
    global macro_halo core_right bank_right

    set bank_right 0
    foreach box [macro_boxes fakeram_256x64] {
        set bank_right [expr {max($bank_right, [lindex $box 2])}]
    }
    set scan_left [expr {$core_right - 16.0}]

    list [list [expr {$bank_right + $macro_halo}] [expr {$scan_left - $macro_halo}]] \
         [list $scan_left [expr {$core_right - $macro_halo}]]
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The accumulators' own grid ends at M6 and joins the core M7 straps that
# cross the macro. At electra_wce's offset only the VDD strap crossed them,
# the VSS strap standing in their halo, and their VSS dropped 8.7% (61.2 mV
# at the row 0 SRAM, first sign-off of run 26). This offset puts both
# straps over the macros, 1.584 and 2.288 um from their west edge, as in
# electra_wce.
set core_m7_offset 3.016

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# No bank stands beside the activation band, so the activation registers'
# region starts at the west edge of the core.
set activation_beside_banks 0

# Spare clusters on electra_wce's 21 um grid. In run 26 the grid points
# beside the bank pairs fell on the banks and were dropped, and five cells
# at the north edge between the bank pair and the weight SRAM lay up to
# 30.9 um from a spare inverter. Such a point's cluster now goes to the
# nearest free rows. A 19 um grid reached every cell within 21.1 um, but
# the moved cells changed the clock tree, and that layout took 1,395 hold
# buffers and put a port register 43.7 ps off its interface's mean, so the
# pitch stays.
set spare_grid_pitch   21.0
set spare_move_dropped 1

# The tree stage's repair hung a second buffer on the scan_en port net and
# moved the upsized root 57 um from the pin, which left 8.97 fF on the pin
# in the slow view (run 26). The port net and its root buffer are held from
# the scan-enable step on.
set scan_root_held 1

# The scan-enable tree's repair at placement keeps no slew margin in hand.
set scan_tree_slew_margin 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The SRAM clock taps move after the last clearing of the port-register
# nets, which follows the scan restitching.
set sram_taps_after_clearing 1

# ------------------------------------------------------------------------------
# Hold stage
# ------------------------------------------------------------------------------
# With sixteen copies the parent's flops see each copy's mean register
# arrival, and the result registers launch about 30 ps before it: the
# output ports had +28.9 ps of hold alone and -1.4 ps in the parent (run
# 26). The hold stage pads the result and ready outputs to 24 ps more.
set output_hold_extra 24
set output_hold_ports {res_data* res_valid act_ready wgt_ready}

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
set utilization_band {0.52 0.55}
set bank_columns     2
set weight_edges     {north}

# ------------------------------------------------------------------------------
# Layout targets
# ------------------------------------------------------------------------------
# The layout is built at the 1.0 GHz grade's 1,000 ps, whose sign-off goal is
# +30 ps of setup at SS. Release 1.6's routed sign-off came out 14 ps above
# the 25 ps that its stages repaired toward, so the stages aim at the goal
# itself. Hold stays at electra_wce's targets.
set setup_target       30.0
set sram_setup_reserve $setup_target
