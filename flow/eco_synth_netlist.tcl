# ==============================================================================
# eco_synth_netlist.tcl
# Frozen synthesis netlist with the clamp change applied
# ==============================================================================

# The ECO's netlist before layout: the frozen design's synthesis, which its
# layout was built from, with the committed change list applied. It is the
# sign-off's synthesis netlist of the ECO, so that equivalence compares the
# final netlist with a netlist of the same structure.
set kit $::env(KIT_DIR)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $kit/lef/$memory.lef
}
source [file dirname [info script]]/libraries.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

source [file dirname [info script]]/eco_netlist.tcl
write_verilog $::env(NETLIST_FILE)
