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
    typical { set tag TT }
    fast    { set tag FF }
    default { error "unknown corner $corner, not slow, typical or fast" }
}

set liberty_files {}
foreach flavour {LVT SLVT} {
    lappend liberty_files \
        $nldm/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
lappend liberty_files $nldm/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

# The SRAMs have one typical view, which stands for every corner.
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    lappend liberty_files $nldm/$memory.lib
}

foreach file $liberty_files {
    if {![file readable $file]} {
        error "no Liberty file $file for the $corner corner"
    }
}
foreach file $liberty_files {
    read_liberty $file
}

set_thread_count $::env(PNR_THREADS)
