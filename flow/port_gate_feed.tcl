# ==============================================================================
# port_gate_feed.tcl
# Capture gates of port registers fed from above the tap levels
# ==============================================================================

# A gate named in port_gate_feed captures data straight from port registers.
# In release 1.6 the tree builder hung the u_scatter.g_buffer[1] entry gate on
# a deep leaf, the gate-tap step then moved it onto the loaded net of two
# phase banks' SRAM taps, and the 29 ps between launch and capture clocks
# took about 100 hold buffers. Each named gate is fed instead from the first
# net above the port-tap levels of the registers that it captures from,
# through a copy of the buffer that drives the top tap level there, so that
# it keeps about the stage count of the port registers' own path. The gate-tap
# step leaves these gates alone.

set feed_block [ord::get_db_block]

proc feed_gate_flops {gate} {
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[port_is_flop $inst]} {
                lappend flops $inst
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $flops
}

# Port registers whose outputs reach a data input of the gate's registers
# through logic alone
proc feed_sources {gate ports} {
    set captured [dict create]
    foreach flop [feed_gate_flops $gate] {
        dict set captured $flop 1
    }
    set sources {}
    foreach register $ports {
        foreach term [$register getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach flop [port_cone [$term getNet] 1] {
                if {[dict exists $captured $flop] && [[$flop findITerm D] getNet] ne "NULL"} {
                    lappend sources $register
                    break
                }
            }
        }
    }
    lsort -unique $sources
}

# Net at level port_clock_levels + 1 above a register, and the buffer that
# drives the level below it
proc feed_net {register} {
    set net [[$register findITerm CLK] getNet]
    set driver NULL
    for {set level 1} {$level <= $::port_clock_levels} {incr level} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            error "clock path of [$register getName] ends at level $level"
        }
        set driver [$output getInst]
        set input [port_clock_input $driver]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock path of [$register getName] ends at [$driver getName]"
        }
        set net [$input getNet]
    }
    list $net $driver
}

set feed_rows {}
set feed_gates [dict create]
foreach name $port_gate_feed {
    set gate [$feed_block findInst $name]
    if {$gate eq "NULL" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
        error "port_gate_feed: no clock gate $name"
    }
    set sources [feed_sources $gate $::port_clock_registers]
    if {![llength $sources]} {
        error "port_gate_feed: $name captures from no port register"
    }

    # The sources' most common feed net
    set counts [dict create]
    foreach register $sources {
        dict lappend counts [feed_net $register] $register
    }
    set feed {}
    dict for {key registers} $counts {
        if {[llength $registers] > [llength [lindex $feed 1]]} {
            set feed [list $key $registers]
        }
    }
    lassign [lindex $feed 0] net driver

    set term [$gate findITerm CLK]
    set before [lindex [port_arrival "[$gate getName]/CLK"] 1]
    set copy_name "[$gate getName]_feed"
    set copy [odb::dbInst_create $feed_block [$driver getMaster] $copy_name]
    set copy_net [odb::dbNet_create $feed_block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $copy_net
    $term disconnect
    $term connect $copy_net
    lassign [$gate getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    estimate_parasitics -placement
    set after [lindex [port_arrival "[$gate getName]/CLK"] 1]
    dict set feed_gates $gate 1
    lappend feed_rows [format "%-52s %4d %-26s %-20s %8.1f %8.1f" $name [llength $sources] [$net getName] \
                           [[$driver getMaster] getName] $before $after]
}

puts [format "%-52s %4s %-26s %-20s %8s %8s" "Port capture gate" ports "feed net" "feed cell" "CLK SS" after]
puts [join $feed_rows \n]

# A feed can load the branch of the port registers that it copies, where
# that branch's balancing put a delay buffer above its top tap level, so
# the branches under the feeds are balanced again at the end of the tree
# stage (cts.tcl).
foreach name $port_gate_feed {
    set copy [$feed_block findInst "${name}_feed"]
    set feed_net [[$copy findITerm A] getNet]
    foreach term [$feed_net getITerms] {
        if {![$term isInputSignal] || [$term getInst] eq $copy} continue
        set output [[$term getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            dict set ::port_balance_nets [$output getNet] 1
        }
    }
}
