# ==============================================================================
# sram_clocks.tcl
# Early SRAM clock taps, kept off port-register clock nets
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock nets of the port registers
# ------------------------------------------------------------------------------
# A tap loads the net that it hangs on, and the registers below that net
# then arrive later than the tree builder balanced them. Above the port
# registers this reaches the port budgets. In release 1.4, 16 clock-gate
# pins on one net gave a port-register skew of 40.9 ps, and in release 1.3
# SRAM and gate taps on the parent of the weight-port branch gave 27.1 ps.
# No SRAM clock pin, clock-gate clock pin or buffer that drives only such
# pins may therefore load the first port_clock_levels nets above a port
# register, counted from the net at its clock pin (level 1). Every buffer
# and gate between a port register and the root is part of its tree.
#
# Port registers are found as the skew check finds them: the flops that an
# input port reaches through logic at their data or scan input, and those
# whose output reaches an output port through logic.
set port_pattern {^(act_|wgt_|res_|axi_|scan_in|scan_out|rst_n$|ctl_rst_n$)}

proc port_is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc port_is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![regexp {^ICG} [$master getName]]}
}

proc port_cone {start forward} {
    set found [dict create]
    set nets [list $start]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
            if {[port_is_flop $inst]} {
                if {!$forward || [[$term getMTerm] getName] in {D SI}} {
                    dict set found $inst 1
                }
                continue
            }
            if {![port_is_logic $inst]} continue
            foreach other [$inst getITerms] {
                if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    dict keys $found
}

proc port_registers {} {
    set found [dict create]
    foreach term [[ord::get_db_block] getBTerms] {
        if {![regexp $::port_pattern [$term getName]] || [$term getNet] eq "NULL"} continue
        foreach inst [port_cone [$term getNet] [expr {[$term getIoType] eq "INPUT"}]] {
            dict set found $inst 1
        }
    }
    dict keys $found
}

proc port_clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

# Nets above the port registers, and the buffers and gates from them up to
# the root
proc port_clock_nets {} {
    set nets [dict create]
    set path [dict create]
    foreach inst $::port_clock_registers {
        set net [[$inst findITerm CLK] getNet]
        for {set level 1} {$net ne "NULL"} {incr level} {
            if {$level <= $::port_clock_levels} {
                dict set nets $net 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set input [port_clock_input [$driver getInst]]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            dict set path [$driver getInst] 1
            set net [$input getNet]
        }
    }
    list $nets $path
}

proc port_reaches_register {net} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[port_is_flop $inst] && [[$term getMTerm] getName] eq "CLK"} {
            return 1
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [port_reaches_register $output]} {
                return 1
            }
        }
    }
    return 0
}

# Taps on those nets, as {net load}
proc port_taps {} {
    lassign [port_clock_nets] nets path
    set taps {}
    foreach net [dict keys $nets] {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[dict exists $path $inst]} continue
            if {[port_is_flop $inst] && [[$term getMTerm] getName] eq "CLK"} continue
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [port_reaches_register $output]} continue
            }
            lappend taps [list $net $term]
        }
    }
    return $taps
}

# Clock and arrival at SS of a pin, as the midpoint of early and late
# arrival like the mean of the clock
proc port_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_slow [get_pins $pin] }
    if {![regexp {\(([a-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at $pin: $text"
    }
    list $clock [expr {($early + $late) / 2.0}]
}

# The tree builder itself hangs clock gates and SRAM leaf buffers beside
# port-register branches. Each tap found is moved to a copy of its branch,
# buffer for buffer, that starts on the nearest free net above. The copy
# keeps the tap's number of stages, so its arrival moves by a few ps only,
# and every tap of one branch shares one copy. The nets that lost taps are
# returned.
proc move_port_taps {} {
    set block [ord::get_db_block]
    set nets [lindex [port_clock_nets] 0]
    set cleared [dict create]
    foreach tap [port_taps] {
        lassign $tap net term
        set branch {}
        set feed $net
        while {[dict exists $nets $feed]} {
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                error "no free clock net above [$net getName] for [[$term getInst] getName]"
            }
            lappend branch [$driver getInst]
            set feed [[[$driver getInst] findITerm A] getNet]
        }
        foreach buffer [lreverse $branch] {
            set name "[$buffer getName]_taps"
            set copy [$block findInst $name]
            if {$copy eq "NULL"} {
                set copy [odb::dbInst_create $block [$buffer getMaster] $name]
                set output [odb::dbNet_create $block ${name}_net]
                $output setSigType CLOCK
                [$copy findITerm Y] connect $output
                lassign [$buffer getLocation] x y
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
            }
            if {[[$copy findITerm A] getNet] ne $feed} {
                [$copy findITerm A] disconnect
                [$copy findITerm A] connect $feed
            }
            set feed [[$copy findITerm Y] getNet]
        }
        puts [format "Port tap moved: %-62s from %-28s to %s" "[[$term getInst] getName]/[[$term getMTerm] getName]" \
                  [$net getName] [$feed getName]]
        $term disconnect
        $term connect $feed
        dict set cleared $net 1
    }
    estimate_parasitics -placement
    return $cleared
}

# The taps' load had slowed the port registers' branch, and the tree builder
# balanced the rest of the tree against that. Without it, the activation and
# result ready registers under one cleared leaf came 35 ps earlier. The
# buffer that drives the lowest cleared net above a group of port registers
# is therefore sized again from the tree's buffers, with or without a delay
# buffer in front of it, to bring the group's mean nearest the mean of its
# clock.
set port_branch_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_branch_bound 10.0

proc port_group_offset {pins reference} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex [port_arrival $pin] 1]}]
    }
    expr {$sum / [llength $pins] - $reference}
}

proc port_branch_delay {driver wanted} {
    set block [ord::get_db_block]
    set name  "[$driver getName]_delay"
    set delay [$block findInst $name]
    set input [$driver findITerm A]
    if {$wanted && $delay eq "NULL"} {
        set feed [$input getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::port_branch_cells 0]] $name]
        set delay_net [odb::dbNet_create $block ${name}_net]
        $delay_net setSigType CLOCK
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delay_net
        $input disconnect
        $input connect $delay_net
        lassign [$driver getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
    } elseif {!$wanted && $delay ne "NULL"} {
        # A later pass may have hung a copied buffer on the delay's net, and
        # that buffer goes back to the feed with the driver.
        set feed [[$delay findITerm A] getNet]
        set delay_net [[$delay findITerm Y] getNet]
        set loads [lmap term [$delay_net getITerms] {
            if {![$term isInputSignal]} continue
            set term
        }]
        foreach term $loads {
            $term disconnect
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        foreach term $loads {
            $term connect $feed
        }
    }
}

# Registers that capture input ports and drive no output port, which the
# last balancing of the tree stage may aim early of the mean
proc input_only_registers {} {
    set inputs [dict create]
    set outputs [dict create]
    foreach term [[ord::get_db_block] getBTerms] {
        if {![regexp $::port_pattern [$term getName]] || [$term getNet] eq "NULL"} continue
        set input [expr {[$term getIoType] eq "INPUT"}]
        foreach inst [port_cone [$term getNet] $input] {
            if {$input} { dict set inputs $inst 1 } else { dict set outputs $inst 1 }
        }
    }
    dict for {inst -} $outputs {
        dict unset inputs $inst
    }
    return $inputs
}

proc balance_port_branches {cleared {input_aim 0.0}} {
    set input_only [expr {$input_aim != 0.0 ? [input_only_registers] : [dict create]}]
    set levels [dict create]
    set groups [dict create]
    set mixed  [dict create]
    foreach inst $::port_clock_registers {
        set net [[$inst findITerm CLK] getNet]
        for {set level 1} {$level <= $::port_clock_levels} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            if {[dict exists $cleared $net]} {
                dict set levels [$driver getInst] $level
                dict lappend groups [$driver getInst] "[$inst getName]/CLK"
                if {![dict exists $input_only $inst]} {
                    dict set mixed [$driver getInst] 1
                }
                break
            }
            set input [port_clock_input [$driver getInst]]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
        }
    }

    # Higher branches first, since they carry the lower ones
    set order {}
    dict for {driver level} $levels {
        lappend order [list $level $driver]
    }
    foreach entry [lsort -integer -decreasing -index 0 $order] {
        set driver [lindex $entry 1]
        set pins [dict get $groups $driver]
        set reference [mean_clock_arrival [lindex [port_arrival [lindex $pins 0]] 0] func_slow]
        set aim [expr {[dict exists $mixed $driver] ? 0.0 : $input_aim}]
        set start [port_group_offset $pins $reference]
        if {abs($start - $aim) <= $::port_branch_bound} continue
        set original [[$driver getMaster] getName]
        set had_delay [expr {[[ord::get_db_block] findInst "[$driver getName]_delay"] ne "NULL"}]
        set best [list $start $had_delay $original]
        foreach delayed {0 1} {
            port_branch_delay $driver $delayed
            foreach cell $::port_branch_cells {
                $driver swapMaster [[ord::get_db] findMaster $cell]
                estimate_parasitics -placement
                set offset [port_group_offset $pins $reference]
                if {abs($offset - $aim) < abs([lindex $best 0] - $aim)} {
                    set best [list $offset $delayed $cell]
                }
            }
        }
        lassign $best offset delayed cell
        port_branch_delay $driver $delayed
        $driver swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        puts [format "Port branch %-28s %4d registers %+6.1f ps to %+6.1f ps from the mean, %s -> %s%s" \
                  [$driver getName] [llength $pins] $start $offset $original $cell [expr {$delayed ? " with delay" : ""}]]
    }
}

# Clock buffers whose loads have all moved to copies drive nothing, and go
# with their nets, from the leaves up.
proc remove_empty_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            if {[llength [$output getBTerms]]} continue
            set loads 0
            foreach term [$output getITerms] {
                if {[$term isInputSignal]} { incr loads }
            }
            if {$loads} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
    return $removed
}

# Taps moved off, then the branches balanced. The tree stage calls this
# again once the scan chains are restitched, because their ends move.
#
# A copy made by an earlier pass can itself carry port registers by then, so
# taps moved onto it are moved once more, onto a copy of the copy.
# Nets whose drivers the balancing has sized, for the last balancing of the
# tree stage
set ::port_balance_nets [dict create]

proc clear_port_taps {} {
    set ::port_clock_registers [port_registers]
    for {set round 1} {1} {incr round} {
        set cleared [move_port_taps]
        set emptied [remove_empty_clock_buffers]
        balance_port_branches $cleared
        set ::port_balance_nets [dict merge $::port_balance_nets $cleared]
        set left [port_taps]
        if {![llength $left] || $round == 3} break
        puts "Port-register clock nets: [llength $left] taps left after round $round, moved again"
    }
    if {[llength $left]} {
        error "[llength $left] taps left on port-register clock nets, first [[[lindex $left 0 1] getInst] getName]"
    }
    puts [format "Port-register clock nets, levels 1 to %d above %d registers: taps moved off %d nets, %d empty clock buffers removed" \
              $::port_clock_levels [llength $::port_clock_registers] [dict size $cleared] $emptied]
}

clear_port_taps

# ------------------------------------------------------------------------------
# Port capture gates and slow leaves
# ------------------------------------------------------------------------------
set feed_gates [dict create]
if {[llength $port_gate_feed]} {
    source [file join [file dirname [info script]] port_gate_feed.tcl]
}
if {$leaf_slew_bound > 0} {
    source [file join [file dirname [info script]] leaf_slew.tcl]
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------
# A block whose settings set sram_taps_after_clearing moves its SRAM clock
# pins in the tree stage, once the last clearing of the port-register nets
# is done.
if {!$sram_taps_after_clearing} {
    source [file join [file dirname [info script]] sram_taps.tcl]
}
