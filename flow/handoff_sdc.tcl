# ==============================================================================
# handoff_sdc.tcl
# Stand-alone constraints of one mode and corner
# ==============================================================================

set views  $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set top    $::env(DESIGN_TOP)
set name   $::env(HANDOFF_NAME)
set period $::env(CLK_PERIOD_PS)

read_db $::env(HANDOFF_DB)
source [file dirname [info script]]/corner.tcl

# The parasitics are those that the corner's session of handoff.tcl wrote.
read_spef $views/${top}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------
proc worst_slack {side args} {
    set worst inf
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc report_slack {title} {
    puts $title
    foreach {label from to} [list all {} {} inputs [all_inputs] {} outputs {} [all_outputs]] {
        set filter {}
        if {[llength $from]} { lappend filter -from $from }
        if {[llength $to]}   { lappend filter -to $to }
        puts [format "  %-8s setup %9.3f ps   hold %9.3f ps" $label \
            [worst_slack max {*}$filter] [worst_slack min {*}$filter]]
    }
}

report_slack "Worst slack, $mode constraints at the $corner corner, against the reference registers"

# ------------------------------------------------------------------------------
# Constraints as written by the timer
# ------------------------------------------------------------------------------
set work $::env(HANDOFF_WORK)
file mkdir $work
set written $work/${top}_${mode}_${corner}_written.sdc
write_sdc -digits 3 $written

# ------------------------------------------------------------------------------
# Port delays as plain numbers
# ------------------------------------------------------------------------------
# The mode constraints give every port delay against a reference register,
# the one nearest the mean clock arrival of its clock, and write_sdc keeps
# that pin. The integrator times against the clock port, so each delay gets
# the register's clock arrival at this corner: the late one where the port
# launches a setup path or captures a hold path, the early one otherwise.
# Output paths lose the reconvergence credit between the launching register
# and the reference register, which only the reference form can give.
set arrivals [dict create]
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)?( -add_delay)? -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}

set lines {}
set resolved 0
set source [open $written]
foreach line [split [read -nonewline $source] \n] {
    if {[string first -reference_pin $line] < 0} {
        lappend lines $line
        continue
    }
    if {![regexp $delay_pattern $line -> command delay clock side add pin ports]} {
        error "no rule to resolve the reference pin of: $line"
    }
    if {![dict exists $arrivals $pin]} {
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late  [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "the reference pin $pin has no clock arrival"
        }
        dict set arrivals $pin [list $early $late]
        puts [format "Reference of %-8s %s: early %.3f ps, late %.3f ps" $clock $pin $early $late]
    }
    lassign [dict get $arrivals $pin] early late
    set sides [expr {$side eq "" ? {-min -max} : [string trim $side]}]
    foreach side $sides {
        switch -- "$command $side" {
            "set_input_delay -max"  { set value [expr {$delay + $late}] }
            "set_input_delay -min"  { set value [expr {$delay + $early}] }
            "set_output_delay -max" { set value [expr {$delay - $early}] }
            "set_output_delay -min" { set value [expr {$delay - $late}] }
        }
        lappend lines [format "%s %.3f -clock \[get_clocks {%s}\] %s%s %s" $command $value $clock $side $add $ports]
        incr resolved
    }
}
close $source

# Database by its path in the repository
# The header gives build/ and the database's path below the build root, so
# that its text stays the same whether the root is the checkout's build
# link, a plain folder or an absolute path. The path is compared as given
# first, then with the links of both resolved; the database's own name is
# never resolved. A database outside the build root has no such name and
# stops the session.
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set database_name ""
foreach {root database} [list [file split $build_root] [file split $::env(HANDOFF_DB)] \
                             [file split [file dirname [file normalize [file join $build_root root]]]] \
                             [file split [file normalize $::env(HANDOFF_DB)]]] {
    set depth [llength $root]
    if {[llength $database] > $depth && [lrange $database 0 $depth-1] eq $root} {
        set database_name [file join build {*}[lrange $database $depth end]]
        break
    }
}
if {$database_name eq ""} {
    error "$::env(HANDOFF_DB) lies outside the build root $build_root, so the header cannot name it"
}

set handoff $views/${name}_${mode}_$corner.sdc
set sink [open $handoff w]
puts $sink "# $top, $mode mode, $corner corner, clk period $period ps in the functional mode:"
puts $sink "# stand-alone constraints generated by flow/handoff_sdc.tcl"
puts $sink "# from $database_name and $::env(HANDOFF_MODE_SDC). Port delays are in ps from the clock"
puts $sink "# edge at the clock port, with this corner's clock tree latency of the reference register included."
puts $sink [join $lines \n]
close $sink
puts "Port delays resolved: $resolved"

# ------------------------------------------------------------------------------
# Contents of the written file
# ------------------------------------------------------------------------------
# Every kind of constraint of the mode must have come through write_sdc.
set source [open $handoff]
set text [read $source]
close $source

set expected [list \
    {create_clock -name clk }                                     "clock clk" \
    {create_clock -name ctl_clk }                                 "clock ctl_clk" \
    {set_propagated_clock \[get_clocks \{clk\}\]}                 "propagated clk" \
    {set_propagated_clock \[get_clocks \{ctl_clk\}\]}             "propagated ctl_clk" \
    {set_clock_uncertainty -setup \S+ clk\n}                      "setup uncertainty of clk" \
    {set_clock_uncertainty -hold \S+ clk\n}                       "hold uncertainty of clk" \
    {set_clock_uncertainty -setup \S+ ctl_clk\n}                  "setup uncertainty of ctl_clk" \
    {set_clock_uncertainty -hold \S+ ctl_clk\n}                   "hold uncertainty of ctl_clk" \
    {from \[get_clocks \{clk\}\] -rise_to \[get_clocks \{ctl_clk\}\]\s+-setup} "setup uncertainty from clk to ctl_clk" \
    {from \[get_clocks \{clk\}\] -rise_to \[get_clocks \{ctl_clk\}\]\s+-hold}  "hold uncertainty from clk to ctl_clk" \
    {from \[get_clocks \{ctl_clk\}\] -rise_to \[get_clocks \{clk\}\]\s+-setup} "setup uncertainty from ctl_clk to clk" \
    {from \[get_clocks \{ctl_clk\}\] -rise_to \[get_clocks \{clk\}\]\s+-hold}  "hold uncertainty from ctl_clk to clk" \
    {set_case_analysis [01] \[get_ports \{scan_en\}\]}            "case analysis of scan_en" \
    {set_timing_derate -early }                                   "early derate" \
    {set_timing_derate -late }                                    "late derate" \
    {set_driving_cell }                                           "driving cells" \
    {set_load }                                                   "loads"]
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    foreach side {early late} {
        lappend expected "set_timing_derate -cell_delay -$side \\S+ \\\[get_lib_cells \\{$memory/$memory\\}\\\]" \
            "$side derate of $memory" \
            "set_timing_derate -cell_check -$side \\S+ \\\[get_lib_cells \\{$memory/$memory\\}\\\]" \
            "$side check derate of $memory"
    }
}

set missing {}
foreach {pattern label} $expected {
    if {![regexp $pattern $text]} {
        lappend missing $label
    }
}
if {[string first -reference_pin $text] >= 0} {
    lappend missing "plain port delays"
}

# Each input other than the clocks and each output needs a min and a max delay.
set covered [dict create]
set port_pattern {^(set_input_delay|set_output_delay) \S+ -clock \[get_clocks \{\S+\}\]( -min| -max)?( -add_delay)? \[get_ports \{([^\}]+)\}\]$}
foreach line [split $text \n] {
    if {[regexp $port_pattern $line -> command side - name]} {
        foreach side [expr {$side eq "" ? {-min -max} : [string trim $side]}] {
            dict set covered "$command $name" $side 1
        }
    }
}
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk ctl_clk}} continue
    incr ports
    set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    foreach side {-min -max} {
        if {![dict exists $covered "$command $name" $side]} {
            lappend missing "$command $side on $name"
        }
    }
}

if {[llength $missing]} {
    error "$handoff lacks: [join $missing {, }]"
}
puts "Wrote $handoff: $ports ports with min and max delays"
