# ==============================================================================
# eco_metal.tcl
# Metal-only ECO from spare cells on the routed database
# ==============================================================================

set kit     $::env(KIT_DIR)
set results $::env(ECO_PNR_DIR)

read_db $::env(FROZEN_DIR)/6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/eco_spares.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc report_round {label} {
    global kit results
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $results/eco_$label.spef
    read_spef  $results/eco_$label.spef
    puts "Timing $label:"
    report_scenes
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Routes of the touched nets are taken out and made again inside the
# incremental session that the edits opened. Every other wire stays, but the
# detailed router may still move neighbours to make room.
proc route_touched {label} {
    global eco_touched eco_routed results
    set unwired 0
    dict for {name net} $eco_touched {
        if {[dict exists $eco_routed $name]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        } else {
            incr unwired
        }
        dict set eco_routed $name 1
    }
    puts "Touched nets: [dict size $eco_touched], of which $unwired had no wires"
    global_route -end_incremental -congestion_report_file $results/eco_${label}_congestion.rpt
    detailed_route -output_drc $results/eco_${label}_drc.rpt -verbose 1
}

# Input pins over their slew limit, read from the check report
proc slew_violators {} {
    if {[sta::max_slew_violation_count] == 0} {
        return {}
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+/\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Ends below a hold slack limit at any scene, with their worst slack
proc hold_ends {limit} {
    global scenes
    set ends [dict create]
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max $limit] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}

# ------------------------------------------------------------------------------
# Routes as signed off
# ------------------------------------------------------------------------------
global_route -congestion_report_file $results/eco_base_congestion.rpt
report_round base
set base_ends [hold_ends [expr {$hold_target + 20.0}]]

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
set eco_routed [dict create]
global_route -start_incremental
source $::env(ECO_CHANGE)
route_touched change
report_round change

# ------------------------------------------------------------------------------
# Hold and slew from spares
# ------------------------------------------------------------------------------
# An end takes a spare delay cell in front of its pin where hold misses, or
# where it lies below the hold target and the change made it worse than it
# was signed off. The larger delay cell goes where it lacks over 15 ps. Each
# round is routed, extracted and timed again.
set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
    set ends [dict create]
    dict for {pin slack} [hold_ends $hold_target] {
        if {$slack < 0.0 || ![dict exists $base_ends $pin] || $slack < [dict get $base_ends $pin] - 2.0} {
            dict set ends $pin $slack
        }
    }
    set slews [slew_violators]
    if {![dict size $ends] && ![llength $slews]} {
        puts "Repair round $round: nothing below the hold target, no slew violation"
        break
    }
    global_route -start_incremental
    dict for {pin slack} $ends {
        set term [$block findITerm $pin]
        if {$term eq "NULL"} {
            puts "Repair round $round: hold end $pin ([format %.1f $slack] ps) is a port, left open"
            continue
        }
        set type [expr {$slack < $hold_target - 15.0 ? "delay3" : "delay1"}]
        set spare [eco_splice $type [[$term getNet] getName] [list $pin]]
        eco_note [format "hold: %s at %.1f ps takes %s" $pin $slack $spare]
    }
    foreach pin $slews {
        set term [$block findITerm $pin]
        if {$term eq "NULL" || ![$term isInputSignal]} continue
        set spare [eco_splice buf4 [[$term getNet] getName] [list $pin]]
        eco_note "slew: $pin takes $spare"
    }
    route_touched repair$round
    report_round repair$round
}

# ------------------------------------------------------------------------------
# Final database and netlist
# ------------------------------------------------------------------------------
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_antennas -report_file $results/eco_antenna.rpt
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $filler_masters $results/6_final.v
eco_write_log $results/eco_edits.txt

set out [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $eco_touched]] {
    puts $out $name
}
close $out

set out [open $results/eco_spares_used.txt w]
dict for {name near} $eco_used {
    set inst [$block findInst $name]
    puts $out [format "%-24s %-22s for %s" $name [[$inst getMaster] getName] $near]
}
close $out
puts "Spares used: [dict size $eco_used]"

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
