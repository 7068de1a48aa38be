# ==============================================================================
# corner.tcl
# Liberty of one corner for single-corner sessions
# ==============================================================================

# A session that writes a view or measures a corner loads that corner alone.
# With both loaded, a view can take the slow clock-to-output at the fast
# corner.
set nldm $::env(KIT_DIR)/lib/NLDM

switch $corner {
    slow    { set tag SS }
    fast    { set tag FF }
    default { error "unknown corner $corner, not slow or fast" }
}

foreach flavour {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

# The SRAMs have one typical view, which stands for both corners.
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $nldm/$memory.lib
}

set_thread_count $::env(PNR_THREADS)
