# ==============================================================================
# electra_wce.tcl
# Layout settings of the electra_wce block
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core was sized when the RTL was frozen, at 53% utilization of its cells
# and the ten SRAMs with the flops counted as scan twins, at 1.5 to 1. It stays
# fixed through later RTL changes, so the utilization is only reported.
set core_width     126.576
set core_height    190.080
set block_channels 2

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------
proc place_block_macros {} {
    global banks weights accumulators site_width macro_gap
    global core_left core_right core_top core_bottom
    global bank_width bank_height bank_right
    global accumulator_width accumulator_height accumulator_left
    global weight_width weight_height weight_left

    # Phase banks, west edge
    # One column, EE at the north edge and OO at the south edge, mirrored so that
    # the pins face the scatter and input window. The larger gap between EO and
    # OE is left open for the activation pins and their input registers.
    lassign [macro_size [dict get $banks ee]] bank_width bank_height

    place_sram [dict get $banks ee] $core_left [expr {$core_top - $bank_height}] MY -1
    place_sram [dict get $banks eo] $core_left [expr {$core_top - 2 * $bank_height - $macro_gap}] MY -1
    place_sram [dict get $banks oe] $core_left [expr {$core_bottom + $bank_height + $macro_gap}] MY 1
    place_sram [dict get $banks oo] $core_left $core_bottom MY 1

    set bank_right [expr {$core_left + $bank_width}]

    # Accumulator SRAMs, east edge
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

    # Weight SRAMs, north and south edges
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
}

# The channels between stacked SRAMs
proc block_macro_channels {} {
    global banks accumulators

    block_channel [dict get $banks ee] [dict get $banks eo]
    block_channel [dict get $banks oe] [dict get $banks oo]
    block_channel [dict get $accumulators 0 0] [dict get $accumulators 0 1]
    block_channel [dict get $accumulators 1 1] [dict get $accumulators 1 0]
}

# ------------------------------------------------------------------------------
# Pin plan
# ------------------------------------------------------------------------------
# South edge stretches, as {from to} in um: the stretch between the bank
# column and weight SRAM 1 takes the control interface, the weight stream and
# the clocks, which end beside the middle of the edge where both clock trees
# start. Scan takes the stretch east of the weight SRAM.
proc south_pin_stretches {} {
    global macro_halo bank_left bank_bottom bank_right weight_left weight_bottom weight_right accumulator_left

    lassign [lindex [macro_boxes fakeram_256x64] 0] bank_left bank_bottom bank_right
    foreach box [macro_boxes fakeram_256x128] {
        lassign $box weight_left weight_bottom weight_right
    }
    set accumulator_left [lindex [lindex [macro_boxes fakeregfile_128x64] 0] 0]

    list [list [expr {$bank_right + $macro_halo}] [expr {$weight_left - $macro_halo}]] \
         [list [expr {$weight_right + $macro_halo}] [expr {$accumulator_left - $macro_halo}]]
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Offset of the core M7 straps from the core's west edge
set core_m7_offset 1.000

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The activation registers' region starts east of the bank column, which
# stands beside the activation band.
set activation_beside_banks 1

# Spare clusters on a 21 um grid reach every cell within about 26 um.
# Grid points that fall on a macro are dropped, as in release 1.6.
set spare_grid_pitch   21.0
set spare_move_dropped 0

# The scan-enable port net and its root buffer stay open to the later
# repairs, as in release 1.6.
set scan_root_held 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# In release 1.6 the gate-tap step hung 24 late gates on the net of phase
# banks 0 and 1's SRAM taps, which took 201 hold buffers on the banks'
# address and write data and about 100 in u_scatter, and the BUFx4 leaves of
# the activation port gate raised the clock slew to 28.3 ps at TT. Gate taps
# may not make an SRAM clock or a moved gate more than 3 ps later, the entry
# gates of the activation input buffer take their clock from above the port
# tap levels, and leaves above the tree builder's own slew aim of 32.6 ps at
# SS are upsized. The SRAM clock taps move after the last clearing of the
# port-register nets. Run 30 compares these steps on full layouts.
set gate_tap_guard           3.0
set port_gate_feed           {u_scatter.g_buffer\[0\].u_entry_gate.u_icg u_scatter.g_buffer\[1\].u_entry_gate.u_icg}
set leaf_slew_bound          32.6
set sram_taps_after_clearing 1

# The SRAM taps keep 30 ps of setup at SS on the estimate, the 1.1 GHz
# grade's setup goal. The sign-off read the final layout's setup 1.7 to
# 2.3 ps above the final stage in run 30, so no more is added.
set sram_setup_reserve 30.0

# The last balancing of the tree aims the activation and weight input
# branches 5 ps early of the clock's mean. Their inputs' hold counts from
# the reference register's early arrival with no common path, and at the
# mean the 128 activation inputs took about three buffers each; the
# placement estimate also read those branches 3 to 4 ps early of the
# sign-off. The placement's repair buffers go before the tree stage's
# repairs.
set input_branch_aim    -5.0

# Held at the sizes of a repair without margin, the scan-enable tree of one
# trial left five SE pins at 0.336 ns against the sign-off's 0.32 ns, so its
# repair keeps a quarter of the limit in hand.
set scan_tree_slew_margin 25
set tree_buffer_removal 1

# ------------------------------------------------------------------------------
# Hold stage
# ------------------------------------------------------------------------------
# No hold margin beyond the constraints at the output ports
set output_hold_extra 0
set output_hold_ports {}

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
# Utilization at the floorplan within two points of 53%, one bank column, and
# a weight SRAM at each of the north and south edges.
set utilization_band {0.51 0.55}
set bank_columns     1
set weight_edges     {north south}
