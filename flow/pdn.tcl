# ==============================================================================
# pdn.tcl
# Power grid from the rails to the M9 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Activation band
# ------------------------------------------------------------------------------
# The activation pins come in on M6 over the bank column. A temporary M6
# obstruction there keeps the M6 straps out of the band, and goes once the
# grid is built so that the signal routes can use it.
set band_clearance 1.0
set band_box [list 0 [expr {$activation_low - $band_clearance}] \
                   [expr {$bank_right + $macro_halo}] [expr {$activation_high + $band_clearance}]]
set band_obstruction [create_obstruction -region $band_box -layer M6]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 to M7 and a mesh on M8 and M9, whose
# straps are the block's supply pins. The block's settings place the M7
# straps (see the accumulator grid below).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset $core_m7_offset
# The M8 and M9 pitch of 10.8 um puts a strap of each net within about 11 um
# of every point. At 21.6 um the east accumulators lay 35 um from the nearest
# VDD strap on M9 and dropped 3.2% of the supply.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between these layers stand closer than the V6 and V8
# spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
define_pdn_grid -name memories -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# ------------------------------------------------------------------------------
# Accumulator SRAMs
# ------------------------------------------------------------------------------
# The accumulator SRAMs draw the most current per area, and the two M5 straps
# of each net that the core pitch lays across their M4 bars left them with the
# worst drop. Their own grid takes the place of the core M5 and M6 straps over
# the macro and its halo.
# It ends at M6 and joins the core M7 straps, because M7 straps of its own
# east of those would lengthen the M8 straps, which the abstract holds.
define_pdn_grid -name accumulators -macro -cells fakeregfile_128x64 -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid accumulators -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.450
add_pdn_stripe -grid accumulators -layer M6 -width 0.576 -spacing 0.096 -pitch 2.160 -offset 0.600

add_pdn_connect -grid accumulators -layers {M4 M5}
add_pdn_connect -grid accumulators -layers {M5 M6}
add_pdn_connect -grid accumulators -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
odb::dbObstruction_destroy $band_obstruction
