# ==============================================================================
# hold_branches.tcl
# Hold padding of SRAM inputs on their short branches
# ==============================================================================

# The SRAM views ask for 50 ps of hold, so most SRAM data inputs need delay
# on their shortest path. Hold repair pads the net at the pin, which also
# delays the longest path into it: on the register-file write data that put
# two buffers behind the accumulator's adder. Here each input that misses
# hold at FF gets its delay at the last pin of its shortest path that still
# has setup room, such as an adder's operand input, where the carry path
# does not pass. What remains is left to the routed hold stage.
#
# The padding aims the placement estimate at the hold target plus the margin
# that the routes take away. The kit's delay cells give two to three times
# the delay of a BUFx2 in the same area, so a site takes the fewest of them
# that cover its miss. The platform's dont-use list bars them only through
# its *xp* pattern, so they are named here directly. Only the worst path of
# an input is seen at a time, and a second short path into it, through
# another pin of the last gate, shows once the first is padded. The passes
# therefore repeat on a fresh estimate until no input misses.

# Delay cells with their early delay at FF into one nearby pin, in ps
set branch_cells {
    HB1xp67_ASAP7_75t_L 12.0
    HB2xp67_ASAP7_75t_L 18.0
    HB3xp67_ASAP7_75t_L 25.0
    HB4xp67_ASAP7_75t_L 33.0
}
set branch_ratio_ss  2.2
set branch_max_cells 3
set branch_passes    4
set branch_goal      [expr {$hold_target + $placement_hold_margin}]

set branch_memories {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set branch_clock_pins {clk wclk rclk}

proc branch_endpoints {} {
    set found {}
    foreach memory $::branch_memories {
        foreach inst [get_cells -filter "ref_name == $memory" *] {
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] in $::branch_clock_pins} continue
                lappend found $pin
            }
        }
    }
    return $found
}

# Fewest delay cells whose delays add up to the miss, as {cells delay}
proc branch_fill {missing} {
    set chosen {}
    set total 0.0
    while {$total < $missing && [llength $chosen] < $::branch_max_cells} {
        lassign [lrange $::branch_cells end-1 end] cell delay
        foreach {candidate candidate_delay} $::branch_cells {
            if {$total + $candidate_delay >= $missing} {
                set cell $candidate
                set delay $candidate_delay
                break
            }
        }
        lappend chosen $cell
        set total [expr {$total + $delay}]
    }
    list $chosen $total
}

# The load pin on the worst hold path, nearest the end, whose setup slack
# pays for the padding, and the cells that it takes
proc branch_site {endpoint} {
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -scenes func_fast -group_path_count 1] 0]
    if {$path eq ""} { return {} }
    set missing [expr {$::branch_goal - [get_property $path slack]}]
    if {$missing <= 0.0} { return {} }
    lassign [branch_fill $missing] cells delay
    set cost [expr {$delay * $::branch_ratio_ss}]

    set points [lreverse [get_property $path points]]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_port]} break
        set room [get_property $pin slack_max]
        if {$room ne "INF" && $room >= $::sram_setup_reserve + $cost} {
            return [list $pin $cells $delay]
        }
    }
    return {}
}

set branch_endpoint_pins [branch_endpoints]
set branch_count 0
unset_dont_use [get_lib_cells [dict keys $branch_cells]]
for {set pass 1} {$pass <= $branch_passes} {incr pass} {
    set branch_sites [dict create]
    foreach endpoint $branch_endpoint_pins {
        set site [branch_site $endpoint]
        if {[llength $site] == 0} continue
        lassign $site pin cells delay
        set name [get_full_name $pin]
        if {$name eq [get_full_name $endpoint]} continue
        if {![dict exists $branch_sites $name] || [lindex [dict get $branch_sites $name] 1] < $delay} {
            dict set branch_sites $name [list $cells $delay]
        }
    }
    if {![dict size $branch_sites]} break

    set added 0
    dict for {name site} $branch_sites {
        foreach cell [lindex $site 0] {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                -buffer_name hold_branch_$branch_count -net_name hold_branch_net_$branch_count
            incr branch_count
            incr added
        }
    }
    estimate_parasitics -placement
    puts [format "Hold padding on short branches, pass %d: %d delay cells at %d pins" \
        $pass $added [dict size $branch_sites]]
}
set_dont_use [get_lib_cells [dict keys $branch_cells]]
puts "Hold padding on short branches: $branch_count delay cells"
