# ==============================================================================
# eco_paths.tcl
# Slack of the paths that a metal-only ECO made
# ==============================================================================

# The ECO's own session set-up reads the database and the scenes, and the
# sign-off's parasitics of the same layout then time them.
set ::env(ECO_STEP) paths
set ::env(ECO_START_DB) $::env(PATHS_DB)
set ::env(ECO_OUT) $::env(PATHS_DIR)
source [file dirname [info script]]/eco_metal.tcl
signoff_scenes $::env(PATHS_TIMING)

# ------------------------------------------------------------------------------
# Ends
# ------------------------------------------------------------------------------
# The data pins of registers and macros that a touched net reaches through
# logic, and the data pins of every register whose clock pin moved, with the
# ends that such a register launches into. Tie, clock and scan-enable nets
# are not followed: the spares' ties end at open outputs, clock pins are
# taken from the edit log, and scan_en is held by case analysis in both
# modes.
proc is_end {term} {
    set master [[$term getInst] getMaster]
    expr {[$master isBlock] || ([$master isSequential] && [[$term getMTerm] getName] ni {CLK SE})}
}

proc ends_from {nets} {
    set ends [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[$net getSigType] ne "SIGNAL" || [regexp {^(spare_c[0-9]+_(high|low)|clknet_)} [$net getName]]} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[is_end $term]} {
                dict set ends [$inst getName]/[[$term getMTerm] getName] 1
            } elseif {![$master isSequential] && ![regexp {^ICG} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    dict keys $ends
}

set block [ord::get_db_block]
set start_nets {}
set file [open $::env(PATHS_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
    lappend start_nets [$block findNet $name]
}
close $file

set moved {}
set file [open $::env(PATHS_EDITS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^connect (\S+)/CLK to } $line -> name]} {
        lappend moved $name
    }
}
close $file
foreach name $moved {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { lappend start_nets [$term getNet] }
    }
}

set ends [ends_from $start_nets]
foreach name $moved {
    foreach pin {D SI} {
        lappend ends $name/$pin
    }
}
set ends [lsort -unique $ends]
if {![llength $ends]} {
    error "ECO paths: no end found from [llength $start_nets] nets"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
proc slack_at {pin side scene} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -to [get_pins $pin]]
    if {![llength $paths]} {
        return "untimed"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

set columns {}
foreach mode {func shift} {
    foreach {side corner} {max slow max fast min slow min fast} {
        lappend columns [list $mode $side $corner]
    }
}

set out [open $::env(PATHS_DIR)/eco_paths.txt w]
puts $out [format "%-64s %s" "# end" [join [lmap column $columns {
    lassign $column mode side corner
    format %-9s $mode/[expr {$side eq "max" ? "setup" : "hold"}]/[expr {$corner eq "slow" ? "SS" : "FF"}]
}] " "]]
set worst [dict create]
foreach pin $ends {
    set row {}
    foreach column $columns {
        lassign $column mode side corner
        set slack [slack_at $pin $side ${mode}_$corner]
        lappend row [format %-9s $slack]
        if {$slack ne "untimed" && (![dict exists $worst $column] || $slack < [dict get $worst $column])} {
            dict set worst $column $slack
        }
    }
    puts $out [format "%-64s %s" $pin [join $row " "]]
}
close $out

puts "ECO paths: [llength $ends] ends from [llength $start_nets] nets and [llength $moved] moved clock pins"
foreach column $columns {
    lassign $column mode side corner
    set value [expr {[dict exists $worst $column] ? [dict get $worst $column] : "untimed"}]
    puts [format "Worst %-5s %-5s at %s: %s ps" $mode [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {$corner eq "slow" ? "SS" : "FF"}] $value]
}
