# ==============================================================================
# eco_route.tcl
# ECO: fill, incremental routes and final database
# ==============================================================================

set kit     $::env(KIT_DIR)
set results $::env(ECO_PNR_DIR)

read_db $results/7_2_repair.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# New cells of the change and of repair
set new_cells [dict create]
set report [open $results/eco_cells_repaired.txt r]
while {[gets $report line] >= 0} {
    regexp {^(\S+)} $line -> name
    dict set new_cells $name 1
}
close $report

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
global_route -start_incremental

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------
# Each frozen filler comes back under its own name where no new cell stands.
# The gaps around the new cells take new fillers of their own names.
set taken [dict create]
dict for {name flag} $new_cells {
    set box [[$block findInst $name] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set given_way {}
set restored 0
set report [open $results/frozen_fillers.txt r]
while {[gets $report filler] >= 0} {
    lassign $filler name master x y orient status
    set cell [$db findMaster $master]
    set overlap 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span left right
            if {$x < $right && $x + [$cell getWidth] > $left} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        lappend given_way $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType DIST
    incr restored
}
close $report

set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
check_placement -verbose

set report [open $results/eco_fillers.txt w]
puts $report "frozen fillers restored $restored, given way [llength $given_way]"
foreach name [lsort $given_way] {
    puts $report "  $name"
}
close $report
puts "Fillers: $restored restored, [llength $given_way] gave way to new cells"

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------
# Every net that joins a new cell is routed again: the change's own nets, the
# tapped and driven frozen nets, the clock leaves with new flops and the scan
# links that were cut. Their old wires are taken out.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach term [$net getITerms] {
        if {[dict exists $new_cells [[$term getInst] getName]]} {
            lappend touched $net
            break
        }
    }
}
set unwired 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    } else {
        incr unwired
    }
}
set report [open $results/eco_nets.txt w]
foreach net $touched {
    puts $report [$net getName]
}
close $report
puts "Touched nets: [llength $touched], of which $unwired had no wires"

global_route -end_incremental -congestion_report_file $results/7_3_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------
detailed_route -output_drc $results/7_3_route_drc.rpt -verbose 1
check_antennas -report_file $results/7_3_route_antenna.rpt

# ------------------------------------------------------------------------------
# Final database and netlist
# ------------------------------------------------------------------------------
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $filler_masters $results/6_final.v

# ------------------------------------------------------------------------------
# Parasitics and reports
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef  $results/6_final.spef

report_design_area
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/6_final_hold.rpt
