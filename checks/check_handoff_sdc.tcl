# ==============================================================================
# check_handoff_sdc.tcl
# Read-back of one stand-alone hand-off SDC
# ==============================================================================

set views   $::env(CHECK_VIEWS)
set corner  $::env(CHECK_CORNER)
set sdc     $::env(CHECK_SDC)
set scratch $::env(CHECK_DIR)
set top     $::env(DESIGN_TOP)

set failures {}
proc fail {message} {
    lappend ::failures $message
}

foreach file [list $views/$top.v $views/${top}_$corner.spef $sdc] {
    if {![file readable $file]} {
        puts "CHECK FAILED: no $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# No LEF is read, so the design is linked from Liberty alone and only timed.
source $::env(FLOW_DIR)/corner.tcl
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A command that matches no object only warns and goes on, so the output of
# the read is logged and any warning or error in it fails the check.
file mkdir $scratch
set name [file rootname [file tail $sdc]]
set read_log $scratch/${name}_read.log
log_begin $read_log
set status [catch {read_sdc $sdc} message]
log_end
if {$status} {
    fail "read_sdc stopped: $message"
}
set source [open $read_log]
foreach line [split [read $source] \n] {
    if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
        fail "read_sdc: $line"
    }
}
close $source

# Each object that the file names must also exist, whatever the read printed.
set source [open $sdc]
set text [read $source]
close $source
set names 0
foreach {- command patterns} [regexp -all -inline \
        {\[(get_ports|get_pins|get_clocks|get_cells|get_nets|get_lib_cells) \{([^\}]*)\}\]} $text] {
    foreach pattern $patterns {
        incr names
        if {![llength [$command -quiet $pattern]]} {
            fail "$command $pattern matches nothing"
        }
    }
}

# ------------------------------------------------------------------------------
# Port delays
# ------------------------------------------------------------------------------
# The constraints are written back as the timer holds them, one port to a
# line, and every input other than a clock source and every output must have
# a min and a max delay.
set held $scratch/${name}_held.sdc
write_sdc -digits 3 $held
set source [open $held]
set covered [dict create]
foreach line [split [read $source] \n] {
    if {![regexp {^(set_input_delay|set_output_delay) .* \[get_ports (\{[^\}]*\}|\S+)\]$} $line -> command ports]} {
        continue
    }
    set sides {-min -max}
    if {[regexp { (-min|-max) } $line -> side]} {
        set sides $side
    }
    foreach port [string trim $ports "{}"] {
        foreach side $sides {
            dict set covered "$command $port" $side 1
        }
    }
}
close $source

set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}

set constrained 0
set missing 0
foreach {command ports} [list set_input_delay [all_inputs] set_output_delay [all_outputs]] {
    foreach port $ports {
        set port [get_full_name $port]
        if {$port in $clock_ports} continue
        set absent [lmap side {-min -max} {
            if {[dict exists $covered "$command $port" $side]} continue
            set side
        }]
        if {[llength $absent]} {
            incr missing
            fail "$port has no $command [join $absent { or }]"
        } else {
            incr constrained
        }
    }
}

# ------------------------------------------------------------------------------
# Gaps in the constraints
# ------------------------------------------------------------------------------
# Every check of check_setup runs, unconstrained endpoints among them. Any
# line that it prints is a gap.
with_output_to_variable setup_report {check_setup -verbose}
foreach line [split [string trim $setup_report] \n] {
    fail "check_setup: $line"
}

# ------------------------------------------------------------------------------
# Slack at this corner
# ------------------------------------------------------------------------------
proc worst_slack {side args} {
    set worst inf
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts "Constraints: $sdc"
puts "Views: $views/$top.v, $views/${top}_$corner.spef, Liberty of the $corner corner"
foreach clock [all_clocks] {
    puts [format "Clock %-8s period %9.3f ps at %s" [get_name $clock] [get_property $clock period] \
        [join [lmap pin [get_property $clock sources] { get_full_name $pin }] { }]]
}
puts "Objects named: $names"
puts "Ports with min and max delays: $constrained, without: $missing"
puts [format "Worst slack, all paths:     setup %9.3f ps, hold %9.3f ps" \
    [worst_slack max] [worst_slack min]]
puts [format "Worst slack, from inputs:   setup %9.3f ps, hold %9.3f ps" \
    [worst_slack max -from [all_inputs]] [worst_slack min -from [all_inputs]]]
puts [format "Worst slack, to outputs:    setup %9.3f ps, hold %9.3f ps" \
    [worst_slack max -to [all_outputs]] [worst_slack min -to [all_outputs]]]

if {[llength $failures]} {
    puts "CHECK FAILED: [llength $failures] faults in $sdc"
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    if {[llength $failures] > 20} {
        puts "  and [expr {[llength $failures] - 20}] more"
    }
    exit 1
}
puts "CHECK PASSED: $sdc stands alone on the hand-off views at the $corner corner"
