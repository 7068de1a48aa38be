# ==============================================================================
# check_port_taps.tcl
# Taps on the clock nets of the port registers
# ==============================================================================

read_db $::env(CHECK_DB)

set corner slow
source $::env(FLOW_DIR)/corner.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Protected tree levels
# ------------------------------------------------------------------------------
# The depth is the tree stage's own setting, read from its script, so that
# the stage and this check cannot name different levels.
set stage_script $::env(FLOW_DIR)/cts.tcl
set stage_file [open $stage_script]
set stage_text [read $stage_file]
close $stage_file
if {![regexp -line {^set\s+port_clock_levels\s+([0-9]+)\s*$} $stage_text -> levels] || $levels < 1} {
    puts "CHECK FAILED: $stage_script sets no port_clock_levels"
    exit 1
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# A port register is a flop whose data or scan input an input port reaches
# through logic, or whose output reaches an output port through logic.
# Clock gates, macros and other flops end the walk.
proc is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![regexp {^ICG} [$master getName]]}
}

proc port_registers {start direction} {
    set found [dict create]
    set nets [list $start]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {$direction eq "forward"} {
                if {![$term isInputSignal]} continue
                if {[is_flop $inst] && [[$term getMTerm] getName] in {D SI}} {
                    dict set found $inst 1
                }
            } else {
                if {![$term isOutputSignal]} continue
                if {[is_flop $inst]} {
                    dict set found $inst 1
                }
            }
            if {[is_flop $inst] || ![is_logic $inst]} continue
            foreach other [$inst getITerms] {
                set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$onward && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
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

set members [dict create]
foreach term [$block getBTerms] {
    set interface [interface_of [$term getName]]
    if {$interface eq "" || [$term getNet] eq "NULL"} continue
    set direction [expr {[$term getIoType] eq "INPUT" ? "forward" : "backward"}]
    set registers [port_registers [$term getNet] $direction]
    if {![llength $registers]} {
        puts "CHECK FAILED: port [$term getName] reaches no register"
        exit 1
    }
    foreach inst $registers {
        dict set members $interface [$inst getName] $inst
    }
}

# ------------------------------------------------------------------------------
# Clock nets of the port registers
# ------------------------------------------------------------------------------
# Level 1 is the net at a register's clock pin, level 2 the input net of the
# buffer or gate that drives it, and so on toward the root. The buffers and
# gates passed on the way to the root lead to port registers and are no
# taps.
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

set protected [dict create]
set on_path   [dict create]
dict for {interface registers} $members {
    dict for {name inst} $registers {
        set term [$inst findITerm CLK]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            puts "CHECK FAILED: port register $name has no clock net"
            exit 1
        }
        set net [$term getNet]
        for {set level 1} {$net ne "NULL"} {incr level} {
            if {$level <= $levels && (![dict exists $protected $net] || [dict get $protected $net level] > $level)} {
                dict set protected $net level $level
                dict set protected $net register $name
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set input [clock_input [$driver getInst]]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            dict set on_path [$driver getInst] 1
            set net [$input getNet]
        }
    }
}

# ------------------------------------------------------------------------------
# Bad input on request
# ------------------------------------------------------------------------------
# With CHECK_BREAK set, the first clock gate off the port paths is moved in
# memory onto the leaf net of the first port register of the result
# interface, and the check must fail for it.
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) ne ""} {
    set gate_name ""
    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]] || [dict exists $on_path $inst]} continue
        if {$gate_name eq "" || [string compare [$inst getName] $gate_name] < 0} {
            set gate_name [$inst getName]
        }
    }
    set register_name [lindex [lsort [dict keys [dict get $members result]]] 0]
    if {$gate_name eq "" || $register_name eq ""} {
        puts "CHECK FAILED: no clock gate or result register to move for CHECK_BREAK"
        exit 1
    }
    set gate_pin  [[$block findInst $gate_name] findITerm CLK]
    set leaf      [[[$block findInst $register_name] findITerm CLK] getNet]
    set from      [[$gate_pin getNet] getName]
    $gate_pin disconnect
    $gate_pin connect $leaf
    puts "Moved $gate_name/CLK from $from onto [$leaf getName], the leaf net of $register_name"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# A load of a protected net is a tap unless it is a register clock pin or a
# buffer or gate on the way to a port register. A buffer counts as part of
# the tree if its branch reaches a register through buffers alone, and
# otherwise as a tap of the gates and SRAMs that it drives.
proc reaches_register {net} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_flop $inst] && [[$term getMTerm] getName] eq "CLK"} {
            return 1
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [reaches_register [$output getNet]]} {
                return 1
            }
        }
    }
    return 0
}

proc tap_kind {term} {
    global on_path
    set inst   [$term getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[$master isBlock]} {
        return "SRAM clock pin"
    }
    if {[is_flop $inst] && [[$term getMTerm] getName] eq "CLK"} {
        return ""
    }
    if {[dict exists $on_path $inst]} {
        return ""
    }
    if {[regexp {^ICG} $cell]} {
        return "clock-gate clock pin"
    }
    if {[regexp {^(BUF|HB)} $cell]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL" && [reaches_register [$output getNet]]} {
            return ""
        }
        return "buffer of taps only"
    }
    return "other load ($cell)"
}

set taps {}
foreach net [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict keys $protected]] {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set kind [tap_kind $term]
        if {$kind ne ""} {
            lappend taps [list [$net getName] [dict get $protected $net level] \
                              "[[$term getInst] getName]/[[$term getMTerm] getName]" $kind \
                              [dict get $protected $net register]]
        }
    }
}

# ------------------------------------------------------------------------------
# Arrival at the port registers
# ------------------------------------------------------------------------------
# The arrival of a register is the midpoint of its early and late clock
# arrival at the rising edge. The skew of a port register is its distance
# from the mean of every register of its clock.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

set clock_sums [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    dict lappend clock_sums [get_name $clocks] $time
}
set clock_means [dict create]
dict for {clock times} $clock_sums {
    dict set clock_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set rows {}
set worst_skew 0.0
set worst_register ""
dict for {interface registers} $members {
    set times [dict create]
    dict for {name inst} $registers {
        set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
        set clocks [expr {[llength $pin] == 1 ? [get_property $pin clocks] : ""}]
        if {[llength $clocks] != 1} {
            puts "CHECK FAILED: port register $name has no single clock"
            exit 1
        }
        set time [arrival $pin]
        if {$time eq ""} {
            puts "CHECK FAILED: port register $name has no clock arrival"
            exit 1
        }
        dict set times [get_name $clocks] $name $time
    }
    dict for {clock by_name} $times {
        set values [dict values $by_name]
        set mean   [dict get $clock_means $clock]
        set early  [expr {[tcl::mathfunc::min {*}$values] - $mean}]
        set late   [expr {[tcl::mathfunc::max {*}$values] - $mean}]
        set farthest ""
        set skew 0.0
        dict for {name time} $by_name {
            if {abs($time - $mean) >= abs($skew)} {
                set skew [expr {$time - $mean}]
                set farthest $name
            }
        }
        lappend rows [format "%-14s %-8s %9d %9.1f %9.1f %9.1f %9.1f  %s (%+.1f ps)" $interface $clock \
                          [llength $values] $mean $early $late [expr {$late - $early}] $farthest $skew]
        if {abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
            set worst_register $farthest
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set skew_target 20.0
puts "Database: $::env(CHECK_DB), slow corner, parasitics estimated from placement"
puts "Port-register clock nets: levels 1 to $levels, [dict size $protected] nets above\
      [tcl::mathop::+ {*}[lmap registers [dict values $members] { dict size $registers }]] port registers"
puts ""
puts "Taps on port-register clock nets: [llength $taps]"
if {[llength $taps]} {
    puts [format "%-44s %5s  %-22s  %-70s  %s" Net Level Kind Tap "Port register below"]
    foreach tap $taps {
        lassign $tap net level pin kind register
        puts [format "%-44s %5d  %-22s  %-70s  %s" $net $level $kind $pin $register]
    }
}
puts ""
puts "Port-register arrival at SS against the mean of every register of the clock (ps)"
puts [format "%-14s %-8s %9s %9s %9s %9s %9s  %s" Interface Clock Registers "Mean" "Early" "Late" "Spread" \
          "Farthest register"]
puts [join $rows \n]
puts [format "Port-register skew: %+.1f ps at %s, target %.1f ps" $worst_skew $worst_register $skew_target]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $taps]} {
    puts "CHECK FAILED: [llength $taps] taps on the clock nets of the port registers, levels 1 to $levels"
    exit 1
}
puts "CHECK PASSED: no tap on the clock nets of the port registers, levels 1 to $levels"
