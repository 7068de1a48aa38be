# ==============================================================================
# eco_metal.tcl
# Metal-only ECO from spare cells on the routed database
# ==============================================================================

set kit     $::env(KIT_DIR)
set step    $::env(ECO_STEP)
set results $::env(ECO_OUT)

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/eco_spares.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
file mkdir $results

# ------------------------------------------------------------------------------
# Timing on the sign-off's parasitics
# ------------------------------------------------------------------------------
# The scenes are defined again with the parasitics that the sign-off
# extracted from the same layout, one file for each corner, so that the
# session reads slack as the sign-off does. The scenes of scenes.tcl stay
# defined but are no longer reached by name.
proc signoff_scenes {folder} {
    global corner_files
    foreach {corner tag} {slow SS fast FF} {
        set file $folder/parasitics/$tag.spef
        if {![file exists $file]} {
            error "ECO: no sign-off parasitics $file"
        }
        read_spef -name $corner $file
    }
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner] -spef $corner
        }
    }
    if {[info exists ::env(ECO_TIMER_HOOK)]} {
        source $::env(ECO_TIMER_HOOK)
    }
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

proc write_ends {file_name ends} {
    set out [open $file_name w]
    dict for {pin slack} $ends {
        puts $out [format "%s\t%.2f" $pin $slack]
    }
    close $out
}

proc read_ends {file_name} {
    set ends [dict create]
    set file [open $file_name]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] pin slack
        dict set ends $pin $slack
    }
    close $file
    return $ends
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

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# Routes of the nets touched since the last call are taken out and made
# again inside the incremental session that the edits opened. Every other
# wire stays, but the detailed router may still move neighbours to make
# room. The database is written before any extraction, which would drop the
# router's patches.
set eco_routed [dict create]

proc route_touched {} {
    global eco_touched eco_routed results
    set count 0
    set unwired 0
    dict for {name net} $eco_touched {
        if {[dict exists $eco_routed $name]} continue
        dict set eco_routed $name 1
        incr count
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        } else {
            incr unwired
        }
    }
    puts "Touched nets: $count, of which $unwired had no wires"
    global_route -end_incremental -congestion_report_file $results/congestion.rpt
    detailed_route -output_drc $results/route_drc.rpt -verbose 1
}

proc write_step {} {
    global results eco_touched eco_used block
    write_db  $results/eco.odb
    write_def $results/6_final.def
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
}

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
# The hold slack of every end below the hold target plus 20 ps is kept as the
# base's reading, against which the repair judges what the change made worse.
if {$step eq "change"} {
    signoff_scenes $::env(ECO_BASE_TIMING)
    puts "Timing of the base on its sign-off parasitics:"
    report_scenes
    write_ends $results/ends_base.tsv [hold_ends [expr {$hold_target + 20.0}]]

    # Each part of the change list is routed in an incremental pass of its
    # own. With the three parts of revision 0x02 routed together, the
    # detailed router straightened a detour of one untouched neighbour; part
    # by part it moved none.
    global_route -congestion_report_file $results/base_congestion.rpt
    foreach change $::env(ECO_CHANGE) {
        puts "ECO: change list $change"
        global_route -start_incremental
        source $change
        route_touched
    }
    write_step
}

# ------------------------------------------------------------------------------
# Hold and slew repair from spares
# ------------------------------------------------------------------------------
# The sign-off's timing of this database gives the worst hold end of each
# scene. The difference between this session's reading and the sign-off's at
# those ends is the offset, and an end is repaired where it lies below the
# hold target plus that offset and the change made it more than 0.5 ps worse
# than the base's reading, or where it misses hold. It takes a spare delay
# cell in front of its pin, the larger one where it lacks over 15 ps. A pin
# over its slew limit takes a spare buffer.
if {$step eq "repair"} {
    signoff_scenes $::env(ECO_TIMING)
    report_scenes

    set offset -inf
    set file [open $::env(ECO_TIMING)/hold_ends.tsv]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] scene pin signoff_slack
        set path [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pin]]
        if {![llength $path]} {
            error "ECO: no hold path to $pin in $scene"
        }
        set slack [get_property [lindex $path 0] slack]
        puts [format "Hold at %s in %s: %.2f ps here, %.2f ps in the sign-off" $pin $scene $slack $signoff_slack]
        set offset [expr {max($offset, $slack - $signoff_slack)}]
    }
    close $file
    if {$offset == -inf} {
        error "ECO: no sign-off hold ends in $::env(ECO_TIMING)/hold_ends.tsv"
    }
    set limit [expr {$hold_target + $offset}]
    puts [format "Offset %.2f ps, repair limit %.2f ps" $offset $limit]

    set base_ends [read_ends $::env(ECO_BASE_ENDS)]
    set ends [dict create]
    dict for {pin slack} [hold_ends $limit] {
        if {$slack < 0.0 || ![dict exists $base_ends $pin] || $slack < [dict get $base_ends $pin] - 0.5} {
            dict set ends $pin $slack
        }
    }
    set slews [slew_violators]
    puts "Repair: [dict size $ends] hold ends, [llength $slews] slew violations"

    set repairs 0
    if {[dict size $ends] || [llength $slews]} {
        global_route -congestion_report_file $results/base_congestion.rpt
        global_route -start_incremental
        dict for {pin slack} $ends {
            set term [$block findITerm $pin]
            if {$term eq "NULL"} {
                puts [format "Repair: hold end %s (%.1f ps) is a port, left open" $pin $slack]
                continue
            }
            set base [expr {[dict exists $base_ends $pin] ? [format %.1f [dict get $base_ends $pin]] : "none"}]
            set type [expr {$slack < $limit - 15.0 ? "delay3" : "delay1"}]
            set spare [eco_splice $type [[$term getNet] getName] [list $pin]]
            eco_note [format "hold: %s at %.1f ps (base %s) takes %s" $pin $slack $base $spare]
            incr repairs
        }
        foreach pin $slews {
            set term [$block findITerm $pin]
            if {$term eq "NULL" || ![$term isInputSignal]} continue
            set spare [eco_splice buf4 [[$term getNet] getName] [list $pin]]
            eco_note "slew: $pin takes $spare"
            incr repairs
        }
        route_touched
        write_step
    }
    set out [open $results/repairs.txt w]
    puts $out $repairs
    close $out
}

# ------------------------------------------------------------------------------
# Final database, netlist and parasitics
# ------------------------------------------------------------------------------
if {$step eq "final"} {
    # The edits release the dont_touch of every net they touch. The tie nets
    # of the clusters and the nets of the revision cells are held again for
    # a later change.
    foreach net [$block getNets] {
        if {[regexp {^spare_c[0-9]+_(high|low)$} [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    foreach inst [$block getInsts] {
        if {![string match {u_control.u_revision.*} [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                [$term getNet] setDoNotTouch 1
            }
        }
    }

    set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_antennas -report_file $results/antenna.rpt
    write_db      $results/6_final.odb
    write_def     $results/6_final.def
    write_verilog -remove_cells $fillers $results/6_final.v

    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $results/6_final.spef
    read_spef  $results/6_final.spef
    read_modes
    report_design_area
    report_scenes
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $results/6_final_paths.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $results/6_final_hold.rpt
}
