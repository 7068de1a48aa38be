# ==============================================================================
# report_vt_cells.tcl
# Setup paths and leakage of the SLVT cells
# ==============================================================================

proc fail {message} {
    puts "CHECK FAILED: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

set root     [file normalize [file join [file dirname [info script]] ..]]
set corner   [setting VT_CORNER slow]
set database [setting VT_DB $root/build/pnr/6_final.odb]
set spef     [setting VT_SPEF $root/build/pnr/6_final.spef]
set sdc      [setting FUNC_SDC $root/constraints/electra_wce_func.sdc]
set out      [setting VT_OUT ""]

# The layout stages time the SRAMs' setup side with the derates of this file,
# so the slow session reads it to time the paths as the repairs saw them.
set needed [list $database $spef $sdc]
set timed [expr {$corner eq "slow"}]
if {$timed} {
    set sram_sdc [setting VT_SRAM_SDC $root/build/pnr/sram_setup_derates.sdc]
    lappend needed $sram_sdc
}
foreach file $needed {
    if {![file readable $file]} { fail "missing input $file" }
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
set ::env(PNR_THREADS) [setting PNR_THREADS 4]
if {[catch {source $root/flow/corner.tcl} message]} { fail $message }

read_db $database

# A derivative's top holds the engine one level down, under INST_PREFIX
# (core.). Paths are classed by their names below it, as in electra_wce, and
# a prefix that leads to no control unit stops the report.
set engine [expr {[info exists ::env(INST_PREFIX)] ? $::env(INST_PREFIX) : ""}]
set engine_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "${engine}u_control." [$inst getName]] == 0} { incr engine_cells }
}
if {!$engine_cells} { fail "no instance ${engine}u_control.* in $database, so INST_PREFIX does not lead to the engine" }

proc local_name {name} {
    if {[string first $::engine $name] == 0} {
        return [string range $name [string length $::engine] end]
    }
    return $name
}

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
if {$timed} {
    read_sdc $sram_sdc
}
set scene [sta::cmd_scene]

# ------------------------------------------------------------------------------
# SLVT cells
# ------------------------------------------------------------------------------
# Fillers carry no logic and are left out, as in the share check.
set slvt {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_SL$} $master] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        lappend slvt $cell
    }
}
if {![llength $slvt]} { fail "no SLVT cell in $database" }
puts "SLVT cells: [llength $slvt]"

# LVT twin of every SLVT master
set twins [dict create]
foreach cell $slvt {
    set master [get_property $cell ref_name]
    if {[dict exists $twins $master]} continue
    set twin [regsub {_SL$} $master {_L}]
    if {![llength [get_lib_cells -quiet */$twin]]} { fail "$master has no LVT twin $twin" }
    dict set twins $master $twin
}

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------
# The class of a path follows from its start and end. Names follow the hold
# buffer report and the SRAM derate study where they fit, and the first rule
# that matches decides.
set advance_pattern {^u_sequencer\.(band_valid_q|res_ready_q)}
set sram_enables    {ce_in we_in ren_in wen_in}
set regfile_reads   {raddr_in ren_in}

proc point {pin} {
    if {[get_property $pin is_port]} {
        return [list port [get_full_name $pin] {} {}]
    }
    set cell [get_cells -of_objects $pin]
    return [list cell [get_full_name $cell] [get_property $cell ref_name] [get_property $pin lib_pin_name]]
}

# The unit is the first u_ level of the path, below the channel slice.
proc unit_of {name} {
    set unit {}
    foreach part [lrange [split $name .] 0 end-1] {
        lappend unit [regsub {^g_slice\[[0-9]+\]$} $part {g_slice}]
        if {[string match u_* $part] && $part ne "u_slice"} break
    }
    if {![llength $unit]} { return top }
    join $unit .
}

proc port_group {name} {
    switch -regexp -- $name {
        {^act_}    { return activation }
        {^wgt_}    { return weight }
        {^res_}    { return result }
        {^axi_}    { return AXI }
        {^scan_}   { return scan }
        {rst_n$}   { return reset }
        default    { return other }
    }
}

proc class_of {start end start_clock end_clock} {
    lassign $start start_kind start_name start_ref
    lassign $end end_kind end_name end_ref end_pin
    set start_name [local_name $start_name]
    set end_name [local_name $end_name]
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return "$start_clock to $end_clock"
    }

    # Ports
    if {$start_kind eq "port"} {
        if {$end_kind eq "port"} { return "input port to output port" }
        return "input port to register, [port_group $start_name]"
    }
    if {$end_kind eq "port"} {
        return "register to output port, [port_group $end_name]"
    }

    # SRAM reads
    switch $start_ref {
        fakeram_256x64 {
            if {[regexp {\.u_bank\.hold_q\[} $end_name] && $end_pin eq "D"} {
                return "macro read data into the hold register"
            }
            if {[string match u_window.* $end_name]} { return "bank read to input window" }
            return "fakeram_256x64 read, other"
        }
        fakeram_256x128 {
            if {[string match *.u_weight_transform.* $end_name]} { return "weight read to weight transform" }
            return "fakeram_256x128 read, other"
        }
        fakeregfile_128x64 {
            if {[string match *.u_accumulator.read_word* $end_name]} { return "accumulator read" }
            return "fakeregfile_128x64 read, other"
        }
    }

    # SRAM inputs
    set advance [regexp $::advance_pattern $start_name]
    switch $end_ref {
        fakeram_256x64 - fakeram_256x128 - fakeregfile_128x64 {
            set port [regsub {\[[0-9]+\]$} $end_pin {}]
            if {$advance && $port in $::sram_enables} { return "advance to SRAM enables" }
            if {$end_ref eq "fakeregfile_128x64"} {
                if {$port eq "wdata_in" && [regexp {\.u_accumulator\.(read_word|sum_data)} $start_name]} {
                    return "accumulator add to write data"
                }
                if {$port in $::regfile_reads} { return "into fakeregfile_128x64 read pins" }
                return "into fakeregfile_128x64 write pins"
            }
            return "into $end_ref"
        }
    }

    # Registers and clock gates
    if {$advance} {
        if {[string match ICG* $end_ref]} { return "advance to clock-gate enables" }
        return "advance to registers"
    }
    if {[regexp {\.u_bank\.hold_q\[} $start_name] && [string match u_window.* $end_name] && $end_pin eq "D"} {
        return "hold register into the input window"
    }
    if {[regexp {\.u_multiplier_array\.(.*)$} $end_name -> inner]} {
        switch -regexp -- $inner {
            {\.u_multiplier\.product\[}             { return "multiplier array, products" }
            {\.tile_value\[}                        { return "multiplier array, activation tile" }
            {(^|\.)(shadow|active)_[ab]|\.weight\[} { return "multiplier array, weights" }
        }
        return "multiplier array, other"
    }
    switch -glob $end_name {
        u_result.res_data*        { return "requantization into the result register" }
        u_transform.*             { return "input transform" }
        *.u_weight_transform.*    { return "weight transform" }
        *.u_inverse_transform.*   { return "inverse transform" }
    }
    return "other [unit_of $end_name]"
}

# ------------------------------------------------------------------------------
# Worst setup path through a cell
# ------------------------------------------------------------------------------
# A register counts the paths that it launches and those that it captures.
# A cell with no constrained path in the functional mode keeps an empty
# record.
proc clock_name {clock} {
    if {$clock in {"" NULL}} { return "" }
    get_name $clock
}

proc worst_path {cell} {
    if {[get_property $cell is_sequential]} {
        set searches [list [list -from $cell] [list -to $cell]]
    } else {
        set searches {}
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            lappend searches [list -through $pin]
        }
    }
    set worst {}
    foreach search $searches {
        foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$search] {
            set slack [get_property $path slack]
            if {[llength $worst] && $slack >= [lindex $worst 0]} continue
            set worst [list $slack [get_property $path startpoint] [get_property $path endpoint] \
                           [clock_name [get_property $path startpoint_clock]] \
                           [clock_name [get_property $path endpoint_clock]]]
        }
    }
    if {![llength $worst]} { return {} }
    lassign $worst slack start end start_clock end_clock
    list $slack [get_full_name $start] [get_full_name $end] [class_of [point $start] [point $end] $start_clock $end_clock]
}

# Clock network cells drive a pin that carries a clock.
proc on_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} { return 1 }
    }
    return 0
}

# Setup slack of the whole design: worst, total and count of failing ends
proc design_slack {} {
    set worst inf
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
        set worst [expr {min($worst, $slack)}]
    }
    if {$worst == inf} {
        foreach path [find_timing_paths -path_delay max -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    list $worst $total $failing
}

# ------------------------------------------------------------------------------
# As built
# ------------------------------------------------------------------------------
set summary [list [list corner $corner] [list database $database] [list slvt_cells [llength $slvt]]]
proc add_power {label} {
    set names {internal switching leakage total}
    set groups {design sequential combinational clock macro pad}
    set values [sta::design_power $::scene]
    if {[llength $values] != [llength $names] * [llength $groups]} {
        fail "design power gave [llength $values] figures, not [expr {[llength $names] * [llength $groups]}]"
    }
    foreach group $groups {
        set leakage [lindex $values [expr {[lsearch $groups $group] * 4 + 2}]]
        lappend ::summary [list leakage_${label}_$group $leakage]
    }
}
add_power built

set records [dict create]
foreach cell $slvt {
    set name [get_full_name $cell]
    set clock [on_clock $cell]
    set path {}
    if {$timed && !$clock} {
        set path [worst_path $cell]
    }
    dict set records $name [list [get_property $cell ref_name] [get_property $cell is_sequential] $clock \
                                [lindex [sta::instance_power $cell $scene] 2] $path]
}
if {$timed} {
    lassign [design_slack] worst total failing
    lappend summary [list setup_worst_built $worst] [list setup_total_built $total] [list setup_failing_built $failing]
    puts [format "Setup at SS as built: worst %.2f ps, total %.2f ps, %d failing ends" $worst $total $failing]
}

# ------------------------------------------------------------------------------
# Same cells as LVT
# ------------------------------------------------------------------------------
# Every SLVT cell takes its LVT twin in this session only. The database is
# never written, so the layout stays as built.
foreach cell $slvt {
    replace_cell $cell [dict get $twins [get_property $cell ref_name]]
}
add_power lvt

set lvt_slack [dict create]
set lvt_leakage [dict create]
foreach cell $slvt {
    set name [get_full_name $cell]
    dict set lvt_leakage $name [lindex [sta::instance_power $cell $scene] 2]
    if {$timed && ![lindex [dict get $records $name] 2]} {
        dict set lvt_slack $name [lindex [worst_path $cell] 0]
    }
}
if {$timed} {
    lassign [design_slack] worst total failing
    lappend summary [list setup_worst_lvt $worst] [list setup_total_lvt $total] [list setup_failing_lvt $failing]
    puts [format "Setup at SS with LVT twins: worst %.2f ps, total %.2f ps, %d failing ends" $worst $total $failing]
}

# ------------------------------------------------------------------------------
# Swap back by slack
# ------------------------------------------------------------------------------
# From the layout as built, each SLVT cell in turn, the one with the most
# setup slack first, takes its LVT twin and keeps it while its worst path
# stays at the stages' setup target. The session ends with the design timed
# again as a whole.
set returned [dict create]
if {$timed} {
    source $root/flow/targets.tcl
    set order {}
    foreach cell $slvt {
        set name [get_full_name $cell]
        replace_cell $cell [lindex [dict get $records $name] 0]
        set path [lindex [dict get $records $name] 4]
        lappend order [list $cell [expr {[llength $path] ? [lindex $path 0] : inf}]]
    }
    set kept 0
    foreach entry [lsort -real -decreasing -index 1 $order] {
        set cell [lindex $entry 0]
        set name [get_full_name $cell]
        set master [lindex [dict get $records $name] 0]
        if {[lindex [dict get $records $name] 2]} {
            incr kept
            continue
        }
        replace_cell $cell [dict get $twins $master]
        set path [worst_path $cell]
        if {[llength $path] && [lindex $path 0] < $setup_target} {
            replace_cell $cell $master
            incr kept
        } else {
            dict set returned $name 1
        }
    }
    add_power kept
    lassign [design_slack] worst total failing
    lappend summary [list setup_target $setup_target] [list kept_cells $kept] \
        [list setup_worst_kept $worst] [list setup_total_kept $total] [list setup_failing_kept $failing]
    puts [format "Setup at SS with %d cells kept SLVT: worst %.2f ps, total %.2f ps, %d failing ends" \
        $kept $worst $total $failing]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# One line a cell: name, master, register, clock network, leakage as built and
# as LVT in W, then setup slack in ps, its start, end and class, the slack
# with LVT twins, and 1 where the swap back by slack took the LVT twin.
# Timing fields are - where not timed.
set channel [open $out.tsv w]
puts $channel [join {name master register clock leakage leakage_lvt slack start end class slack_lvt returned} \t]
dict for {name record} $records {
    lassign $record master register clock leakage path
    set row [list $name $master $register $clock $leakage [dict get $lvt_leakage $name]]
    if {[llength $path]} {
        set lvt [dict get $lvt_slack $name]
        lappend row {*}$path [expr {$lvt eq "" ? "-" : $lvt}]
    } else {
        lappend row - - - [expr {$clock ? "clock network" : ($timed ? "no functional path" : "-")}] -
    }
    lappend row [expr {!$timed ? "-" : [dict exists $returned $name]}]
    puts $channel [join $row \t]
}
close $channel

set channel [open $out.summary w]
foreach entry $summary {
    puts $channel [join $entry \t]
}
close $channel
puts "wrote $out.tsv and $out.summary"
