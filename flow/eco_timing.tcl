# ==============================================================================
# eco_timing.tcl
# Slack of the paths that the clamp ECO touches
# ==============================================================================

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A routed database is extracted. One with nets still to route, such as the
# ECO before its detailed routes, is timed on global routes.
set block [ord::get_db_block]
set routed 1
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        set routed 0
        break
    }
}
if {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) eq "global"} {
    set routed 0
}
if {$routed} {
    set spef [file rootname $::env(TIMING_OUT)].spef
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    read_spef  $spef
    set parasitics extracted
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route
    estimate_parasitics -global_routing
    set parasitics "global routes"
}

# ------------------------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------------------------
# The result register and the read data bits that the change drives, the new
# registers of the change, and the registers whose outputs it taps.
set classes {
    {result register D}          {u_result.res_data*/D}
    {read data D, new bits}      {u_control.axi_rdata?2?*/D u_control.axi_rdata?8?*/D u_control.axi_rdata?1[6-9]?*/D u_control.axi_rdata?2[0-3]?*/D}
    {new control registers D}    {u_control.cfg_clamp*/D}
    {new capture registers D}    {u_sequencer.layer_clamp*/D}
    {new registers scan input}   {u_control.cfg_clamp*/SI u_sequencer.layer_clamp*/SI}
}

set out [open $::env(TIMING_OUT) w]
puts $out "Database: $::env(TIMING_DB), parasitics from $parasitics"
puts $out [format "%-28s %6s %12s %12s %12s %12s" class pins "setup SS" "hold FF" "shift setup" "shift hold"]
foreach {class patterns} $classes {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $pattern]
    }
    set row [list $class [llength $pins]]
    foreach {side scene} {max func_slow min func_fast max shift_slow min shift_fast} {
        if {![llength $pins]} {
            lappend row "-"
            continue
        }
        set worst inf
        foreach path [find_timing_paths -to $pins -path_delay $side -scenes $scene -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend row [expr {$worst == inf ? "unconstrained" : [format %.1f $worst]}]
    }
    puts $out [format "%-28s %6s %12s %12s %12s %12s" {*}$row]
}

# ------------------------------------------------------------------------------
# New clock sinks
# ------------------------------------------------------------------------------
# The latest clock arrival at each new flop against the other sinks of its
# leaf, at the slow corner.
set leaves [dict create]
foreach pattern {u_control.cfg_clamp* u_sequencer.layer_clamp*} {
    foreach pin [get_pins -quiet $pattern/CLK] {
        set inst [[ord::get_db_block] findInst [get_property [get_cells -of_objects $pin] full_name]]
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
}
if {[dict size $leaves]} {
    puts $out ""
    puts $out [format "%-28s %5s %5s %10s %10s %10s %10s" "leaf" "sinks" "new" "others min" "others max" "new min" "new max"]
    dict for {net flops} $leaves {
        set others {}
        set added {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set arrival [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise]
            if {[lsearch -exact $flops [$term getInst]] >= 0} {
                lappend added $arrival
            } else {
                lappend others $arrival
            }
        }
        puts $out [format "%-28s %5d %5d %10.1f %10.1f %10.1f %10.1f" [$net getName] \
                       [expr {[llength $others] + [llength $added]}] [llength $added] \
                       [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] \
                       [tcl::mathfunc::min {*}$added] [tcl::mathfunc::max {*}$added]]
    }
}
close $out
puts [read [open $::env(TIMING_OUT)]]
