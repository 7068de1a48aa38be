# ==============================================================================
# eco_function.tcl
# Netlist of a spare-cell change on a placed database
# ==============================================================================

# The database is read and edited in memory only. Nothing is routed or
# written back, so the placed database of the flow stays as it is.
read_db $::env(FUNCTION_DB)
source [file dirname [info script]]/eco_spares.tcl
source $::env(ECO_CHANGE)

# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------
# With ECO_BREAK set, input B of the spare that clears the layer-done toggle
# moves from the true output of status_hold_q[0] to its QN output. The
# polarity slip changes when the toggle is cleared, which LAYER_DONE of
# STATUS shows, so the equivalence checker must refuse the copy.
if {[info exists ::env(ECO_BREAK)] && $::env(ECO_BREAK) ne ""} {
    set clear [eco_driver eco_layer_done_keep]
    eco_expect $clear NAND2x*
    set inverted [eco_net_of {u_sequencer.status_hold_q\[0\]$_DFF_P_} QN]
    eco_connect $clear B $inverted
    eco_note "broken: $clear/B on $inverted, the QN of status_hold_q\[0\]"
}

# ------------------------------------------------------------------------------
# Netlist and edit log
# ------------------------------------------------------------------------------
write_verilog $::env(FUNCTION_NETLIST)
eco_write_log $::env(FUNCTION_LOG)
puts "Spares used: [dict size $eco_used], nets touched: [dict size $eco_touched]"
