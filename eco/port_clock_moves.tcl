# ==============================================================================
# port_clock_moves.tcl
# Late result port registers onto leaves near their mean
# ==============================================================================

# The clock-gate taps load clknet_leaf_1_clk with 16 gate clock pins across
# the die, and the subtree below it ends about 40 ps after the mean at SS.
# The result valid register and one res_ready copy hang on that subtree.
# Each result port register later than the interface's mean by more than the
# bound moves its clock pin onto the nearest ungated leaf whose registers
# arrive near that mean. Only these clock pins move, and the gate taps and
# the gated branches below them stay as signed off.
set port_clock_scene     func_slow
set port_clock_bound     20.0
set port_clock_tolerance 10.0
set port_clock_reach     30.0

# ------------------------------------------------------------------------------
# Port registers of the result interface
# ------------------------------------------------------------------------------
# A port register is a flop whose data pin an input reaches through logic, or
# whose output reaches an output through logic, as the port skew check finds
# them. Clock gates, macros and other flops end the walk.
proc port_clock_registers {net direction} {
    set found [dict create]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {$direction eq "after" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                if {$direction eq "before" || [[$term getMTerm] getName] in {D SI}} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            if {[$master isBlock] || [$master isSequential] || [regexp {^ICG} [$master getName]]} continue
            foreach other [$inst getITerms] {
                set next [expr {$direction eq "after" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$next && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    dict keys $found
}

# Midpoint of the early and late rising clk arrival at a pin
proc port_clock_arrival {pin} {
    global port_clock_scene
    with_output_to_variable text { report_arrival -scene $port_clock_scene [get_pins $pin] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "ECO: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

set result_registers [dict create]
foreach port [$eco_block getBTerms] {
    if {![string match res_* [$port getName]] || [$port getNet] eq "NULL"} continue
    set direction [expr {[$port getIoType] eq "INPUT" ? "after" : "before"}]
    foreach name [port_clock_registers [$port getNet] $direction] {
        dict set result_registers $name [port_clock_arrival $name/CLK]
    }
}
set result_mean [expr {[tcl::mathop::+ {*}[dict values $result_registers]] / [dict size $result_registers]}]
eco_note [format "result interface: %d registers, mean clk arrival %.1f ps at %s" \
    [dict size $result_registers] $result_mean $port_clock_scene]

# ------------------------------------------------------------------------------
# Ungated leaves
# ------------------------------------------------------------------------------
# Leaves are the nets of the clk tree, below buffers only, that drive flop
# clock pins alone. A gated leaf would change the function. The reach is
# measured to the nearest cell of the leaf.
set leaves [dict create]
set pending [list [[$eco_block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops {}
    set others 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[regexp {^BUF} [$master getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
            incr others
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$term getMTerm] getName] eq "CLK"} {
            lappend flops [$inst getName]
        } else {
            incr others
        }
    }
    if {[llength $flops] && !$others && [$net getFirstOutput] ne "NULL"} {
        set times [lmap flop $flops {port_clock_arrival $flop/CLK}]
        set points [lmap term [$net getITerms] {eco_centre [$term getInst]}]
        dict set leaves [$net getName] [list $points [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
dict for {name arrival} $result_registers {
    if {$arrival <= $result_mean + $port_clock_bound} continue
    set own [eco_net_of $name CLK]
    lassign [eco_centre [eco_find_inst $name]] x y
    set best ""
    set best_distance ""
    dict for {leaf entry} $leaves {
        lassign $entry points leaf_arrival
        if {$leaf eq $own || abs($leaf_arrival - $result_mean) > $port_clock_tolerance} continue
        set distance [tcl::mathfunc::min {*}[lmap point $points {
            lassign $point px py
            expr {double(abs($px - $x) + abs($py - $y)) / $eco_units}
        }]]
        if {$distance > $port_clock_reach} continue
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error [format "ECO: no ungated leaf within %.0f um of %s arrives within %.0f ps of %.1f ps" \
            $port_clock_reach $name $port_clock_tolerance $result_mean]
    }
    eco_note [format "clock: %s at %+.1f ps from %s to %s at %+.1f ps (%.1f um)" $name \
        [expr {$arrival - $result_mean}] $own $best [expr {[lindex [dict get $leaves $best] 1] - $result_mean}] $best_distance]
    eco_connect $name CLK $best

    # Delay cells that the hold stage put in front of the data pin for the
    # late clock now cost setup alone, so the pin takes the net before them.
    # They stay in place with open outputs, and the hold repair that follows
    # pads the pin again if it falls below the target.
    set data_net [eco_net_of $name D]
    set bypassed {}
    while {1} {
        set driver [eco_driver $data_net]
        set loads 0
        foreach term [[eco_find_net $data_net] getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {![regexp {^HB} [[[eco_find_inst $driver] getMaster] getName]] || $loads != 1} break
        lappend bypassed $driver
        set data_net [eco_net_of $driver A]
    }
    if {[llength $bypassed]} {
        eco_note "clock: $name/D bypasses [join $bypassed {, }]"
        eco_connect $name D $data_net
    }
}
