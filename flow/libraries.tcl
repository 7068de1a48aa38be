# ==============================================================================
# libraries.tcl
# Slow-corner timing views and wire models
# ==============================================================================

set kit $::env(KIT_DIR)

# ------------------------------------------------------------------------------
# Liberty at SS, 0.63 V, 100 C
# ------------------------------------------------------------------------------
# The RVT buffers only give the port driver of the constraints.
foreach flavour {LVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $kit/lib/NLDM/$memory.lib
}

# ------------------------------------------------------------------------------
# Cells that repair may not use
# ------------------------------------------------------------------------------
set repair_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_*  DFFLQx4_*  DFFASRHQN*
    DHL*  DLL*  ICG*
}
set_dont_use $repair_dont_use

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------
source $kit/setRC.tcl
set_thread_count $::env(PNR_THREADS)
