# ==============================================================================
# eco_spares.tcl
# Netlist edits of a metal-only ECO
# ==============================================================================

# A metal-only change adds, removes and moves no cell: it joins free spares
# and the revision tie cells to the design's nets. Every edit is logged, and
# every net whose pins change is marked for new routes.
set eco_block [ord::get_db_block]
set eco_units [$eco_block getDbUnitsPerMicron]
set eco_touched [dict create]
set eco_used [dict create]
set eco_log {}

proc eco_note {text} {
    global eco_log
    lappend eco_log $text
    puts "ECO: $text"
}

proc eco_touch {net} {
    global eco_touched
    if {$net ne "NULL"} {
        dict set eco_touched [$net getName] $net
    }
}

proc eco_find_net {name} {
    global eco_block
    set net [$eco_block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    global eco_block
    set inst [$eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_net_of {inst_name pin} {
    set term [[eco_find_inst $inst_name] findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "ECO: $inst_name/$pin has no net"
    }
    return [[$term getNet] getName]
}

proc eco_driver {net_name} {
    foreach term [[eco_find_net $net_name] getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getName]
        }
    }
    error "ECO: net $net_name has no driving cell"
}

# Loads of a net by master pattern, as instance names
proc eco_loads {net_name pattern} {
    set loads {}
    foreach term [[eco_find_net $net_name] getITerms] {
        if {[$term isInputSignal] && [string match $pattern [[[$term getInst] getMaster] getName]]} {
            lappend loads [[$term getInst] getName]
        }
    }
    return [lsort $loads]
}

# Net of a register's true value: an inverter on its QN, also behind buffers
proc eco_true_net {flop} {
    set nets [list [eco_net_of $flop QN]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set inverters [eco_loads $net INVx*]
        if {[llength $inverters]} {
            return [eco_net_of [lindex $inverters 0] Y]
        }
        foreach buffer [eco_loads $net BUFx*] {
            lappend nets [eco_net_of $buffer Y]
        }
    }
    error "ECO: no true output of $flop"
}

proc eco_expect {inst_name pattern} {
    set master [[[eco_find_inst $inst_name] getMaster] getName]
    if {![string match $pattern $master]} {
        error "ECO: $inst_name is $master, not $pattern"
    }
}

# A spare is free while every input sits on a tie net of a cluster and its
# output is open (a flop: while D sits on a tie net).
proc eco_is_tie {net} {
    expr {$net ne "NULL" && [regexp {^spare_c[0-9]+_(high|low)$} [$net getName]]}
}

proc eco_is_free {inst} {
    global eco_used
    if {[dict exists $eco_used [$inst getName]]} {
        return 0
    }
    set sequential [[$inst getMaster] isSequential]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            if {$sequential && [[$term getMTerm] getName] ne "D"} continue
            if {![eco_is_tie [$term getNet]]} {
                return 0
            }
        } elseif {[$term isOutputSignal] && !$sequential && [$term getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Nearest free spare of a type (the suffix of its name, such as nand2) to an
# instance of the design
proc eco_take {type near} {
    global eco_block eco_used
    lassign [eco_centre [eco_find_inst $near]] x y
    set best {}
    set best_distance {}
    foreach inst [$eco_block getInsts] {
        if {![regexp "^spare_c\[0-9\]+_${type}b?\$" [$inst getName]]} continue
        if {![eco_is_free $inst]} continue
        lassign [eco_centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance
            || ($distance == $best_distance && [string compare [$inst getName] [$best getName]] < 0)} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no free $type spare"
    }
    dict set eco_used [$best getName] $near
    $best setDoNotTouch 0
    eco_note [format "take %s for %s (%.1f um)" [$best getName] $near [expr {double($best_distance) / $::eco_units}]]
    return [$best getName]
}

# A pin of any cell onto a net, off the net it was on
proc eco_connect {inst_name pin net_name} {
    set inst [eco_find_inst $inst_name]
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "ECO: no pin $pin on $inst_name"
    }
    set net [eco_find_net $net_name]
    set old [$term getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} { $old setDoNotTouch 0 }
        eco_touch $old
        $term disconnect
    }
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
    $term connect $net
    eco_touch $net
    eco_note "connect $inst_name/$pin to $net_name (was [expr {$old eq "NULL" ? "open" : [$old getName]}])"
}

proc eco_new_net {name} {
    global eco_block
    if {[$eco_block findNet $name] ne "NULL"} {
        error "ECO: net $name exists"
    }
    set net [odb::dbNet_create $eco_block $name]
    eco_touch $net
    eco_note "new net $name"
    return $name
}

# A spare buffer or delay cell between a net and some of its loads, taken
# from the cluster nearest the first load
proc eco_splice {type net_name loads} {
    set first [lindex [split [lindex $loads 0] /] 0]
    set spare [eco_take $type $first]
    set inst [eco_find_inst $spare]
    set output [eco_new_net ${spare}_out]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { set output_pin [[$term getMTerm] getName] }
        if {[$term isInputSignal]} { set input_pin [[$term getMTerm] getName] }
    }
    eco_connect $spare $input_pin $net_name
    eco_connect $spare $output_pin $output
    foreach load $loads {
        set pin [lindex [split $load /] end]
        set load_inst [join [lrange [split $load /] 0 end-1] /]
        eco_connect $load_inst $pin $output
    }
    return $spare
}

# REVISION through its tie pairs: each bit's read-path pins move to the high
# or the low cell of its pair.
proc eco_revision {value} {
    global eco_block
    for {set bit 0} {$bit < 8} {incr bit} {
        set cells {}
        foreach side {high low} {
            set inst [$eco_block findInst "u_control.u_revision.g_bit\\\[$bit\\\].u_$side"]
            if {$inst eq "NULL"} {
                error "ECO: revision bit $bit has no $side cell"
            }
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} { dict set cells $side $term }
            }
        }
        set want [expr {($value >> $bit) & 1 ? "high" : "low"}]
        set other [expr {$want eq "high" ? "low" : "high"}]
        set from [[dict get $cells $other] getNet]
        set to   [[dict get $cells $want] getNet]
        if {$to eq "NULL"} {
            error "ECO: revision bit $bit: the $want cell has no net"
        }
        if {$from eq "NULL"} continue
        foreach term [$from getITerms] {
            if {![$term isInputSignal]} continue
            eco_connect [[$term getInst] getName] [[$term getMTerm] getName] [$to getName]
        }
    }
    eco_note [format "REVISION 0x%02X" $value]
}

proc eco_write_log {file_name} {
    global eco_log eco_touched
    set out [open $file_name w]
    foreach line $eco_log {
        puts $out $line
    }
    puts $out "touched nets [dict size $eco_touched]"
    foreach name [lsort [dict keys $eco_touched]] {
        puts $out "  $name"
    }
    close $out
}
