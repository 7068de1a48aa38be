# ==============================================================================
# eco_write_netlist.tcl
# Verilog netlist of a database after the clamp change
# ==============================================================================

read_db $::env(NETLIST_DB)
source [file dirname [info script]]/eco_netlist.tcl
write_verilog $::env(NETLIST_FILE)
