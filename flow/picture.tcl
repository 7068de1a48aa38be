# ==============================================================================
# picture.tcl
# Small layout picture of the final DEF
# ==============================================================================

set kit     $::env(KIT_DIR)
set results $::env(PNR_DIR)
set top     $::env(DESIGN_TOP)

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
# Only M1 to M3 are drawn, so that the macros and the cell rows show through
# the signal routes and the supply mesh above them.
set hidden {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}

set image [file normalize $results/$top.png]
if {[file isfile $image]} {
    file delete $image
}
save_image -width 400 {*}$options \
    -display_option {Misc/Instances/Names false} \
    $image

# save_image only warns when it cannot write, and the script would end with
# status 0, so the file is checked here.
if {![file isfile $image] || [file size $image] == 0} {
    puts "picture: no picture written to $image"
    exit 1
}
