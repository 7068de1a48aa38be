# ==============================================================================
# gate_taps.tcl
# Earlier clock taps for late clock-gate branches
# ==============================================================================

# The tree builder balances a clock gate's branch against the free branches
# only coarsely, and a gate that hangs on a deep leaf clocks its registers
# late. One such branch, the active weight registers of a multiplier array,
# came 29 ps after the shadow registers that load it at SS, and their hold
# took 330 buffers. A gate whose registers arrive later than the mean of all
# clk registers by more than the bound is moved up its own branch, half a
# level at a time (through a delay buffer, then directly), until it is
# within the bound. The gate's clock pin is the only sink that moves, and a
# step that would leave a tap on a port-register clock net is passed over
# (port_taps, from sram_clocks.tcl, which the tree stage sources first).

set gate_bound      25.0
set gate_delay_cell BUFx4_ASAP7_75t_L
set gate_block      [ord::get_db_block]

proc gate_sinks {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend found {*}[gate_sinks [[$inst findITerm Y] getNet]]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend found "[$inst getName]/CLK"
        }
    }
    return $found
}

proc gate_mean {pins midpoint} {
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene func_slow [get_pins $pin] }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clk arrival at $pin: $text"
        }
        set sum [expr {$sum + ($midpoint ? ($early + $late) / 2.0 : $late)}]
    }
    expr {$sum / [llength $pins]}
}

# Buffers above the gate's clock pin, the nearest first
proc gate_branch {term} {
    set branch {}
    set net [$term getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} break
        lappend branch $buffer
        set net [[$buffer findITerm A] getNet]
    }
    return $branch
}

# Step n of a gate: its clock pin on the input net of the buffer n/2 levels
# up, through a delay buffer for odd n. Step 0 is the tree as built.
proc gate_feed {gate term branch original step} {
    global gate_block gate_delay_cell
    set delay_name "[$gate getName]_tap"
    set delay [$gate_block findInst $delay_name]
    $term disconnect
    if {$delay ne "NULL"} {
        set delay_net [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
    }
    if {$step == 0} {
        $term connect $original
        return
    }
    set level [expr {($step + 1) / 2}]
    set net [[[lindex $branch [expr {$level - 1}]] findITerm A] getNet]
    if {$step % 2 == 0} {
        $term connect $net
        return
    }
    set delay [odb::dbInst_create $gate_block [[ord::get_db] findMaster $gate_delay_cell] $delay_name]
    set delay_net [odb::dbNet_create $gate_block ${delay_name}_net]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $term connect $delay_net
    lassign [$gate getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
}

# A gate that clocks port registers is held to the port bound instead, on
# the midpoint of early and late arrival, which is how the reference mean
# and the port budgets count. On the late arrival alone, the result gate
# was taken three steps up and its registers came 33 ps early.
set gate_reference [mean_clock_arrival clk func_slow]
set gate_rows {}

# Guard
# With gate_tap_guard set, a step is refused when it makes an SRAM clock pin,
# or the first sink of a gate moved before, later at SS than the guard allows.
# In release 1.6 the step hung 24 late gates on the net of two phase banks'
# SRAM taps and took about 46 ps of their clock advance, since it timed
# neither again.
proc guard_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_slow [get_pins $pin] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin: $text"
    }
    return $late
}

proc guard_broken {} {
    dict for {pin reference} $::guard_pins {
        if {[guard_arrival $pin] > $reference + $::gate_tap_guard} {
            return $pin
        }
    }
    return ""
}

set guard_pins    [dict create]
set guard_refused 0
if {$gate_tap_guard > 0} {
    foreach inst [$gate_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {![regexp {^[rw]?clk$} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
            set pin "[$inst getName]/[[$term getMTerm] getName]"
            dict set guard_pins $pin [guard_arrival $pin]
        }
    }
}

set gate_port_path [lindex [port_clock_nets] 1]
# The phase banks' read hold gates stay where they are: taken earlier they
# would lose hold from the hold register into the input window.
foreach gate [$gate_block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    if {[string match {*.u_hold_gate.u_icg} [string map {\\ {}} [$gate getName]]]} continue
    if {[dict exists $feed_gates $gate]} continue
    set pins [gate_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} continue
    with_output_to_variable text { report_arrival -scene func_slow [get_pins [lindex $pins 0]] }
    if {![string match "*(clk ^)*" $text]} continue
    set port_gate [dict exists $gate_port_path $gate]
    set bound     [expr {$port_gate ? $port_branch_bound : $gate_bound}]
    set start     [gate_mean $pins $port_gate]
    if {$start <= $gate_reference + $bound} continue

    set term     [$gate findITerm CLK]
    set original [$term getNet]
    set branch   [gate_branch $term]
    set kept  0
    set mean  $start
    set steps [expr {2 * [llength $branch] - 2}]
    for {set step 1} {$step <= $steps} {incr step} {
        gate_feed $gate $term $branch $original $step
        estimate_parasitics -placement
        if {[llength [port_taps]]} {
            gate_feed $gate $term $branch $original $kept
            estimate_parasitics -placement
            continue
        }
        if {$gate_tap_guard > 0 && [guard_broken] ne ""} {
            gate_feed $gate $term $branch $original $kept
            estimate_parasitics -placement
            incr guard_refused
            continue
        }
        set next [gate_mean $pins $port_gate]
        if {$next < $gate_reference - $bound} {
            gate_feed $gate $term $branch $original $kept
            estimate_parasitics -placement
            break
        }
        set kept $step
        set mean $next
        if {$mean <= $gate_reference + $bound} break
    }
    if {$gate_tap_guard > 0 && $kept} {
        set first [lindex $pins 0]
        dict set guard_pins $first [guard_arrival $first]
    }
    lappend gate_rows [format "%-62s %5d %4s %4d %8.1f %8.1f" [$gate getName] [llength $pins] \
                           [expr {$port_gate ? "yes" : "no"}] $kept $start $mean]
}

puts [format "Clock-gate taps against a mean clk arrival of %.1f ps at SS, bound %.1f ps" $gate_reference $gate_bound]
puts [format "%-62s %5s %4s %4s %8s %8s" "Clock gate" sinks port step before after]
puts [join $gate_rows \n]
if {$gate_tap_guard > 0} {
    puts [format "Gate-tap guard of %.1f ps on %d SRAM clock pins and moved gates: %d steps refused" \
              $gate_tap_guard [dict size $guard_pins] $guard_refused]
}
