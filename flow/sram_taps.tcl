# ==============================================================================
# sram_taps.tcl
# SRAM clock pins moved up their own branches
# ==============================================================================

# The tree builder hangs every SRAM clock pin on a leaf buffer of its own at
# the register level. The SRAM inputs then need the view's 50 ps of hold
# plus the uncertainty against registers one short hop away, which hold
# repair met with chains of buffers on every data pin. Each macro clock pin
# is moved up its own branch instead, one step at a time, until the hold of
# its inputs without buffers meets the target at FF or the setup of those
# inputs at SS reaches its reserve. Only the macro pins move: the flops and
# clock gates of the wrappers stay on the register tree.

set tap_block [ord::get_db_block]

# Hold to reach at FF, and the setup kept at SS, on the placement estimate
set tap_hold_target   8.0
set tap_setup_reserve $sram_setup_reserve

set tap_inputs {
    fakeram_256x64     {clk  {addr_in wd_in ce_in we_in}}
    fakeram_256x128    {clk  {addr_in wd_in ce_in we_in}}
    fakeregfile_128x64 {wclk {waddr_in wdata_in wmask_in wen_in} rclk {raddr_in ren_in}}
}

# An earlier clock also gives the read data more time, which the weight
# SRAM's read into the weight transform needs at 909 ps. The taps therefore
# also step while the setup of the paths from the read data is under the
# reserve.
set tap_outputs {
    fakeram_256x64     {clk  {rd_out}}
    fakeram_256x128    {clk  {rd_out}}
    fakeregfile_128x64 {wclk {} rclk {rdata_out}}
}

# ------------------------------------------------------------------------------
# Timing of one clock pin and its inputs
# ------------------------------------------------------------------------------
proc tap_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin in $scene: $text"
    }
    return $late
}

proc tap_inputs_of {inst pins} {
    set found {}
    foreach pin $pins {
        lappend found {*}[get_pins "[$inst getName]/$pin*"]
    }
    return $found
}

proc tap_worst {pins property} {
    set worst inf
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Branch of one clock pin
# ------------------------------------------------------------------------------
# Buffers from the pin's own leaf up to the root, the leaf first
proc tap_branch {term} {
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

# The pin's leaf buffer is fed from the output net of the buffer `level`
# steps above the tree's own feed, through a delay buffer beside the leaf
# where `delayed` is set. Level 0 without delay is the tree as built.
set tap_delay_cell BUFx4_ASAP7_75t_L
set tap_delays     [dict create]

proc tap_feed {leaf branch level delayed} {
    global tap_block tap_delays tap_delay_cell
    set input [$leaf findITerm A]
    set net [[[lindex $branch [expr {$level + 1}]] findITerm Y] getNet]
    $input disconnect
    if {[dict exists $tap_delays $leaf]} {
        lassign [dict get $tap_delays $leaf] delay delay_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        dict unset tap_delays $leaf
    }
    if {!$delayed} {
        $input connect $net
        return
    }
    set name [$leaf getName]
    set delay [odb::dbInst_create $tap_block [[ord::get_db] findMaster $tap_delay_cell] ${name}_tap]
    set delay_net [odb::dbNet_create $tap_block ${name}_tap_net]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $input connect $delay_net
    lassign [$leaf getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    dict set tap_delays $leaf [list $delay $delay_net]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_rows {}
foreach inst [$tap_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tap_inputs $master]} continue
    dict for {clock_pin input_pins} [dict get $tap_inputs $master] {
        set term   [$inst findITerm $clock_pin]
        set name   "[$inst getName]/$clock_pin"
        set inputs [tap_inputs_of $inst $input_pins]
        set outputs [tap_inputs_of $inst [dict get $tap_outputs $master $clock_pin]]
        set branch [tap_branch $term]
        set leaf   [lindex $branch 0]
        if {[llength [[$term getNet] getITerms]] != 2} {
            error "$name shares its leaf net with other sinks"
        }

        set start_fast [tap_arrival $name func_fast]
        set start_slow [tap_arrival $name func_slow]
        set start_hold [tap_worst $inputs slack_min]
        set start_setup [tap_worst $inputs slack_max]
        set start_read [tap_worst $outputs slack_max]

        # Each step moves the feed up by half a level, first through a delay
        # buffer and then without it, and is kept only while the setup
        # reserve holds. A step onto a port-register clock net is passed
        # over.
        set steps {}
        for {set level 1} {$level + 1 < [llength $branch]} {incr level} {
            lappend steps [list $level 1] [list $level 0]
        }
        set kept  {0 0}
        set hold  $start_hold
        set setup $start_setup
        set read  $start_read
        foreach step $steps {
            if {$hold >= $tap_hold_target && $read >= $tap_setup_reserve} break
            tap_feed $leaf $branch {*}$step
            estimate_parasitics -placement
            if {[llength [port_taps]]} {
                tap_feed $leaf $branch {*}$kept
                estimate_parasitics -placement
                continue
            }
            set next_hold  [tap_worst $inputs slack_min]
            set next_setup [tap_worst $inputs slack_max]
            set next_read  [tap_worst $outputs slack_max]
            if {$next_setup < $tap_setup_reserve} {
                tap_feed $leaf $branch {*}$kept
                estimate_parasitics -placement
                break
            }
            set kept  $step
            set hold  $next_hold
            set setup $next_setup
            set read  $next_read
        }

        set end_fast [tap_arrival $name func_fast]
        set end_slow [tap_arrival $name func_slow]
        # A step that gained nothing is taken back, delay buffer and all.
        set gained [expr {$hold >= $start_hold + 1.0 || ($start_read < inf && $read >= $start_read + 1.0)}]
        if {$kept ne {0 0} && !$gained} {
            tap_feed $leaf $branch 0 0
            estimate_parasitics -placement
            set kept  {0 0}
            set hold  $start_hold
            set setup $start_setup
            set read  $start_read
        }
        lassign $kept level delayed
        lappend tap_rows [format "%-62s %3d%s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name $level \
            [expr {$delayed ? "+d" : "  "}] [expr {$start_fast - $end_fast}] [expr {$start_slow - $end_slow}] \
            $start_hold $hold $start_setup $setup $start_read $read]
    }
}

puts [format "%-62s %5s %8s %8s %8s %8s %8s %8s %8s %8s" "SRAM clock pin" level "adv FF" "adv SS" \
          "hold" "hold" "setup" "setup" "read" "read"]
puts [format "%-62s %5s %8s %8s %8s %8s %8s %8s %8s %8s" "" "" "" "" "before" "after" "before" "after" \
          "before" "after"]
puts [join $tap_rows \n]
