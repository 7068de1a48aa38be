# ==============================================================================
# targets.tcl
# Setup and hold targets of the layout stages
# ==============================================================================

# The layout is built for the 1.1 GHz grade (clk 909 ps, ctl_clk 1,818 ps),
# and so closes the 1.0 GHz grade with 91 ps more on every clk path. The
# targets come from what that grade needs at sign-off, not from the 1.0 GHz
# grade's +60 ps goal:
#   - setup at SS of at least +10 ps, the grade's goal;
#   - the slow Liberty view's clk minimum period at most 900 ps: the view is
#     the period less the worst setup of the session that writes it, which
#     read about 6 ps worse than the sign-off in release 1.2, so the sign-off
#     needs about +15 ps;
#   - a few ps more, since the hold stage's buffers and the detailed routes
#     move single paths after these stages repair them.
# Release 1.2's routed sign-off came out 22 ps above the 60 ps that the tree
# and global-route stages repaired toward, so 25 ps at those stages leaves
# room on both counts without chasing paths that already close.
set setup_target 25.0

# The hold stage keeps setup at the target of the earlier stages and pads
# hold to 10 ps at every corner and mode, as in release 1.2 (the sign-off
# reads hold about 3 ps tighter than the stage's extraction).
set hold_target 10.0

# Hold read on the placement estimate of the tree stage comes out worse on
# the extracted routes at the SRAM inputs. On one layout the phase-bank
# write data lost a median of 3 ps (a tenth of them 6 ps or more) and the
# weight SRAM write data 4 ps, so one more buffer each was added after the
# routes. Padding before the routes aims this much above the hold target.
set placement_hold_margin 5.0

# SRAM clock taps move an SRAM clock earlier only while the setup of its
# inputs at SS stays above this reserve. The stages time the SRAMs' setup
# side as the derate study does (flow/scenes.tcl), so the reserve is the
# setup target itself. Release 1.2, which timed the SRAMs as the constraints
# do, kept 35 ps more for the study: 60 + 35 = 95 ps at 1.0 GHz.
set sram_setup_reserve $setup_target

# ------------------------------------------------------------------------------
# Clock-tree steps
# ------------------------------------------------------------------------------
# Off unless a block's settings turn them on: the guard of the gate taps in
# ps, the port capture gates fed from above the tap levels, and the slew
# bound of the clock leaves in ps.
set gate_tap_guard  0
set port_gate_feed  {}
set leaf_slew_bound 0

# Aim of the last balancing for port branches whose registers all capture
# input ports, in ps from the clock's mean, 0 for the mean.
set input_branch_aim 0.0

# Buffers of the placement's repairs taken out before the tree-stage
# repairs (1) or kept (0).
set tree_buffer_removal 0

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------
# The targets above are those of electra_wce. Another block's settings may
# set its own.
source $::env(BLOCK_SETTINGS)
