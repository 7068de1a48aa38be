# ==============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ==============================================================================

set results $::env(PNR_DIR)

read_db $results/1_floorplan.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/vt_cells.tcl
read_sdc $::env(FUNC_SDC)

# ------------------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------------------
# Placement and electrical repair add no SLVT cell. The tree and global-route
# stages take SLVT where setup needs it, and the swap back before the routes
# returns every cell that keeps its margin, synthesis's too, to LVT. A trial
# that swapped synthesis's SLVT cells to LVT here left the SRAM clock taps
# less setup room to move early, and took 2,347 hold buffers in place of
# 1,394.
vt_note $results 2_place synthesis
vt_bar_slvt

# Signal routes stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Activation port registers
# ------------------------------------------------------------------------------
# The activation registers would drift east towards the logic that they feed,
# which leaves too little of the 350 ps between the pins and the first flops.
# They are held in a region beside the activation pins, in the gap between the
# middle banks and just east of the bank column.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set port_registers {}
set band_low  [[$block getDieArea] yMax]
set band_high 0
foreach term [$block getBTerms] {
    if {![string match act_* [$term getName]]} {
        continue
    }
    set band_low  [expr {min($band_low,  [[$term getBBox] yMin])}]
    set band_high [expr {max($band_high, [[$term getBBox] yMax])}]
    set nets [list [$term getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$inst getMaster] isSequential]} {
                if {$inst ni $port_registers} {
                    lappend port_registers $inst
                }
            } elseif {[$term getIoType] eq "INPUT" && [$pin isInputSignal]} {
                lappend nets {*}[lmap output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    $output getNet
                }]
            } elseif {[$term getIoType] eq "OUTPUT" && [$pin isOutputSignal]} {
                lappend nets {*}[lmap input [$inst getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    $input getNet
                }]
            }
        }
    }
}

# Where the banks stand beside the band, the region starts east of them.
source $::env(BLOCK_SETTINGS)
set bank_right 0
foreach inst [$block getInsts] {
    if {$activation_beside_banks && [[$inst getMaster] getName] eq "fakeram_256x64"} {
        set bank_right [expr {max($bank_right, [[$inst getBBox] xMax])}]
    }
}

# The region takes the rows in the gap between the middle banks and reaches
# east of the bank column only as far as it must to hold three times the
# registers' area.
set needed 0.0
foreach inst $port_registers {
    set needed [expr {$needed + 3.0 * [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set left   [[$block getCoreArea] xMin]
set bottom [expr {$band_low - round(1.0 * $units)}]
set top    [expr {$band_high + round(1.0 * $units)}]
set step [expr {round(1.0 * $units)}]
for {set right [expr {max($bank_right, $left) + $step}]} {$right < [[$block getCoreArea] xMax]} {incr right $step} {
    set room 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width  [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
        if {$width > 0 && $height > 0} {
            set room [expr {$room + double($width) * $height}]
        }
    }
    if {$room >= $needed} {
        break
    }
}

set region [odb::dbRegion_create $block activation_ports]
odb::dbBox_create $region $left $bottom $right $top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region activation_ports]
foreach inst $port_registers {
    $group addInst $inst
}
puts [format "Activation port registers: %d held within %.1f um of the west edge" \
    [llength $port_registers] [expr {double($right) / $units}]]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The cells fill a little over a third of the rows around the SRAMs. A target
# density of 0.60 keeps related logic together without crowding the routes.
global_placement -timing_driven -routability_driven -density 0.60
write_db  $results/2_1_global.odb
write_def $results/2_1_global.def

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Spares go in after global placement, so that the clusters take the grid
# while the rows are still soft, and ahead of the stitching, which takes the
# spare flops into the chains.
source [file dirname [info script]]/spares.tcl

# ------------------------------------------------------------------------------
# Scan chains and repair
# ------------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# Every port that switches gets its own buffer. The scan enable port, held by
# case analysis, gets its root buffer in scan_enable.tcl.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design -case_ports
source [file dirname [info script]]/scan_enable.tcl

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Ideal clocks at this stage. The constraints bring the derates and the
# uncertainty, and the scan flops and clock gates are in the netlist.
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/2_place_paths.rpt
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Start, end, slack and depth of the ten worst setup paths.
set ranked {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend ranked [list [get_property $path slack] $path]
}
set paths [lmap entry [lrange [lsort -real -index 0 $ranked] 0 9] { lindex $entry 1 }]

set table [open $results/2_place_worst.rpt w]
puts $table [format "%-72s %-72s %8s %6s" start end slack depth]
foreach path $paths {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    if {![get_property [get_property $path startpoint] is_port]} {
        incr depth -1
    }
    puts $table [format "%-72s %-72s %8.1f %6d" \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] $depth]
}
close $table

vt_note $results 2_place "placement repair"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
source [file dirname [info script]]/check_spares.tcl
check_spares $results

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
