# ==============================================================================
# report_sram_clocks.tcl
# SRAM clock arrivals against the register mean
# ==============================================================================

set database $::env(CLOCKS_DB)
set corner   $::env(CLOCKS_CORNER)
set out_dir  $::env(CLOCKS_DIR)
set sdc      $::env(FUNC_SDC)
foreach file [list $database $sdc] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

source [file dirname [info script]]/corner.tcl
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# A routed database is extracted. A database that is only placed is
# estimated, with the clock wires on M5 as in the flow.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

set ::clock_tree_built 1
read_sdc $sdc
if {$routed} {
    set spef $out_dir/sram_clocks_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    source $::env(KIT_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
# The rising edge is read on its own. The plain arrival_max of a clock pin
# is the falling edge, half a period later.
proc arrival {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
        error "[get_full_name $pin] is not clocked by clk alone"
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "[get_full_name $pin] has no clock arrival"
    }
    list $late $early [expr {($late + $early) / 2.0}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers of clk
set flops [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*" [all_registers -clock clk -edge_triggered -cells]]
set register_pins [get_pins -of_objects $flops -filter "is_register_clock == 1"]
if {[llength $register_pins] != [llength $flops] || ![llength $flops]} {
    error "[llength $flops] flops of clk with [llength $register_pins] clock pins"
}
set register_late {}
set register_early {}
set register_mid {}
foreach pin $register_pins {
    lassign [arrival $pin] late early mid
    lappend register_late $late
    lappend register_early $early
    lappend register_mid $mid
}
set register_mean [mean $register_mid]

# SRAM clock pins
set sram_kinds {
    fakeram_256x64     clk  "phase bank clk"
    fakeram_256x128    clk  "weight SRAM clk"
    fakeregfile_128x64 wclk "register file wclk"
    fakeregfile_128x64 rclk "register file rclk"
}
set rows {}
foreach {memory pin_name kind} $sram_kinds {
    set cells [get_cells -filter "ref_name == $memory" *]
    if {![llength $cells]} {
        error "no $memory macro in $database"
    }
    foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $cells] {
        set pin [get_pins -of_objects $cell -filter "name == $pin_name"]
        if {[llength $pin] != 1} {
            error "[get_full_name $cell] has no pin $pin_name"
        }
        lassign [arrival $pin] late early mid
        lappend rows [list $kind [get_full_name $pin] $late $early $mid [expr {$register_mean - $mid}]]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set lines {}
lappend lines "SRAM clock arrivals, corner $corner ($tag), mode func"
lappend lines "Database    $database"
lappend lines "Parasitics  $parasitics"
lappend lines "Arrival is the rising edge of clk at the pin, late (max) and early (min) under the"
lappend lines "derates of the constraints, and mid is their mean. Advance is the register mean"
lappend lines "minus the pin's mid arrival, positive where the pin is clocked earlier."
lappend lines [format "Registers of clk  %d flops, mean arrival %.1f ps (max %.1f ps, min %.1f ps)" \
    [llength $register_pins] $register_mean [mean $register_late] [mean $register_early]]
lappend lines ""

set header [format "%-20s %-58s %8s %8s %8s %14s %9s" Kind "Clock pin" "Max ps" "Min ps" "Mid ps" "Register mean" "Advance"]
set rule [string repeat - [string length $header]]
lappend lines $header $rule
foreach row $rows {
    lassign $row kind name late early mid advance
    lappend lines [format "%-20s %-58s %8.1f %8.1f %8.1f %14.1f %+9.1f" $kind $name $late $early $mid $register_mean $advance]
}
lappend lines $rule ""

set header [format "%-20s %5s %12s %12s %12s %13s" Kind Pins "Min mid ps" "Mean mid ps" "Max mid ps" "Mean advance"]
set rule [string repeat - [string length $header]]
lappend lines $header $rule
foreach {memory pin_name kind} $sram_kinds {
    set mids {}
    set advances {}
    foreach row $rows {
        if {[lindex $row 0] ne $kind} continue
        lappend mids [lindex $row 4]
        lappend advances [lindex $row 5]
    }
    lappend lines [format "%-20s %5d %12.1f %12.1f %12.1f %+13.1f" $kind [llength $mids] \
        [tcl::mathfunc::min {*}$mids] [mean $mids] [tcl::mathfunc::max {*}$mids] [mean $advances]]
}
lappend lines $rule

set report $out_dir/sram_clocks_$corner.txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "wrote $report"
