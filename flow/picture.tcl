# ==============================================================================
# picture.tcl
# Small layout picture of the final DEF
# ==============================================================================

set kit     $::env(KIT_DIR)
set results $::env(PNR_DIR)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $kit/lef/$memory.lef
}
read_def $results/6_final.def

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The supply mesh on M8 and M9 would hide the macros and the signal routes.
save_image -width 600 \
    -display_option {Layers/M8 false} \
    -display_option {Layers/V8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Misc/Instances/Names false} \
    [file normalize $results/electra_wce.png]
