# ==============================================================================
# floorplan.tcl
# Outline, macros, pins, power grid and scan flops
# ==============================================================================

set kit     $::env(KIT_DIR)
set top     $::env(DESIGN_TOP)
set results $::env(PNR_DIR)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $kit/lef/$memory.lef
}
source [file dirname [info script]]/libraries.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(FUNC_SDC)

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The block's settings give the core and the macro and pin plans.
source $::env(BLOCK_SETTINGS)

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regsub {^DFF([HL])QN(x[0-9]+)_} $name {SDF\1\2_} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [$db getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $units}]
set row_height  [expr {double([$site getHeight]) / $units}]

# The margin leaves room for the pins outside the rows.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

source $kit/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macros, pins, rows and power
# ------------------------------------------------------------------------------
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/scan_swap.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
report_design_area
write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
