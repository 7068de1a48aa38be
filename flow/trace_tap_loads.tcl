# ==============================================================================
# trace_tap_loads.tcl
# SRAM clock tap nets, their loads and arrivals
# ==============================================================================

set database $::env(TRACE_DB)
set spef     [expr {[info exists ::env(TRACE_SPEF)] ? $::env(TRACE_SPEF) : ""}]
set step_log [expr {[info exists ::env(TRACE_LOG)] ? $::env(TRACE_LOG) : ""}]
set what_if  [expr {[info exists ::env(TRACE_WHATIF)] ? $::env(TRACE_WHATIF) : ""}]
set levels   [expr {[info exists ::env(TRACE_LEVELS)] ? $::env(TRACE_LEVELS) : 4}]
foreach file [list $database $spef $step_log] {
    if {$file ne "" && ![file readable $file]} {
        error "missing input $file"
    }
}

read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl

# A routed database is timed on its own SPEF, a placed one on the estimate
# with the clock wires on M5, as the tree stage times it.
proc trace_parasitics {} {
    if {$::spef ne ""} {
        read_spef $::spef
    } else {
        estimate_parasitics -placement
    }
}
trace_parasitics
set parasitics [expr {$spef ne "" ? "SPEF $spef" : "estimated from placement"}]

# ------------------------------------------------------------------------------
# Steps named in the tree-stage log
# ------------------------------------------------------------------------------
# The log lists the gate-tap table, the taps moved by each clearing of the
# port-register nets and the SRAM tap table. Each gate keeps the steps that
# moved it, in their order.
set moved_by [dict create]
set sram_steps [dict create]
if {$step_log ne ""} {
    set channel [open $step_log]
    set clearing 1
    set in_gates 0
    while {[gets $channel line] >= 0} {
        if {[string match "Clock-gate taps against*" $line]} {
            set in_gates 1
            continue
        }
        if {[regexp {^Port tap moved: (\S+)/(\S+)\s+from (\S+)\s+to (\S+)} $line -> inst pin from to]} {
            if {$clearing == 1 && $in_gates} {
                set clearing 2
            }
            dict lappend moved_by $inst "clearing $clearing ($from -> $to)"
            continue
        }
        if {$in_gates && [regexp {^(\S+)\s+(\d+)\s+(yes|no)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line \
                -> inst sinks port step before after]} {
            if {$step > 0} {
                dict lappend moved_by $inst [format "gate taps step %d (%.1f -> %.1f)" $step $before $after]
            }
            continue
        }
        if {[regexp {^(\S+/(clk|wclk|rclk))\s+(\d+(\+d)?)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin - level - fast slow]} {
            dict set sram_steps [string map {\\ {}} $pin] "level $level, adv SS $slow"
        }
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Clock pins and nets
# ------------------------------------------------------------------------------
proc master_of {inst} {
    [$inst getMaster] getName
}

proc is_buffer {inst} {
    regexp {^BUF} [master_of $inst]
}

proc is_gate {inst} {
    regexp {^ICG} [master_of $inst]
}

proc is_flop {inst} {
    regexp {^(SDF|DFF)} [master_of $inst]
}

# Arrival of the rising clk edge at a pin at SS, as {early late}
proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_slow [get_pins $pin] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {nan nan}
    }
    list $early $late
}

proc fast_arrival {pin side} {
    with_output_to_variable text { report_arrival -scene func_fast [get_pins $pin] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return nan
    }
    expr {$side eq "early" ? $early : $late}
}

proc slow_slew {pin} {
    with_output_to_variable text { report_slews -scenes func_slow [get_pins $pin] }
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
        return nan
    }
    return $high
}

# Pin and wire capacitance of a net in the SS scene, in fF
proc net_femtofarads {net} {
    set farads [sta::Net_capacitance [sta::find_net [$net getName]] [sta::find_scene func_slow] max]
    expr {$farads * 1e15}
}

proc pin_name {term} {
    string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Load of one net by kind, with the clock gates and delay buffers named
proc net_loads {net} {
    set counts [dict create flops 0 gates 0 buffers 0 macros 0 other 0]
    set named {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set name [$inst getName]
        if {[is_flop $inst]} {
            dict incr counts flops
        } elseif {[is_gate $inst]} {
            dict incr counts gates
            lappend named [list direct $name]
        } elseif {[[$inst getMaster] isBlock]} {
            dict incr counts macros
        } elseif {[is_buffer $inst]} {
            dict incr counts buffers
            set output [[$inst findITerm Y] getNet]
            set below {}
            if {$output ne "NULL"} {
                foreach other [$output getITerms] {
                    if {[$other isInputSignal] && [is_gate [$other getInst]]} {
                        lappend below [$other getInst]
                    }
                }
            }
            # A delay buffer of the gate taps drives one gate and is named after it
            if {[llength $below] == 1 && $name eq "[[lindex $below 0] getName]_tap"} {
                lappend named [list "via delay" [[lindex $below 0] getName]]
            }
        } else {
            dict incr counts other
        }
    }
    list $counts $named
}

# Nets from an SRAM clock pin up to the clock port, the pin's own net first
proc clock_path {term} {
    set nets {}
    set net [$term getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![is_gate $inst]} break
        set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        set net [$input getNet]
    }
    return $nets
}

proc sram_clock_terms {} {
    set kinds {fakeram_256x64 {clk} fakeram_256x128 {clk} fakeregfile_128x64 {wclk rclk}}
    set terms {}
    foreach inst [$::block getInsts] {
        set master [master_of $inst]
        if {![dict exists $kinds $master]} continue
        foreach pin [dict get $kinds $master] {
            lappend terms [$inst findITerm $pin]
        }
    }
    lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $terms
}

# Worst slacks at an SRAM clock pin's inputs and read data, as {hold setup read}
set sram_pins {
    fakeram_256x64     {clk  {{addr_in wd_in ce_in we_in} {rd_out}}}
    fakeram_256x128    {clk  {{addr_in wd_in ce_in we_in} {rd_out}}}
    fakeregfile_128x64 {wclk {{waddr_in wdata_in wmask_in wen_in} {}} rclk {{raddr_in ren_in} {rdata_out}}}
}

proc worst_slack {inst names property} {
    set worst inf
    foreach name $names {
        foreach pin [get_pins "[$inst getName]/$name*"] {
            set slack [get_property $pin $property]
            if {$slack ne "" && $slack ne "INF"} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

proc sram_slacks {term} {
    set inst [$term getInst]
    lassign [dict get $::sram_pins [master_of $inst] [[$term getMTerm] getName]] inputs outputs
    list [worst_slack $inst $inputs slack_min] [worst_slack $inst $inputs slack_max] \
        [worst_slack $inst $outputs slack_max]
}

# Every load of a net, with the step that moved it there
set extra_nets  [expr {[info exists ::env(TRACE_NETS)] ? $::env(TRACE_NETS) : ""}]
set extra_gates [expr {[info exists ::env(TRACE_GATES)] ? $::env(TRACE_GATES) : ""}]

proc report_net_loads {net_name} {
    set net [$::block findNet $net_name]
    puts ""
    if {$net eq "NULL"} {
        puts "Net $net_name: not in the database"
        return
    }
    set driver [$net getFirstOutput]
    puts [format "Net %s, driver %s, %.1f fF, slew %.1f ps and late arrival %.1f ps at SS" $net_name \
        [pin_name $driver] [net_femtofarads $net] [slow_slew [pin_name $driver]] \
        [lindex [slow_arrival [pin_name $driver]] 1]]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set gate $inst
        set how direct
        if {[is_buffer $inst] && [string match *_tap [$inst getName]]} {
            set below [$::block findInst [string range [$inst getName] 0 end-4]]
            if {$below ne "NULL" && [is_gate $below]} {
                set gate $below
                set how "via delay"
            }
        }
        set origin ""
        if {[dict exists $::moved_by [$gate getName]]} {
            set origin [join [dict get $::moved_by [$gate getName]] ", "]
        }
        puts [format "    %-66s %-8s %-9s %s" [string map {\\ {}} [$gate getName]] \
            [regsub {_ASAP7_75t_.*} [master_of $inst] {}] $how $origin]
    }
}

# Registers below a clock gate, through buffers only
proc gate_flops {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_flop $inst]} {
            lappend found [pin_name $term]
        } elseif {[is_buffer $inst]} {
            lappend found {*}[gate_flops [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Mean clock arrival of the registers below each gate of TRACE_GATES (glob
# patterns on the names without escapes): mid at SS against the reference,
# early and late at FF
proc report_gate_groups {reference} {
    puts ""
    puts "Hold is the worst slack over the scenes at the registers' D pins, and short the count"
    puts "of D pins under the hold target of the stages ($::hold_target ps)."
    puts [format "%-62s %5s %8s %8s %8s %8s %7s %5s" "Clock gate" flops "SS mid" "offset" "FF early" "FF late" \
        hold short]
    foreach inst [$::block getInsts] {
        if {![is_gate $inst]} continue
        set name [string map {\\ {}} [$inst getName]]
        set wanted 0
        foreach pattern $::extra_gates {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        set pins [gate_flops [[$inst findITerm GCLK] getNet]]
        if {![llength $pins]} continue
        set slow 0.0
        set early 0.0
        set late 0.0
        foreach pin $pins {
            lassign [slow_arrival $pin] slow_early slow_late
            set slow [expr {$slow + ($slow_early + $slow_late) / 2.0}]
            set early [expr {$early + [fast_arrival $pin early]}]
            set late [expr {$late + [fast_arrival $pin late]}]
        }
        set count [llength $pins]
        set hold inf
        set short 0
        foreach pin $pins {
            set data [get_pins [regsub {/CLK$} $pin /D]]
            if {![llength $data]} continue
            set slack [get_property $data slack_min]
            if {$slack eq "" || $slack eq "INF"} continue
            set hold [expr {min($hold, $slack)}]
            if {$slack < $::hold_target} {
                incr short
            }
        }
        puts [format "%-62s %5d %8.1f %+8.1f %8.1f %8.1f %7.1f %5d" $name $count [expr {$slow / $count}] \
            [expr {$slow / $count - $reference}] [expr {$early / $count}] [expr {$late / $count}] $hold $short]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Each SRAM clock pin is shown with its arrival at SS against the mean clk
# register arrival, and the nets above it up to TRACE_LEVELS: the net's
# driver, its loads, capacitance, the driver's output slew and arrival, and
# every clock gate on it with the step that put it there.
proc report_taps {title} {
    set reference [mean_clock_arrival clk func_slow]
    puts ""
    puts "== $title"
    puts [format "Mean clk register arrival at SS %.1f ps (%s)" $reference $::parasitics]
    puts ""
    puts "Hold, setup and read are the worst slacks over the scenes at the pin's inputs and read"
    puts "data, as the SRAM tap step reads them."
    puts [format "%-60s %7s %7s %7s %8s %7s %7s %7s  %s" "SRAM clock pin" early late mid advance \
        hold setup read "tap step"]
    foreach term [sram_clock_terms] {
        set pin [pin_name $term]
        lassign [slow_arrival $pin] early late
        set mid [expr {($early + $late) / 2.0}]
        set step [expr {[dict exists $::sram_steps $pin] ? [dict get $::sram_steps $pin] : ""}]
        lassign [sram_slacks $term] hold setup read
        puts [format "%-60s %7.1f %7.1f %7.1f %+8.1f %7.1f %7.1f %7.1f  %s" $pin $early $late $mid \
            [expr {$reference - $mid}] $hold $setup $read $step]
    }
    foreach term [sram_clock_terms] {
        puts ""
        puts [format "%s" [pin_name $term]]
        puts [format "  %-5s %-34s %-22s %5s %5s %5s %5s %7s %7s %7s" level net driver pins flops gates bufs fF slew late]
        set level 0
        foreach net [lrange [clock_path $term] 0 $::levels] {
            set driver [$net getFirstOutput]
            set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
            set driver_cell [expr {$driver eq "NULL" ? "" : [regsub {_ASAP7_75t_.*} [master_of [$driver getInst]] {}]}]
            set slew nan
            set late nan
            if {$driver ne "NULL"} {
                set slew [slow_slew [pin_name $driver]]
                set late [lindex [slow_arrival [pin_name $driver]] 1]
            }
            lassign [net_loads $net] counts named
            set pins [tcl::mathop::+ {*}[dict values $counts]]
            puts [format "  %-5d %-34s %-22s %5d %5d %5d %5d %7.1f %7.1f %7.1f" $level [$net getName] \
                "$driver_name $driver_cell" $pins [dict get $counts flops] [dict get $counts gates] \
                [dict get $counts buffers] [net_femtofarads $net] $slew $late]
            foreach entry $named {
                lassign $entry how gate
                set origin [expr {$::step_log eq "" ? "" : "no step in the log"}]
                if {[dict exists $::moved_by $gate]} {
                    set origin [join [dict get $::moved_by $gate] ", "]
                }
                puts [format "          %-62s %-9s %s" [string map {\\ {}} $gate] $how $origin]
            }
            incr level
        }
    }
    foreach net_name $::extra_nets {
        report_net_loads $net_name
    }
    if {[llength $::extra_gates]} {
        report_gate_groups $reference
    }
}

report_taps "as written"

# ------------------------------------------------------------------------------
# In-memory changes
# ------------------------------------------------------------------------------
# TRACE_WHATIF holds changes separated by semicolons, made in memory in their
# order. The database on disk is never written.
#   gates_off NET       every clock-gate pin on NET, directly or through its
#                       gate-tap delay buffer, moves to a copy of NET's driver
#                       fed from the same net, so the gates keep their stage
#   sram_up PIN STEPS   the leaf buffer of an SRAM clock pin is fed STEPS half
#                       levels higher, as the SRAM tap step feeds it
#   move_pin PIN NET    one instance pin moves to another net, to undo a step
#                       that the log names
set whatif_count 0

proc whatif_buffer {name master net location} {
    set inst [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $output
}

# Instance names are taken with or without the escapes of their brackets
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc gates_off {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "gates_off: no net $net_name"
    }
    set driver [[$net getFirstOutput] getInst]
    set moving {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_gate $inst]} {
            lappend moving $term
        } elseif {[is_buffer $inst] && [string match *_tap [$inst getName]] && \
                      [$::block findInst [string range [$inst getName] 0 end-4]] ne "NULL"} {
            lappend moving $term
        }
    }
    if {![llength $moving]} {
        puts "gates_off: no clock gate on $net_name"
        return
    }
    set copy [whatif_buffer "${net_name}_whatif[incr ::whatif_count]" [$driver getMaster] \
        [[$driver findITerm A] getNet] [$driver getLocation]]
    foreach term $moving {
        $term disconnect
        $term connect $copy
    }
    puts [format "gates_off: %d gate pins moved from %s to %s" [llength $moving] $net_name [$copy getName]]
}

proc sram_up {pin_name steps} {
    lassign [split $pin_name /] inst_name pin
    set inst [find_instance $inst_name]
    set leaf [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    for {set step 0} {$step < $steps} {incr step} {
        set input [$leaf findITerm A]
        set feed [$input getNet]
        set driver [[$feed getFirstOutput] getInst]
        $input disconnect
        if {[$driver getName] eq "[$leaf getName]_tap"} {
            set up [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $feed
            $input connect $up
        } else {
            set up [[$driver findITerm A] getNet]
            $input connect [whatif_buffer "[$leaf getName]_tap" \
                [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $up [$leaf getLocation]]
        }
    }
    puts [format "sram_up: %s fed from %s" [$leaf getName] [[[$leaf findITerm A] getNet] getName]]
}

proc move_pin {pin_name net_name} {
    set slash [string last / $pin_name]
    set inst [find_instance [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "move_pin: no net $net_name"
    }
    set term [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set from [[$term getNet] getName]
    $term disconnect
    $term connect $net
    puts "move_pin: $pin_name from $from to $net_name"
}

# Changed nets have no parasitics in a SPEF read before the change, so the
# changes are made on a placed database only.
if {[string trim $what_if] ne ""} {
    if {$spef ne ""} {
        error "TRACE_WHATIF needs a placed database on the estimate, not TRACE_SPEF"
    }
    foreach change [split $what_if ";"] {
        set change [string trim $change]
        if {$change eq ""} continue
        set op [lindex $change 0]
        if {$op ni {gates_off sram_up move_pin}} {
            error "unknown change '$change'"
        }
        $op {*}[lrange $change 1 end]
    }
    trace_parasitics
    report_taps "what-if: $what_if"
}


# ------------------------------------------------------------------------------
# Clock paths of hold-buffer chains
# ------------------------------------------------------------------------------
# With TRACE_HOLD_CHAINS, the chain listing of the hold-buffer report, each
# chain of the classes in TRACE_HOLD_CLASSES is followed to its register
# endpoints. The worst hold path at FF into each endpoint gives the launch
# register, and both clock paths are walked up to the net where they part.
# Chains are grouped by launch and capture registers (bit indices dropped),
# their clock gates and that net.
proc is_hold_buffer {inst} {
    regexp {^hold([0-9]+|_branch_[0-9]+)$} [$inst getName]
}

proc register_endpoints {term} {
    set inst [$term getInst]
    if {[is_flop $inst] || [is_gate $inst]} {
        return [list $term]
    }
    if {[[$inst getMaster] isBlock]} {
        return {}
    }
    set found {}
    foreach other [$inst getITerms] {
        if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
        foreach next [[$other getNet] getITerms] {
            if {[$next isInputSignal]} {
                lappend found {*}[register_endpoints $next]
            }
        }
    }
    return $found
}

proc register_group {name} {
    regsub -all {\[[0-9]+\]} [regsub {\$.*$} [string map {\\ {}} $name] {}] {[*]}
}

# Nearest clock gate above a clock pin, or the tree itself
proc gate_above {nets} {
    foreach net [lrange $nets 1 end] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_gate [$driver getInst]]} {
            return [string map {\\ {}} [[$driver getInst] getName]]
        }
    }
    return "tree"
}


# Nets of one clock path from the register up to the parting net, with the
# arrival at FF at each driver and the steps that moved a clock gate there
set hold_branches [dict create]

proc branch_rows {nets parting side} {
    set rows {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        set text [format "%-36s" [$net getName]]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set origin ""
            if {[is_gate $inst] && [dict exists $::moved_by [$inst getName]]} {
                set origin "  CLK moved by [join [dict get $::moved_by [$inst getName]] {, }]"
            }
            lassign [net_loads $net] counts named
            append text [format " %-48s %-8s %4d pins %6.1f fF %6.1f ps%s" \
                [string map {\\ {}} [$inst getName]] [regsub {_ASAP7_75t_.*} [master_of $inst] {}] \
                [tcl::mathop::+ {*}[dict values $counts]] [net_femtofarads $net] \
                [fast_arrival [pin_name $driver] $side] $origin]
        }
        lappend rows $text
        if {$net eq $parting} break
    }
    return $rows
}

proc trace_hold_chains {listing classes} {
    set channel [open $listing]
    set groups [dict create]
    set endpoints_seen [dict create]
    while {[gets $channel line] >= 0} {
        lassign $line head class members
        if {$class ni $classes} continue
        set inst [$::block findInst $head]
        if {$inst eq "NULL"} {
            error "hold chain head $head is not in the database"
        }
        set endpoints {}
        set queue [list $inst]
        while {[llength $queue]} {
            set queue [lassign $queue buffer]
            foreach term [[[$buffer findITerm Y] getNet] getITerms] {
                if {![$term isInputSignal]} continue
                if {[is_hold_buffer [$term getInst]]} {
                    lappend queue [$term getInst]
                } else {
                    lappend endpoints {*}[register_endpoints $term]
                }
            }
        }
        if {![llength $endpoints]} {
            error "hold chain $head reaches no register"
        }
        set endpoint [lindex $endpoints 0]
        set endpoint_pin [pin_name $endpoint]
        set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint_pin] -scenes func_fast \
                              -group_path_count 1] 0]
        if {$path eq ""} {
            error "no hold path into $endpoint_pin"
        }
        set launch_pin [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set launch_inst [find_instance [lindex [split $launch_pin /] 0]]
        set capture_inst [$endpoint getInst]
        set capture_clock [$capture_inst findITerm CLK]
        set launch_nets [clock_path [$launch_inst findITerm CLK]]
        set capture_nets [clock_path $capture_clock]
        set parting ""
        foreach net $launch_nets {
            if {$net in $capture_nets} {
                set parting $net
                break
            }
        }
        set parting_name [expr {$parting eq "" ? "none" : [$parting getName]}]
        set parting_arrival nan
        if {$parting ne "" && [$parting getFirstOutput] ne "NULL"} {
            set parting_arrival [fast_arrival [pin_name [$parting getFirstOutput]] early]
        }
        set key [list [register_group [$launch_inst getName]] [register_group [$capture_inst getName]] \
                     [gate_above $launch_nets] [gate_above $capture_nets] $parting_name]
        dict lappend groups $key [list $members $slack [fast_arrival [pin_name [$launch_inst findITerm CLK]] early] \
                                     [fast_arrival [pin_name $capture_clock] late] $parting_arrival]
        if {![dict exists $::hold_branches $key]} {
            dict set ::hold_branches $key [list [branch_rows $launch_nets $parting early] \
                                              [branch_rows $capture_nets $parting late]]
        }
    }
    close $channel

    puts ""
    puts "== Hold-buffer chains of [join $classes {, }] at FF"
    puts "Launch arrival is early and capture arrival late, at the registers' clock pins."
    set order {}
    dict for {key rows} $groups {
        set buffers [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 0}]]
        lappend order [list $buffers $key]
    }
    foreach entry [lsort -integer -decreasing -index 0 $order] {
        lassign $entry buffers key
        lassign $key launch capture launch_gate capture_gate parting
        set rows [dict get $groups $key]
        set count [llength $rows]
        set mean {}
        foreach index {1 2 3 4} {
            lappend mean [expr {[tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row $index}]] / $count}]
        }
        lassign $mean slack launch_arrival capture_arrival parting_arrival
        puts ""
        puts [format "%4d buffers, %3d chains  %s -> %s" $buffers $count $launch $capture]
        puts [format "      launch gate  %-58s clock %6.1f ps" $launch_gate $launch_arrival]
        puts [format "      capture gate %-58s clock %6.1f ps" $capture_gate $capture_arrival]
        puts [format "      clocks part at %s (%.1f ps), hold slack now %.1f ps" $parting $parting_arrival $slack]
        lassign [dict get $::hold_branches $key] launch_rows capture_rows
        puts "      launch clock, first chain, early:"
        foreach row $launch_rows { puts "        $row" }
        puts "      capture clock, first chain, late:"
        foreach row $capture_rows { puts "        $row" }
    }
}

if {[info exists ::env(TRACE_HOLD_CHAINS)] && $::env(TRACE_HOLD_CHAINS) ne ""} {
    set hold_classes {{other u_scatter} {other u_window}}
    if {[info exists ::env(TRACE_HOLD_CLASSES)] && $::env(TRACE_HOLD_CLASSES) ne ""} {
        set hold_classes [split $::env(TRACE_HOLD_CLASSES) ";"]
    }
    trace_hold_chains $::env(TRACE_HOLD_CHAINS) $hold_classes
}
