# ==============================================================================
# eco_repair.tcl
# ECO: global routes and repair of the touched paths
# ==============================================================================

set results $::env(ECO_PNR_DIR)

read_db $results/7_1_place.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Frozen cells and nets
# ------------------------------------------------------------------------------
# Repair may size and buffer only the new cells and the nets that join them.
# Every other cell and net is held, and frozen cells stay locked in their
# places while new buffers are legalized.
set block [ord::get_db_block]
set new_cells [dict create]
set report [open $results/eco_cells.txt r]
while {[gets $report line] >= 0} {
    regexp {^(\S+)} $line -> name
    dict set new_cells $name 1
}
close $report

set held_cells 0
set frozen_status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set frozen_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
        incr held_cells
    }
}

set held_nets 0
set touched_nets 0
foreach net [$block getNets] {
    set touched 0
    foreach term [$net getITerms] {
        if {[dict exists $new_cells [[$term getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        incr touched_nets
    } else {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "Held: $held_cells cells and $held_nets nets; open to repair: [dict size $new_cells] cells and $touched_nets nets"

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
global_route -congestion_report_file $results/7_2_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The clock tree and the frozen cells stay as they are, so repair neither
# moves cells nor touches clocks.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_last_gasp
repair_timing -hold  -hold_margin 10 -skip_cell_moves
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/7_2_congestion_repaired.rpt

foreach inst [dict keys $frozen_status] {
    $inst setPlacementStatus [dict get $frozen_status $inst]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/7_2_repair_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $results/7_2_repair_hold.rpt

# New cells of the change and of repair, with their places
set report [open $results/eco_cells_repaired.txt w]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $report [format "%-48s %-28s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $report

# The holds are not kept in the database.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

write_db  $results/7_2_repair.odb
write_def $results/7_2_repair.def
