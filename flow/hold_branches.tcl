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

set branch_cell      BUFx2_ASAP7_75t_L
set branch_step_ff   11.0
set branch_ratio_ss  2.2
set branch_max_steps 4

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

# The load pin on the worst hold path, nearest the end, whose setup slack
# pays for the padding, and the number of buffers that it takes
proc branch_site {endpoint} {
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -scenes func_fast -group_path_count 1] 0]
    if {$path eq ""} { return {} }
    set missing [expr {$::hold_target - [get_property $path slack]}]
    if {$missing <= 0.0} { return {} }
    set steps [expr {min($::branch_max_steps, int(ceil($missing / $::branch_step_ff)))}]
    set cost  [expr {$steps * $::branch_step_ff * $::branch_ratio_ss}]

    set points [lreverse [get_property $path points]]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_port]} break
        set room [get_property $pin slack_max]
        if {$room ne "INF" && $room >= $::sram_setup_reserve + $cost} {
            return [list $pin $steps]
        }
    }
    return {}
}

set branch_sites [dict create]
foreach endpoint [branch_endpoints] {
    set site [branch_site $endpoint]
    if {[llength $site] == 0} continue
    lassign $site pin steps
    set name [get_full_name $pin]
    if {$name eq [get_full_name $endpoint]} continue
    if {![dict exists $branch_sites $name] || [dict get $branch_sites $name] < $steps} {
        dict set branch_sites $name $steps
    }
}

set branch_count 0
dict for {name steps} $branch_sites {
    for {set step 0} {$step < $steps} {incr step} {
        set pin [get_pins $name]
        insert_buffer -buffer_cell $branch_cell -load_pins $pin \
            -buffer_name hold_branch_$branch_count -net_name hold_branch_net_$branch_count
        incr branch_count
    }
}
puts [format "Hold padding on short branches: %d buffers at %d pins" $branch_count [dict size $branch_sites]]
estimate_parasitics -placement
