# ==============================================================================
# parent_hold.tcl
# Hold at FF by path class, macro alone or in a parent
# ==============================================================================

proc fail {message} {
    puts "CHECK FAILED: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

set started [clock milliseconds]
proc elapsed {step} {
    puts [format "%-44s %7.1f s" "time after $step" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Settings and inputs
# ------------------------------------------------------------------------------
# PARENT_RUN is alone for the macro on its own and parent for the copies in a
# generated parent, which needs the results of the run alone. PARENT_HOOK
# holds the timer's settings beyond OpenROAD's, and PARENT_PARASITICS the port
# nets of the copies as nets of the parent. INST_PREFIX is the engine's
# instance in the macro's top, empty where the top is the engine itself.
set run     [setting PARENT_RUN]
set top     [setting MACRO_TOP]
set engine  [expr {[info exists ::env(INST_PREFIX)] ? $::env(INST_PREFIX) : ""}]
set netlist [setting MACRO_NETLIST]
set spef    [setting MACRO_SPEF]
set sdc     [setting FUNC_SDC]
set out_dir [setting PARENT_OUT]
set threads [setting PARENT_THREADS 4]
set hook    [setting PARENT_HOOK]
if {$run ni {alone parent}} {
    fail "PARENT_RUN is $run, not alone or parent"
}

set inputs [list $netlist {*}$spef $sdc $hook]
if {$run eq "parent"} {
    set parent_netlist [setting PARENT_NETLIST]
    set parent_parasitics [setting PARENT_PARASITICS]
    set alone_dir [setting PARENT_ALONE]
    lappend inputs $parent_netlist $parent_parasitics $alone_dir/hold_alone.tsv $alone_dir/annotation.tsv
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
if {![info exists ::env(CLK_PERIOD_PS)]} {
    fail "CLK_PERIOD_PS is not set, so the functional constraints have no clk period"
}
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Liberty at FF
# ------------------------------------------------------------------------------
set corner fast
set ::env(PNR_THREADS) $threads
if {[catch {source [file dirname [info script]]/corner.tcl} message]} {
    fail $message
}

# ------------------------------------------------------------------------------
# Timer settings
# ------------------------------------------------------------------------------
# The hook must leave every copy timed alike. The timer's model of gate
# inputs that switch together picks its gates by the copy's instance name,
# so it is switched off there, for the macro alone and the parent alike.
if {[catch {source $hook} message]} {
    fail "$hook: $message"
}

# ------------------------------------------------------------------------------
# Constraints as written
# ------------------------------------------------------------------------------
# The functional constraints are run in a safe interpreter that only records
# the timing commands, so that the parent takes their clocks, uncertainties,
# derates, case values and driver exactly as written. An object query comes
# back as the text of the same query.
proc record_constraints {file} {
    set reader [interp create -safe]
    $reader eval [list set ::env(CLK_PERIOD_PS) $::env(CLK_PERIOD_PS)]
    $reader eval {
        set ::clock_tree_built 1
        set ::calls {}
        foreach query {get_ports get_pins get_cells get_clocks get_lib_cells all_clocks all_inputs all_outputs} {
            proc $query {args} "return \"\\\[$query \[list {*}\$args\]\\\]\""
        }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc unknown {args} { lappend ::calls $args; return "" }
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {$reader eval $text} message]} {
        fail "$file: $message"
    }
    set calls [$reader eval {set ::calls}]
    interp delete $reader
    return $calls
}

set calls [record_constraints $sdc]
proc recorded {command} {
    set found {}
    foreach call $::calls {
        if {[lindex $call 0] eq $command} { lappend found $call }
    }
    if {![llength $found]} { fail "the functional constraints hold no $command" }
    return $found
}

set driver ""
foreach call [recorded set_driving_cell] {
    set driver [lindex $call [expr {[lsearch -exact $call -lib_cell] + 1}]]
    set driver_pin [lindex $call [expr {[lsearch -exact $call -pin] + 1}]]
}
set cell_derate {}
foreach call [recorded set_timing_derate] {
    if {[llength $call] == 4 && [lindex $call 1] eq "-cell_delay"} {
        dict set cell_derate [string range [lindex $call 2] 1 end] [lindex $call 3]
    }
}
if {$driver eq "" || ![dict exists $cell_derate early] || ![dict exists $cell_derate late]} {
    fail "the functional constraints give no input driver or no design-wide cell derate"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# A file that the timer cannot read ends the check like a missing one.
proc read_or_fail {args} {
    if {[catch {uplevel 1 $args} message]} {
        fail "[lindex $args 0] [lindex $args end]: $message"
    }
}

# MACRO_SPEF names one file for every copy, or one file for each copy in
# the order of their names.
read_or_fail read_verilog $netlist
if {$run eq "alone"} {
    if {[llength $spef] != 1} {
        fail "MACRO_SPEF names [llength $spef] files, where the macro alone takes one"
    }
    read_or_fail link_design $top
    read_or_fail read_spef $spef
    set copies {}
} else {
    read_or_fail read_verilog $parent_netlist
    set channel [open $parent_netlist]
    set parent_top ""
    regexp -line {^\s*module\s+(\w+)} [read $channel] -> parent_top
    close $channel
    read_or_fail link_design -hier $parent_top
    set copies [lsort -dictionary [lmap copy [get_cells -filter "ref_name == $top" *] { get_full_name $copy }]]
    if {![llength $copies]} {
        fail "$parent_netlist holds no copy of $top"
    }
    if {[llength $spef] == 1} {
        set spef [lrepeat [llength $copies] $spef]
    }
    if {[llength $spef] != [llength $copies]} {
        fail "MACRO_SPEF names [llength $spef] files for [llength $copies] copies"
    }
    foreach copy $copies file $spef {
        read_or_fail read_spef -path $copy $file
    }
}
elapsed "reading the design"

# ------------------------------------------------------------------------------
# Parent registers and clock drivers
# ------------------------------------------------------------------------------
# Every signal pin of a copy must meet exactly one parent flop on its net, a
# launching flop on an input and a capturing flop on an output, and each
# clock pin must be driven by the constraints' input driver.
set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
    dict set register_cells [get_full_name $cell] 1
}
set clock_ports [lmap call [recorded create_clock] { lindex [regexp -inline {get_ports \{?(\w+)} $call] 1 }]

proc leaf_pins {hierarchical_pin} {
    set found {}
    foreach net [get_nets -of_objects $hierarchical_pin] {
        foreach pin [get_pins -of_objects $net] {
            if {![get_property $pin is_hierarchical]} { lappend found $pin }
        }
    }
    return $found
}

proc owner {name} {
    set slash [string last / $name]
    if {$slash < 0} { return $name }
    return [string range $name 0 [expr {$slash - 1}]]
}

set scopes {}
set port_drivers {}
set port_nets {}
set clock_pins {}
foreach copy $copies {
    set launch {}
    set capture {}
    set parent_clocks {}
    foreach pin [get_pins $copy/*] {
        set port [string range [get_full_name $pin] [string length $copy/] end]
        set direction [get_property $pin direction]
        foreach net [get_nets -of_objects $pin] { dict set port_nets [string map {\\ {}} [get_full_name $net]] $copy }
        set drivers {}
        set flops {}
        foreach leaf [leaf_pins $pin] {
            set cell [get_cells -of_objects $leaf]
            if {[get_property $leaf direction] eq "output"} {
                lappend drivers $cell
                dict set port_drivers [get_full_name $leaf] $copy
                if {$port in $clock_ports} { dict set clock_pins $copy $port $leaf }
            }
            if {![dict exists $register_cells [get_full_name $cell]]} continue
            if {$direction eq "input" && [get_property $leaf direction] eq "output"} { lappend flops $cell }
            if {$direction eq "output" && [get_property $leaf direction] eq "input"} { lappend flops $leaf }
        }
        if {$port in $clock_ports} {
            if {[llength $drivers] != 1 || [get_property [lindex $drivers 0] ref_name] ne $driver} {
                fail "clock pin $port of $copy is not driven by one $driver"
            }
            continue
        }
        if {[llength $flops] != 1} {
            fail "port $port of $copy has [llength $flops] parent registers, not one"
        }
        set flop [lindex $flops 0]
        if {$direction eq "input"} {
            lappend launch $flop
            lappend parent_clocks [get_pins -of_objects $flop -filter "is_register_clock == 1"]
        } else {
            lappend capture $flop
            lappend parent_clocks [get_pins -of_objects [get_cells -of_objects $flop] -filter "is_register_clock == 1"]
        }
    }
    dict set scopes $copy [dict create prefix $copy/ launch $launch capture $capture capture_clock {} \
                               parent_clocks $parent_clocks]
}
if {$run eq "parent"} {
    puts "Parent registers: one on every signal pin of [join $copies {, }], and $driver on every clock pin"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The macro alone is timed with its functional constraints as the sign-off
# reads them. The parent gets the same clocks on its own clock ports, the same
# uncertainties and derates, and the case value of an input port on the
# output of the parent flop that drives it.
if {$run eq "alone"} {
    set ::clock_tree_built 1
    read_or_fail read_sdc $sdc
} else {
    set parent_sdc $out_dir/parent.sdc
    set channel [open $parent_sdc w]
    puts $channel "# Generated by flow/parent_hold.tcl from [file tail $sdc]"
    foreach command {create_clock set_clock_uncertainty set_timing_derate} {
        foreach call [recorded $command] { puts $channel [join $call] }
    }
    puts $channel "set_propagated_clock \[all_clocks\]"
    foreach call [recorded set_case_analysis] {
        lassign $call command value ports
        if {![regexp {^\[get_ports (.*)\]$} $ports -> patterns]} {
            fail "case value on $ports, which is no port of the macro"
        }
        foreach copy $copies {
            foreach pattern $patterns {
                foreach pin [get_pins $copy/$pattern] {
                    foreach leaf [leaf_pins $pin] {
                        if {[get_property $leaf direction] eq "output"} {
                            puts $channel "set_case_analysis $value \[get_pins {[get_full_name $leaf]}\]"
                        }
                    }
                }
            }
        }
    }
    close $channel
    read_or_fail read_sdc $parent_sdc
}

set_operating_conditions -analysis_type on_chip_variation
set ::sta_crpr_enabled 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Alone, the ports stand for the parent registers, and each takes the clock
# of its port delay, which the constraints give against a register pin.
if {$run eq "alone"} {
    write_sdc -no_timestamp -digits 4 $out_dir/alone_effective.sdc
    set port_clock {}
    set channel [open $out_dir/alone_effective.sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{(.*)\}\]$} $line -> kind clock port]} {
            dict set port_clock $port [list $kind $clock]
        }
    }
    close $channel
    set channel [open $out_dir/ports.tsv w]
    puts $channel "port\tdirection\tclock"
    set launch {}
    set capture {}
    set capture_clock {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $port_clock $name]} {
            fail "port $name has no port delay in the functional constraints"
        }
        lassign [dict get $port_clock $name] kind clock
        puts $channel "$name\t[get_property $port direction]\t$clock"
        if {$kind eq "input"} {
            lappend launch $port
        } else {
            lappend capture $port
            dict set capture_clock $name $clock
        }
    }
    close $channel
    dict set scopes alone [dict create prefix "" launch $launch capture $capture capture_clock $capture_clock \
                               parent_clocks {}]
}
elapsed "constraints"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each copy must carry exactly the unannotated drivers of the macro alone,
# counted inside the copy. The nets of a copy's pins run on into the parent.
# Read for the copy alone, such a net has no resistor to its driver in the
# parent and is lumped, so the parent's file gives it again whole. No driver
# may then be partly annotated, and no parent driver of a port net be listed.
if {$run eq "parent"} {
    read_or_fail read_spef $parent_parasitics
    set channel [open $parent_parasitics]
    set given {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} { dict set given [string map {\\ {}} $name] 1 }
    }
    close $channel
    set absent [lmap net [dict keys $port_nets] {
        if {[dict exists $given $net]} continue
        set net
    }]
    if {[llength $absent]} {
        fail "$parent_parasitics misses [llength $absent] of the port nets, first [lrange $absent 0 4]"
    }
}

set annotation $out_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set section ""
set counts {}
set port_nets_open {}
set bare_drivers {}
dict for {name copy} $port_drivers {
    dict set bare_drivers [string map {\\ {}} $name] $copy
}
foreach line [split [read $channel] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "unannotated" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set where alone
    foreach copy $copies {
        if {[string match $copy/* $name]} { set where $copy }
    }
    dict incr counts "$where $section"
    if {[dict exists $bare_drivers [string map {\\ {}} $name]]} {
        lappend port_nets_open "$name ($section)"
    }
}
close $channel
if {$section eq ""} {
    fail "cannot read the parasitic annotation report $annotation"
}
proc count {key} { expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0} }

if {$run eq "alone"} {
    set channel [open $out_dir/annotation.tsv w]
    puts $channel "unannotated\t[count {alone unannotated}]\npartial\t[count {alone partial}]"
    close $channel
    puts "Parasitics: [count {alone unannotated}] unannotated drivers, [count {alone partial}] partly annotated"
} else {
    set channel [open $alone_dir/annotation.tsv]
    set expected [dict create {*}[split [string trim [read $channel]]]]
    close $channel
    foreach copy $copies {
        set found [count "$copy unannotated"]
        puts "Parasitics of $copy: $found unannotated drivers inside, [dict get $expected unannotated] alone"
        if {$found != [dict get $expected unannotated]} {
            fail "$copy has $found unannotated drivers, where the macro alone has [dict get $expected unannotated]"
        }
    }
    set partial [tcl::mathop::+ 0 {*}[lmap {key value} $counts {
        if {[lindex $key end] ne "partial"} continue
        set value
    }]]
    puts "Parasitics of the port nets: [llength $port_nets_open] of [dict size $port_drivers] parent drivers\
          not whole, $partial partly annotated drivers in all"
    if {[llength $port_nets_open] || $partial} {
        fail "port nets without their whole parasitics: $partial partly annotated,\
              [join [lrange $port_nets_open 0 4] {, }]"
    }
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------
# The integrator brings clk and ctl_clk to the pins of every copy within
# 20 ps of each other, and the constraints carry those 20 ps in the
# uncertainty between the clocks. The parent therefore aligns the two pins,
# by the mean of the early and late arrival. The earlier clock gets the
# measured skew as source latency, early and late by the cell derates, as a
# buffer in its tree would. Alone, the pins stay where the constraints'
# drivers put them.
set pin_limit 0.5
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc pin_skews {} {
    set skews {}
    dict for {copy pins} $::clock_pins {
        set mid {}
        foreach clock {clk ctl_clk} {
            set pin [dict get $pins $clock]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            dict set mid $clock [expr {($early + $late) / 2.0}]
            dict set skews $copy $clock [list $early $late [expr {($early + $late) / 2.0}]]
        }
        dict set skews $copy skew [expr {[dict get $mid clk] - [dict get $mid ctl_clk]}]
    }
    return $skews
}

if {$run eq "parent"} {
    set skews [pin_skews]
    set measured [mean [lmap copy $copies { dict get $skews $copy skew }]]
    set delayed_clock [expr {$measured < 0 ? "clk" : "ctl_clk"}]
    set latency [expr {abs($measured)}]
    set scale [expr {([dict get $cell_derate early] + [dict get $cell_derate late]) / 2.0}]
    set_clock_latency -source -early [expr {$latency * [dict get $cell_derate early] / $scale}] [get_clocks $delayed_clock]
    set_clock_latency -source -late [expr {$latency * [dict get $cell_derate late] / $scale}] [get_clocks $delayed_clock]

    set skews [pin_skews]
    puts ""
    puts [format "Clock pins: %.2f ps between the pins before, %.2f ps of source latency on %s" \
              $measured $latency $delayed_clock]
    puts [format "%-10s %9s %9s %9s %9s %9s %9s %9s" Copy "clk min" "clk max" "clk mid" \
              "ctl min" "ctl max" "ctl mid" "Skew ps"]
    set missed {}
    foreach copy $copies {
        set line [format %-10s $copy]
        foreach clock {clk ctl_clk} {
            append line [format " %9.2f %9.2f %9.2f" {*}[dict get $skews $copy $clock]]
        }
        set skew [dict get $skews $copy skew]
        puts "$line [format %+9.2f $skew]"
        if {abs($skew) > $pin_limit} { lappend missed "$copy [format %+.2f $skew] ps" }
    }
    set pin_skew [expr {round(100 * [mean [lmap copy $copies { dict get $skews $copy skew }]]) / 100.0 + 0.0}]
    if {[llength $missed]} {
        fail "clock pins more than $pin_limit ps apart after the alignment: [join $missed {, }]"
    }
}

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------
# A scope is the macro alone or one copy with its parent flops. A class is a
# rule for each end of its paths: any, a set of objects (cells, pins or
# ports), or a clock. Its search passes the same objects to the timer, so its
# worst path is the timer's own. A path may fall into several classes, and
# other takes the paths of none. The register files' write mask is tied high
# in their wrapper, so its pins have no path and no class.
set memory_pins {
    fakeram_256x64     {addr_in address wd_in "write data" ce_in enables we_in enables}
    fakeram_256x128    {addr_in address wd_in "write data" ce_in enables we_in enables}
    fakeregfile_128x64 {raddr_in address waddr_in address wdata_in "write data" wmask_in tied
                        ren_in enables wen_in enables}
}
set class_names {}
dict for {memory pins} $memory_pins {
    foreach kind [lsort -unique [dict values $pins]] {
        if {$kind ne "tied"} { lappend class_names "$memory $kind" }
    }
}
set memory_classes [llength $class_names]
lappend class_names "clk to ctl_clk" "ctl_clk to clk" "input ports" "output ports" \
    "macro read data into the hold register" "input window" "scan links" "multiplier arrays"

proc rule {kind objects} {
    set lookup {}
    foreach object $objects {
        dict set lookup [expr {$kind eq "clock" ? [get_name $object] : [get_full_name $object]}] 1
    }
    list $kind $objects $lookup
}

proc matching {cells prefix pattern} {
    set found {}
    foreach cell $cells {
        if {[string match $prefix$pattern [string map {\\ {}} [get_full_name $cell]]]} { lappend found $cell }
    }
    return $found
}

proc scope_classes {name} {
    set scope [dict get $::scopes $name]
    set prefix [dict get $scope prefix]
    set registers [lmap cell [all_registers -cells] {
        if {![dict exists $::inside $name [get_full_name $cell]]} continue
        set cell
    }]

    set by_kind {}
    dict for {memory pins} $::memory_pins {
        set macros [get_cells -quiet -filter "ref_name == $memory" $prefix*]
        foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
            if {[get_property $pin is_clock]} continue
            set port [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
            if {![dict exists $pins $port]} { error "no class for pin [get_full_name $pin]" }
            if {[dict get $pins $port] eq "tied"} continue
            dict lappend by_kind "$memory [dict get $pins $port]" $pin
        }
    }
    set ends {}
    foreach class [lrange $::class_names 0 [expr {$::memory_classes - 1}]] {
        dict set ends $class [list any {} objects [expr {[dict exists $by_kind $class] ? [dict get $by_kind $class] : {}}]]
    }

    foreach {from to} {clk ctl_clk ctl_clk clk} {
        set objects [lmap cell [dict get $::registers_of_clock $to] {
            if {![dict exists $::inside $name [get_full_name $cell]]} continue
            set cell
        }]
        dict for {port clock} [dict get $scope capture_clock] {
            if {$clock eq $to} { lappend objects [get_ports $port] }
        }
        dict set ends "$from to $to" [list clock [get_clocks $from] objects $objects]
    }

    dict set ends "input ports" [list objects [dict get $scope launch] any {}]
    dict set ends "output ports" [list any {} objects [dict get $scope capture]]

    set banks [get_cells -quiet -filter "ref_name == fakeram_256x64" $prefix*]
    set hold_pins [get_pins -quiet -of_objects [matching $registers $prefix {*.u_bank.hold_q*}] -filter "name == D"]
    dict set ends "macro read data into the hold register" [list objects $banks objects $hold_pins]
    set window_pins [get_pins -quiet -of_objects [matching $registers $prefix "${::engine}u_window.*"] -filter "name == D"]
    dict set ends "input window" [list any {} objects $window_pins]
    dict set ends "scan links" [list any {} objects [get_pins -quiet -of_objects $registers -filter "name == SI"]]
    dict set ends "multiplier arrays" [list any {} objects [matching $registers $prefix {*.u_multiplier_array.*}]]

    set classes {}
    dict for {class rules} $ends {
        lassign $rules from_kind from_objects to_kind to_objects
        if {($from_kind ne "any" && ![llength $from_objects]) || ($to_kind ne "any" && ![llength $to_objects])} {
            error "class $class matches no object"
        }
        dict set classes $class [list [rule $from_kind $from_objects] [rule $to_kind $to_objects]]
    }
    return $classes
}

set registers_of_clock {}
foreach clock [all_clocks] {
    dict set registers_of_clock [get_name $clock] [all_registers -clock $clock -cells]
}

# The cells of each scope, by full name
set inside {}
dict for {name entry} $scopes {
    foreach cell [get_cells [dict get $entry prefix]*] { dict set inside $name [get_full_name $cell] 1 }
    foreach cell [dict get $entry launch] { dict set inside $name [get_full_name $cell] 1 }
    foreach pin [dict get $entry capture] { dict set inside $name [owner [get_full_name $pin]] 1 }
}

set classes {}
dict for {name entry} $scopes {
    if {[catch {dict set classes $name [scope_classes $name]} message]} {
        fail "$name: $message"
    }
}
elapsed "path classes"

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# Path objects do not outlive the next search, so each is kept as
# {slack start end start_clock end_clock start_pin end_pin}.
proc records {paths} {
    set found {}
    foreach path $paths {
        set clocks {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path $property]
            lappend clocks [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        lappend found [list [get_property $path slack] [get_full_name $start] [get_full_name $end] {*}$clocks $start $end]
    }
    return [lsort -real -index 0 $found]
}

proc end_matches {rule name clock} {
    lassign $rule kind objects lookup
    switch $kind {
        any     { return 1 }
        clock   { return [dict exists $lookup $clock] }
        objects { return [expr {[dict exists $lookup $name] || [dict exists $lookup [owner $name]]}] }
    }
}

proc path_classes {classes record} {
    lassign $record slack start end start_clock end_clock
    set found {}
    dict for {name rules} $classes {
        lassign $rules from to
        if {[end_matches $from $start $start_clock] && [end_matches $to $end $end_clock]} { lappend found $name }
    }
    return $found
}

proc class_paths {classes name} {
    lassign [dict get $classes $name] from to
    set arguments {}
    if {[lindex $from 0] ne "any"} { lappend arguments -from [lindex $from 1] }
    if {[lindex $to 0] ne "any"} { lappend arguments -to [lindex $to 1] }
    set found [records [find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1 {*}$arguments]]
    foreach record $found {
        if {$name ni [path_classes $classes $record]} { error "class $name: its search gave a path outside it" }
    }
    return [lrange $found 0 2]
}

# Every endpoint's paths are read in slack order, four at a time. Where all
# of those belong to named classes, a path of other there can be no worse
# than the last one read, so the endpoint is read deeper until that bound
# passes the worst path of other found, or its paths run out.
set depth 4
set by_endpoint {}
foreach record [records [find_timing_paths -path_delay min -group_path_count 100000000 \
                             -endpoint_path_count $depth -unique_paths_to_endpoint]] {
    dict lappend by_endpoint [lindex $record 2] $record
}
elapsed "paths of every endpoint"

proc scope_of_end {end} {
    set cell [owner $end]
    dict for {name cells} $::inside {
        if {[dict exists $cells $cell]} { return $name }
    }
    if {$::run eq "alone"} { return alone }
    return ""
}

proc other_paths {classes ends} {
    set taken_whole [lmap {name rules} $classes {
        if {[lindex $rules 0 0] ne "any"} continue
        set name
    }]
    set others {}
    set open {}
    dict for {end found} $ends {
        set whole 0
        foreach name $taken_whole {
            if {[end_matches [lindex [dict get $classes $name] 1] $end [lindex $found 0 4]]} { set whole 1; break }
        }
        if {$whole} continue
        set other ""
        foreach record $found {
            if {![llength [path_classes $classes $record]]} { set other $record; break }
        }
        if {$other ne ""} {
            lappend others $other
        } elseif {[llength $found] == $::depth} {
            dict set open $end [list [lindex $found end 0] [lindex $found 0 6]]
        }
    }
    set others [lsort -real -index 0 $others]
    set depth $::depth
    while {[dict size $open]} {
        set worst [expr {[llength $others] ? [lindex $others 0 0] : inf}]
        set depth [expr {$depth * 4}]
        set still {}
        dict for {end bound} $open {
            lassign $bound slack pin
            if {$slack >= $worst} continue
            set found [records [find_timing_paths -path_delay min -to $pin -group_path_count $depth \
                                    -endpoint_path_count $depth -unique_paths_to_endpoint]]
            set other ""
            foreach record $found {
                if {![llength [path_classes $classes $record]]} { set other $record; break }
            }
            if {$other ne ""} {
                set others [lsort -real -index 0 [concat $others [list $other]]]
            } elseif {[llength $found] == $depth} {
                dict set still $end [list [lindex $found end 0] $pin]
            }
        }
        set open $still
    }
    return [lrange $others 0 2]
}

# Ends of each scope
set scope_ends {}
dict for {end found} $by_endpoint {
    set name [scope_of_end $end]
    if {$name eq ""} { fail "endpoint $end lies in no copy" }
    dict set scope_ends $name $end $found
}

set worst {}
dict for {name entry} $scopes {
    if {![dict exists $scope_ends $name]} { fail "$name has no hold path" }
    set ends [dict get $scope_ends $name]
    set scope_classes [dict get $classes $name]
    foreach class $class_names {
        if {[catch {class_paths $scope_classes $class} found]} { fail "$name: $found" }
        if {![llength $found]} { fail "class $class has no path in $name" }
        dict set worst $name $class $found
    }
    set found [other_paths $scope_classes $ends]
    if {![llength $found]} { fail "class other has no path in $name" }
    dict set worst $name other $found
    set every [lsort -real -index 0 [lmap {end found} $ends { lindex $found 0 }]]
    dict set worst $name "every endpoint" [lrange $every 0 2]

    set least inf
    foreach class [concat $class_names other] {
        set least [expr {min($least, [lindex [dict get $worst $name $class] 0 0])}]
    }
    if {abs($least - [lindex $every 0 0]) > 1e-3} {
        fail "$name: the classes give $least ps at worst, every endpoint [lindex $every 0 0] ps, so they miss paths"
    }
}
lappend class_names other "every endpoint"
elapsed "worst path of every class"

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
# The arrival of a register is the midpoint of its early and late clock
# arrival at the rising edge. The mean takes the flops of the clock, as the
# port budgets do, and leaves out clock gates and the SRAMs.
proc mid_arrival {pins} {
    set times {}
    foreach pin $pins {
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    return $times
}

proc register_clock_pins {clock prefix} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match $prefix* [get_full_name $pin]]} { lappend found $pin }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Balance of the parent registers
# ------------------------------------------------------------------------------
# The parent flops of a copy must see their clock at the mean register
# arrival inside it. A miss moves the input and the output classes by the
# same amount, in opposite directions.
set balance_limit 1.0
if {$run eq "parent"} {
    puts ""
    puts "Clock arrival of the parent flops against the mean of the flops inside the copy"
    puts [format "%-10s %-8s %7s %9s %7s %9s %9s %9s" Copy Clock Flops "Mean ps" Parent "Mean ps" "Offset ps" "Spread ps"]
    set missed {}
    set offsets [open $out_dir/offsets.tsv w]
    puts $offsets "copy\tclock\toffset"
    foreach copy $copies {
        foreach clock {clk ctl_clk} {
            set inner_pins [register_clock_pins $clock $copy/]
            set inner [mean [mid_arrival $inner_pins]]
            set pins [lmap pin [dict get $scopes $copy parent_clocks] {
                if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
                set pin
            }]
            set times [mid_arrival $pins]
            set offset [expr {[mean $times] - $inner}]
            puts [format "%-10s %-8s %7d %9.2f %7d %9.2f %+9.2f %9.2f" $copy $clock [llength $inner_pins] $inner \
                      [llength $pins] [mean $times] \
                      $offset [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            puts $offsets [format "%s\t%s\t%.4f" $copy $clock $offset]
            if {abs($offset) > $balance_limit} { lappend missed "$copy $clock [format %+.2f $offset] ps" }
        }
    }
    close $offsets
    if {[llength $missed]} {
        fail "parent flops more than $balance_limit ps from the mean register arrival: [join $missed {, }]"
    }
}

# ------------------------------------------------------------------------------
# Tables and paths
# ------------------------------------------------------------------------------
proc bare {name} { string map {\\ {}} $name }

proc report_path {file title record} {
    set channel [open $file a]
    puts $channel "==== $title"
    close $channel
    report_checks -path_delay min -from [lindex $record 5] -to [lindex $record 6] \
        -format full_clock_expanded -fields {slew cap} -digits 2 >> $file
}

if {$run eq "alone"} {
    set channel [open $out_dir/hold_alone.tsv w]
    puts $channel "class\tslack\tstart\tend"
    set paths $out_dir/paths_alone.rpt
    close [open $paths w]
    puts ""
    puts [format "%-40s %9s  %s" Class "Hold ps" "Worst path"]
    foreach class $class_names {
        set record [lindex [dict get $worst alone $class] 0]
        lassign $record slack start end
        puts $channel [join [list $class [format %.4f $slack] [bare $start] [bare $end]] \t]
        puts [format "%-40s %9.2f  %s -> %s" $class $slack [bare $start] [bare $end]]
        if {$class ne "every endpoint"} { report_path $paths "$class, macro alone" $record }
    }
    close $channel
} else {
    # Every copy has the netlist, parasitics and clock pins of every other, so
    # each class must read the same in all of them.
    set copy_limit 0.01
    set alone {}
    set channel [open $alone_dir/hold_alone.tsv]
    foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
        lassign [split $line \t] class slack
        dict set alone $class $slack
    }
    close $channel

    set channel [open $out_dir/hold_parent.tsv w]
    puts $channel "class\tcopy\tslack\tstart\tend"
    set header [format "%-40s %9s" Class Alone]
    foreach copy $copies { append header [format " %9s" $copy] }
    append header [format " %9s %11s" Parent Difference]
    set lines [list $header [string repeat - [string length $header]]]
    set tightest {}
    set uneven {}
    foreach class $class_names {
        if {![dict exists $alone $class]} { fail "the macro alone has no figure for class $class" }
        set line [format "%-40s %9.2f" $class [dict get $alone $class]]
        set least inf
        set most -inf
        foreach copy $copies {
            set record [lindex [dict get $worst $copy $class] 0]
            lassign $record slack start end
            puts $channel [join [list $class $copy [format %.4f $slack] [bare $start] [bare $end]] \t]
            append line [format " %9.2f" $slack]
            set most [expr {max($most, $slack)}]
            if {$slack < $least} {
                set least $slack
                set least_record $record
                set least_copy $copy
            }
        }
        if {$most - $least > $copy_limit} {
            lappend uneven [format "%s (%.2f to %.2f ps)" $class $least $most]
        }
        set difference [expr {round(100 * ($least - [dict get $alone $class])) / 100.0 + 0.0}]
        append line [format " %9.2f %+11.2f" $least $difference]
        lappend lines $line
        if {$class ne "every endpoint"} { lappend tightest [list $least $class $least_copy $least_record] }
    }
    close $channel

    set paths $out_dir/paths_parent.rpt
    close [open $paths w]
    foreach entry [lrange [lsort -real -index 0 $tightest] 0 2] {
        lassign $entry slack class copy record
        report_path $paths "$class, $copy in the parent" $record
    }

    set channel [open $out_dir/hold_table.txt w]
    set lines [linsert $lines 0 "Hold at FF in ps, worst path of each class" "Macro netlist  $netlist" \
                   "Parasitics     [join [lsort -unique $spef] {, }], $parent_parasitics" \
                   "Parent         $parent_netlist" \
                   [format "Clock pins     clk %+.2f ps from ctl_clk, after %.2f ps of source latency on %s" \
                        $pin_skew $latency $delayed_clock] ""]
    puts ""
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
    if {[llength $uneven]} {
        fail "copies differ by more than $copy_limit ps in [join $uneven {, }]"
    }
}
elapsed "reports"

# ------------------------------------------------------------------------------
# Insertion delay for the parent tree
# ------------------------------------------------------------------------------
# The parent drives each clock pin with the constraints' driver and no load
# beyond the pin's own net. The insertion from the pin is measured that way
# at several transitions on the driver's input, as the table that the
# parent's tree is balanced to. It changes the constraints, so it comes after
# every report of the class timing.
if {$run eq "alone"} {
    set channel [open $out_dir/insertion.tsv w]
    puts $channel [join {clock driver early late transition load_min load_max pin_mid mean_mid registers} \t]
    set_load 0 [get_ports $clock_ports]
    foreach clock $clock_ports {
        set port [get_ports $clock]
        with_output_to_variable text { report_net -digits 4 [get_nets -of_objects $port] }
        if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> load_min load_max]} {
            fail "cannot read the load of $clock"
        }
        if {$load_max eq ""} { set load_max $load_min }
        set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $port]] {
            if {[get_property $pin direction] ne "input"} continue
            set pin
        }]
        foreach transition {0 5 10 20 40} {
            set_driving_cell -lib_cell $driver -pin $driver_pin \
                -input_transition_rise $transition -input_transition_fall $transition $port
            set registers [register_clock_pins $clock ""]
            puts $channel [join [list $clock $driver [dict get $cell_derate early] [dict get $cell_derate late] \
                                     $transition $load_min $load_max [format %.4f [mean [mid_arrival $loads]]] \
                                     [format %.4f [mean [mid_arrival $registers]]] [llength $registers]] \t]
        }
    }
    close $channel
}

elapsed "insertion delay"

if {$run eq "alone"} {
    puts "CHECK PASSED: every class has a path in the macro alone"
} else {
    puts "CHECK PASSED: every class has a path in [join $copies {, }], and every port its parent register"
}
