# ==============================================================================
# layer_done_change.tcl
# Revision 0x02 from spare cells in metal only
# ==============================================================================

set done_flop {u_sequencer.layer_done_q$_DFF_P_}
set seen_flop {u_control.layer_done_seen_q$_DFF_P_}

# ------------------------------------------------------------------------------
# Clear of the layer-done toggle
# ------------------------------------------------------------------------------
# The toggle's next state is an AO33 whose A1 and B1 carry the core reset.
# A spare NAND of status_rst_q and status_hold_q[0] takes their place.
set next_gate [eco_driver [eco_net_of $done_flop D]]
eco_expect $next_gate AO33x*
if {[eco_net_of $next_gate A1] ne [eco_net_of $next_gate B1]} {
    error "ECO: $next_gate has no common reset on A1 and B1"
}

set clear [eco_take nand2 $next_gate]
eco_connect $clear A [eco_true_net {u_sequencer.status_rst_q$_DFF_P_}]
eco_connect $clear B [eco_true_net {u_sequencer.status_hold_q\[0\]$_DFF_P_}]
eco_connect $clear Y [eco_new_net eco_layer_done_keep]
eco_connect $next_gate A1 eco_layer_done_keep
eco_connect $next_gate B1 eco_layer_done_keep

# ------------------------------------------------------------------------------
# Mask of the layer-done event
# ------------------------------------------------------------------------------
# The inverted event is an AO221 on the seen copy, whose C input carries the
# reset window. status_hold_q[1] alone masks it now.
set event_gate [eco_loads [eco_net_of $seen_flop QN] AO221x*]
if {[llength $event_gate] != 1} {
    error "ECO: expected one AO221 on the seen copy, found [llength $event_gate]"
}
eco_connect [lindex $event_gate 0] C [eco_true_net {u_sequencer.status_hold_q\[1\]$_DFF_P_}]

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------
eco_revision 0x02
