# ==============================================================================
# check_port_skew.tcl
# Clock arrival at the port registers of each interface
# ==============================================================================

read_db $::env(CHECK_DB)

set corner $::env(CHECK_CORNER)
source $::env(FLOW_DIR)/corner.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Without a tree the clock pins hang on a few large nets. A built tree drives
# no more than a few dozen registers from one net.
set tree_fanout 64

proc clock_sinks {net} {
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"
            && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    return $sinks
}

set widest 0
foreach clock_port {clk ctl_clk} {
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set widest [expr {max($widest, [clock_sinks $net])}]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}
if {$widest > $tree_fanout} {
    puts "CHECK FAILED: no clock tree in $::env(CHECK_DB): one clock net drives $widest registers"
    exit 1
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# A routed database is extracted. A database that is only placed is
# estimated, with the clock wires on M5 as in the flow.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$routed} {
    set spef $::env(CHECK_DIR)/port_skew_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    source $::env(KIT_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# A port register is a flop whose data pin an input reaches through logic, or
# whose output reaches an output through logic. Clock gates, macros and other
# flops end the walk. The scan enable reaches every flop and is left out.
proc is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc passes {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![regexp {^ICG} [$master getName]]}
}

proc registers_after {net} {
    set found [dict create]
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[is_flop $inst]} {
                if {[[$term getMTerm] getName] in {D SI}} {
                    dict set found $inst 1
                }
            } elseif {[passes $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    dict keys $found
}

proc registers_before {net} {
    set found [dict create]
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[is_flop $inst]} {
                dict set found $inst 1
            } elseif {[passes $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    dict keys $found
}

proc interface_of {port} {
    switch -glob $port {
        act_*     { return activation }
        wgt_*     { return weight }
        res_*     { return result }
        axi_*     { return axi }
        rst_n     { return core_reset }
        ctl_rst_n { return control_reset }
        scan_in*  -
        scan_out* { return scan }
        default   { return "" }
    }
}

# ------------------------------------------------------------------------------
# Arrival at each register
# ------------------------------------------------------------------------------
# The arrival of a register is the midpoint of its early and late clock
# arrival at the rising edge, so the derates count once on each side.
proc arrival {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
    if {[llength $pin] != 1} {
        error "[$inst getName] has no single register clock pin"
    }
    set clock [get_property $pin clocks]
    if {[llength $clock] != 1} {
        error "[$inst getName] is reached by [llength $clock] clocks"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "[$inst getName] has no clock arrival"
    }
    list [get_name $clock] [expr {($early + $late) / 2.0}]
}

set members [dict create]
set port_count 0
foreach term [$block getBTerms] {
    set port [$term getName]
    set interface [interface_of $port]
    if {$interface eq "" || [$term getNet] eq "NULL"} continue
    incr port_count
    if {[$term getIoType] eq "INPUT"} {
        set registers [registers_after [$term getNet]]
    } else {
        set registers [registers_before [$term getNet]]
    }
    if {![llength $registers]} {
        puts "CHECK FAILED: port $port reaches no register"
        exit 1
    }
    foreach inst $registers {
        lassign [arrival $inst] clock time
        dict set members "$interface $clock" [$inst getName] $time
    }
}

# ------------------------------------------------------------------------------
# Skew against the mean of each interface
# ------------------------------------------------------------------------------
# The port budgets count on 5% of the period (45.5 ps at 909 ps). Since
# release 1.6 the tree keeps every tap off the port registers' clock nets,
# and the check holds the skew to 20 ps.
set limit 20.0
set failures {}
puts "Database: $::env(CHECK_DB), $corner corner, parasitics $parasitics"
puts "Ports traced: $port_count"
puts [format "%-16s %-8s %9s %9s %9s %9s  %s" Interface Clock Registers "Mean ps" "Early ps" "Late ps" "Farthest register"]
foreach key [lsort [dict keys $members]] {
    lassign $key interface clock
    set times [dict get $members $key]
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set farthest ""
    dict for {name time} $times {
        if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set farthest $name
        }
    }
    puts [format "%-16s %-8s %9d %9.1f %9.1f %9.1f  %s (%+.1f ps)" $interface $clock [llength $values] $mean \
        [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] \
        $farthest $worst]
    if {abs($worst) > $limit} {
        lappend failures [format "%s on %s: %s is %+.1f ps from the mean of %.1f ps" \
            $interface $clock $farthest $worst $mean]
    }
}

# The port registers against the mean of all registers of their clock, for
# comparison with the sign-off report, which judges that figure.
foreach clock {clk ctl_clk} {
    set all {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend all [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $all]} {
        puts [format "All registers of %-8s %6d, mean %.1f ps" $clock [llength $all] \
            [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CHECK FAILED: port registers more than $limit ps from the mean of their interface"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CHECK PASSED: port registers within $limit ps of the mean of their interface ($corner)"
