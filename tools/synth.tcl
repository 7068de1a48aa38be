# ==============================================================================
# synth.tcl
# gatesyn script for electra_wce at the SS corner
# ==============================================================================

set kit     $::env(KIT_DIR)/lib/NLDM
set out     $::env(SYNTH_DIR)
set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)

file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first and sets the units. SLVT is allowed beside it. The RVT
# buffers are read only for the port driver of the constraints.
foreach flavour {LVT SLVT} {
    read_liberty $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $kit/$memory.lib
}

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $::env(KIT_DIR)/lef/$memory.lef
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are swapped in after
# the floorplan. The smallest drives crowd the lower metals.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_*  DFFLQx4_*  DFFASRHQN*
    SDF*  DHL*  DLL*
}

# Each constant output gets its own tie cell, which scan stitching replaces on
# the scan outputs.
set_tie_cells -per_port

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their names and polarity so that the equivalence checker and
# the scan swap find them. Replicated advance and ready registers are equal by
# design and must survive as copies, each with its own loads.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set include_options {}
foreach folder $::env(SYNTH_INCLUDE_DIRS) {
    lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}$sources
link_design $top

# Clock gates are the kit cells inside wce_clock_gate. An always-enabled gate
# would be removed without dont_touch.
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The revision field's tie cells stay as instantiated, the unused one of each
# pair included, so that the read path stays and metal alone can change it.
set revision_cells [get_cells -hierarchical *.u_revision.*]
if {[llength $revision_cells] != 16} {
    error "expected 16 revision tie cells, found [llength $revision_cells]"
}
set_dont_touch $revision_cells

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Paths are built 5% faster than the derates of the constraints ask, which
# leaves room for the clock tree and the repairs to come.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist $out/$top.v
report_results                  > $out/results.rpt
report_cell_usage -flat         > $out/cells.rpt
report_design_area              > $out/area.rpt
report_estimate -path_count 4   > $out/estimate.rpt
report_checks -path_count 20    > $out/paths.rpt
