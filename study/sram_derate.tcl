# ==============================================================================
# sram_derate.tcl
# SRAM corner derate study of the routed database
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

set root     [file normalize [file join [file dirname [info script]] ..]]
set corner   [setting STUDY_CORNER ""]
set mode     [setting STUDY_MODE func]
set top      [setting DESIGN_TOP electra_wce]
set database [setting STUDY_DB $root/build/pnr/6_final.odb]
set spef_dir [setting STUDY_SPEF_DIR $root/build/signoff/$top/parasitics]
set wires    [setting STUDY_WIRES spef]
set out_dir  [setting STUDY_DIR $root/build/study]
set threads  [setting STUDY_THREADS 4]

switch $corner {
    slow    { set tag SS }
    fast    { set tag FF }
    default { error "STUDY_CORNER is $corner, not slow or fast" }
}
switch $mode {
    func    { set sdc [setting FUNC_SDC $root/constraints/electra_wce_func.sdc] }
    shift   { set sdc [setting SHIFT_SDC $root/constraints/electra_wce_shift.sdc] }
    default { error "STUDY_MODE is $mode, not func or shift" }
}
set spef       $spef_dir/$tag.spef
set ratios     $out_dir/sram_derates.tcl
set prefix     $out_dir/sram_derate_${mode}_$corner
set paths_file ${prefix}_paths.rpt
# A database before routing is timed on the placement estimate of its wires.
switch $wires {
    spef      { set needed [list $database $spef $sdc $ratios] }
    placement { set needed [list $database $sdc $ratios] }
    default   { error "STUDY_WIRES is $wires, not spef or placement" }
}
foreach file $needed {
    if {![file readable $file]} { error "missing input $file" }
}

# ------------------------------------------------------------------------------
# Corner ratios of the kit
# ------------------------------------------------------------------------------
source $ratios
foreach arc {delay_late delay_early setup hold} {
    if {![info exists sram_ratio($corner,$arc)] || ![string is double -strict $sram_ratio($corner,$arc)]} {
        error "$ratios gives no $arc ratio for $corner"
    }
}

# One run of the study keeps the design-wide cell OCV of the constraints on
# the SRAMs, as a real corner view of them would carry it.
set ocv {}
set constraints [open $sdc]
foreach line [split [read $constraints] \n] {
    if {[regexp {^\s*set_timing_derate\s+-cell_delay\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
        dict set ocv $side $value
    }
}
close $constraints
if {![dict exists $ocv early] || ![dict exists $ocv late]} {
    error "$sdc sets no design-wide -cell_delay derate on both sides"
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
set ::env(PNR_THREADS) $threads
source $root/flow/corner.tcl
set_thread_count $threads

read_db $database
if {$wires eq "spef"} {
    read_spef $spef
} else {
    source $::env(KIT_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

set ::clock_tree_built 1
read_sdc $sdc
if {$wires eq "placement"} {
    estimate_parasitics -placement
}

# Analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------------------
# Object groups
# ------------------------------------------------------------------------------
proc names {objects} {
    set found {}
    foreach object $objects { dict set found [get_full_name $object] 1 }
    return $found
}

proc required {label objects} {
    if {[llength $objects] == 0} { error "no objects for $label" }
    puts [format "%-44s %6d" $label [llength $objects]]
    return $objects
}

set memories {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set clock_pins [names [all_registers -clock_pins]]
set enable_pins {ce_in we_in ren_in wen_in}
set sram_enables {}
foreach memory $memories {
    set macros($memory) [required "$memory macros" [get_cells -filter "ref_name == $memory" *]]
    set inputs($memory) {}
    foreach pin [get_pins -of_objects $macros($memory) -filter "direction == input"] {
        if {[dict exists $clock_pins [get_full_name $pin]]} continue
        lappend inputs($memory) $pin
        if {[get_property $pin lib_pin_name] in $enable_pins} { lappend sram_enables $pin }
    }
    required "$memory inputs" $inputs($memory)
}
required "SRAM enables" $sram_enables

# The register file's write pins are checked against wclk and its read
# pins against rclk. The two clock pins can be placed on separate clock
# taps, so the pins are kept apart. The timer does not count wclk as a
# register clock, since nothing is launched from it, so wclk is among the
# inputs above and is skipped here.
set regfile_pins {
    wdata_in write waddr_in write wen_in write wmask_in write
    raddr_in read  ren_in   read
}
set regfile_inputs(write) {}
set regfile_inputs(read) {}
foreach pin $inputs(fakeregfile_128x64) {
    if {[get_property $pin is_clock]} continue
    set port [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
    if {![dict exists $regfile_pins $port]} { error "no class for register file pin [get_full_name $pin]" }
    lappend regfile_inputs([dict get $regfile_pins $port]) $pin
}
required "register file write pins" $regfile_inputs(write)
required "register file read pins" $regfile_inputs(read)
set write_data [required "register file write data" \
                    [get_pins -of_objects $macros(fakeregfile_128x64) -filter "name =~ wdata_in*"]]
set gate_enables [required "clock-gate enables" \
                      [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]]

# Anchored names take the engine's instance in front, INST_PREFIX (core.)
# in a derivative's top.
set engine [expr {[info exists ::env(INST_PREFIX)] ? $::env(INST_PREFIX) : ""}]
set registers [all_registers -cells]
proc registers {pattern} {
    set found {}
    foreach cell $::registers {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    return [required "registers $pattern" $found]
}
set window_registers     [registers "${engine}u_window.*"]
set hold_registers       [registers {*.u_bank.hold_q*}]
set hold_data_pins       [required "hold register data pins" [get_pins -of_objects $hold_registers -filter "name == D"]]
# The hold register's scan output also feeds window registers, and those
# links end at SI, so the class from it ends at the data pins alone.
set window_data_pins     [required "input window data pins" [get_pins -of_objects $window_registers -filter "name == D"]]
set transform_registers  [registers {*.u_weight_transform.*}]
set multiplier_registers [registers {*.u_multiplier_array.*}]
set advance_registers    [concat [registers "${engine}u_sequencer.band_valid_q*"] [registers "${engine}u_sequencer.res_ready_q*"]]
set read_registers       [registers {*.u_accumulator.read_word*}]
set adder_registers      [concat $read_registers [registers {*.u_accumulator.sum_data*}]]
set input_ports          [required "input ports" [all_inputs -no_clocks]]
set output_ports         [required "output ports" [all_outputs]]

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------
# A class is a rule for each end of its paths: any, cells, pins or ports by
# name, or a clock. Its search passes the same objects as -from and -to, so
# its worst path is the timer's own, with no path limit in between. A path
# may fall into several classes, and other takes the paths of none.
set classes {}
proc class {name from_kind from_objects to_kind to_objects} {
    set ::class_from($name) [list $from_kind $from_objects [names $from_objects]]
    set ::class_to($name)   [list $to_kind $to_objects [names $to_objects]]
    lappend ::classes $name
}

class "accumulator read"                        cell  $macros(fakeregfile_128x64) cell  $read_registers
class "accumulator add to write data"           cell  $adder_registers            pin   $write_data
class "bank read to input window"               cell  $macros(fakeram_256x64)     cell  $window_registers
class "macro read data into the hold register"  cell  $macros(fakeram_256x64)     pin   $hold_data_pins
class "hold register into the input window"     cell  $hold_registers             pin   $window_data_pins
class "weight read to weight transform"         cell  $macros(fakeram_256x128)    cell  $transform_registers
class "into fakeram_256x64"                     any   {}                          pin   $inputs(fakeram_256x64)
class "into fakeram_256x128"                    any   {}                          pin   $inputs(fakeram_256x128)
class "into fakeregfile_128x64 write pins"      any   {}                          pin   $regfile_inputs(write)
class "into fakeregfile_128x64 read pins"       any   {}                          pin   $regfile_inputs(read)
class "advance to SRAM enables"                 cell  $advance_registers          pin   $sram_enables
class "advance to clock-gate enables"           cell  $advance_registers          pin   $gate_enables
class "input port to register"                  port  $input_ports                any   {}
class "register to output port"                 any   {}                          port  $output_ports
class "multiplier array"                        any   {}                          cell  $multiplier_registers
class "clk to ctl_clk"                          clock [get_clocks clk]            clock [get_clocks ctl_clk]
class "ctl_clk to clk"                          clock [get_clocks ctl_clk]        clock [get_clocks clk]

# Path objects do not outlive the next search, so each is kept as
# {slack start end start_clock end_clock}.
proc records {paths} {
    set found {}
    foreach path $paths {
        set clocks {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path $property]
            lappend clocks [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
        }
        lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]] {*}$clocks]
    }
    return [lsort -real -index 0 $found]
}

proc owner {name} {
    set slash [string last / $name]
    if {$slash < 0} { return [list port $name] }
    return [list cell [string range $name 0 [expr {$slash - 1}]]]
}

proc end_matches {rule name clock} {
    lassign $rule kind objects lookup
    switch $kind {
        any   { return 1 }
        clock { return [dict exists $lookup $clock] }
        pin   { return [dict exists $lookup $name] }
        default {
            lassign [owner $name] owner_kind owner_name
            return [expr {$owner_kind eq $kind && [dict exists $lookup $owner_name]}]
        }
    }
}

proc path_classes {record} {
    lassign $record slack start end start_clock end_clock
    set found {}
    foreach name $::classes {
        if {[end_matches $::class_from($name) $start $start_clock] && [end_matches $::class_to($name) $end $end_clock]} {
            lappend found $name
        }
    }
    return $found
}

# Endpoints that a class from any start takes whole have no path of other.
proc taken_whole {end end_clock} {
    foreach name $::classes {
        if {[lindex $::class_from($name) 0] eq "any" && [end_matches $::class_to($name) $end $end_clock]} { return 1 }
    }
    return 0
}

proc first_other {records} {
    foreach record $records {
        if {[llength [path_classes $record]] == 0} { return $record }
    }
    return ""
}

proc search_arguments {name} {
    set arguments {}
    lassign $::class_from($name) kind objects
    if {$kind ne "any"} { lappend arguments -from $objects }
    lassign $::class_to($name) kind objects
    if {$kind ne "any"} { lappend arguments -to $objects }
    return $arguments
}

# Worst three paths of a named class, to three different endpoints
proc class_paths {name side} {
    set found [records [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
                            {*}[search_arguments $name]]]
    if {[llength $found] == 0} { error "class $name has no $side path" }
    foreach record $found {
        if {$name ni [path_classes $record]} { error "class $name: its search gave a path outside it, $record" }
    }
    return [lrange $found 0 2]
}

# Every endpoint's paths are read in slack order, four at a time. Where all
# of those belong to named classes, a path of other there can be no worse
# than the last one read, so the endpoint is read deeper until that bound
# passes the worst path of other found, or its paths run out.
proc other_paths {side} {
    set depth 4
    set by_endpoint [dict create]
    foreach record [records [find_timing_paths -path_delay $side -group_path_count 100000000 \
                                 -endpoint_path_count $depth -unique_paths_to_endpoint]] {
        dict lappend by_endpoint [lindex $record 2] $record
    }
    set all_worst inf
    set others {}
    set open {}
    dict for {end found} $by_endpoint {
        set all_worst [expr {min($all_worst, [lindex $found 0 0])}]
        if {[taken_whole $end [lindex $found 0 4]]} continue
        set other [first_other $found]
        if {$other ne ""} {
            lappend others $other
        } elseif {[llength $found] == $depth} {
            dict set open $end [lindex $found end 0]
        }
    }
    set ::endpoint_worst($side) [dict map {end found} $by_endpoint { lindex $found 0 }]
    set ::all_worst($side) $all_worst

    set others [lsort -real -index 0 $others]
    set deepened 0
    while {[dict size $open] > 0} {
        set worst [expr {[llength $others] ? [lindex $others 0 0] : inf}]
        set depth [expr {$depth * 4}]
        set still {}
        dict for {end bound} $open {
            if {$bound >= $worst} continue
            incr deepened
            lassign [owner $end] kind
            set target [expr {$kind eq "port" ? [get_ports $end] : [get_pins $end]}]
            set found [records [find_timing_paths -path_delay $side -to $target -group_path_count $depth \
                                    -endpoint_path_count $depth -unique_paths_to_endpoint]]
            set other [first_other $found]
            if {$other ne ""} {
                set others [lsort -real -index 0 [concat $others [list $other]]]
            } elseif {[llength $found] == $depth} {
                dict set still $end [lindex $found end 0]
            }
        }
        set open $still
    }
    puts "other, $side: [dict size $by_endpoint] endpoints, $deepened read deeper"
    if {[llength $others] == 0} { error "class other has no $side path" }
    return [lrange $others 0 2]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
proc derate_srams {delay_late delay_early setup hold} {
    foreach memory $::memories {
        set cells [get_lib_cells */$memory]
        set_timing_derate -cell_delay -late  $delay_late  $cells
        set_timing_derate -cell_delay -early $delay_early $cells
        set_timing_derate -cell_check -late  $setup       $cells
        set_timing_derate -cell_check -early $hold        $cells
    }
}

set delay_late  $sram_ratio($corner,delay_late)
set delay_early $sram_ratio($corner,delay_early)
set run_settings(study) [list $delay_late $delay_early $sram_ratio($corner,setup) $sram_ratio($corner,hold)]
set run_settings(ocv)   [list [expr {$delay_late * [dict get $ocv late]}] [expr {$delay_early * [dict get $ocv early]}] \
                             $sram_ratio($corner,setup) $sram_ratio($corner,hold)]

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
proc note {text} {
    set channel [open $::paths_file a]
    puts $channel $text
    close $channel
}

proc report_path {title side from end} {
    lassign [owner $end] kind
    set target [expr {$kind eq "port" ? [get_ports $end] : [get_pins $end]}]
    note "==== $title"
    report_checks -path_delay $side {*}$from -to $target -format full_clock_expanded -digits 2 >> $::paths_file
}

# Start of a report of one path: the class's own start objects, or the
# path's start cell or port where the class takes any start.
proc start_arguments {name record} {
    if {$name ne "other" && [lindex $::class_from($name) 0] ne "any"} {
        return [list -from [lindex $::class_from($name) 1]]
    }
    lassign [owner [lindex $record 1]] kind start
    return [list -from [expr {$kind eq "port" ? [get_ports $start] : [get_cells $start]}]]
}

set checks {max setup min hold}
close [open $paths_file w]
set sample(max) [lindex [class_paths "accumulator add to write data" max] 0 2]
set regfile_holds [lsort -real -index 0 [concat [class_paths "into fakeregfile_128x64 write pins" min] \
                                                [class_paths "into fakeregfile_128x64 read pins" min]]]
set sample(min) [lindex $regfile_holds 0 2]

foreach {run description} {
    signoff "constraints as written"
    study   "kit ratio in place of the SRAM derate"
    ocv     "kit ratio times the cell OCV of the constraints"
} {
    if {$run ne "signoff"} { derate_srams {*}$run_settings($run) }
    puts "run $run: $description"

    # The same SRAM check under each derate shows how the check derate acts.
    foreach side {max min} {
        report_path "sample SRAM check ($side), $run derate" $side {} $sample($side)
    }

    foreach {side check} $checks {
        foreach name $classes {
            set worst($run,$side,$name) [class_paths $name $side]
        }
        set worst($run,$side,other) [other_paths $side]
        set worst($run,$side,all) $all_worst($side)

        set overall inf
        foreach name [concat $classes other] {
            set overall [expr {min($overall, [lindex $worst($run,$side,$name) 0 0])}]
        }
        if {abs($overall - $all_worst($side)) > 1e-3} {
            error "classes miss paths: their worst $check slack is $overall, every endpoint gives $all_worst($side)"
        }

        if {$run eq "signoff"} {
            set channel [open ${prefix}_${check}_endpoints.tsv w]
            dict for {end record} $endpoint_worst($side) {
                puts $channel [format "%s\t%.4f\t%s" $end [lindex $record 0] [lindex $record 1]]
            }
            close $channel
        }

        # A path in several failing classes is reported once, under the first.
        set reported {}
        foreach name [concat $classes other] {
            foreach record $worst($run,$side,$name) {
                lassign $record slack start end
                if {$slack >= 0} continue
                if {[dict exists $reported $start,$end]} {
                    note "==== $name, $check, $run derate, endpoint $end: reported above under [dict get $reported $start,$end]\n"
                    continue
                }
                dict set reported $start,$end $name
                report_path "$name, $check, $run derate, endpoint $end" $side [start_arguments $name $record] $end
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set rule [string repeat - 160]
set row_format "%-40s %-6s %-5s %10s %10s %10s  %s"
set lines [list \
    "Worst slack in ps by path class, mode $mode, corner $corner ($tag)" \
    "sign-off:  constraints as written" \
    [format "study:     SRAM delay late %.4f, early %.4f, setup check %.4f, hold check %.4f" {*}$run_settings(study)] \
    [format "study+OCV: SRAM delay late %.4f, early %.4f, checks as in study" {*}[lrange $run_settings(ocv) 0 1]] \
    "" \
    [format $row_format class corner check sign-off study study+OCV "endpoint of the worst study path"] \
    $rule]
foreach {side check} $checks {
    foreach name [concat $classes other] {
        set row [list $name $corner $check]
        foreach run {signoff study ocv} {
            lappend row [format %.2f [lindex $worst($run,$side,$name) 0 0]]
        }
        lappend lines [format $row_format {*}$row [lindex $worst(study,$side,$name) 0 2]]
    }
    set row [list "every endpoint" $corner $check]
    foreach run {signoff study ocv} {
        lappend row [format %.2f $worst($run,$side,all)]
    }
    lappend lines [format $row_format {*}$row ""] $rule
}

# Verdict
# Every class must keep at least 0 ps in each of the three runs, so that
# neither the kit's ratios nor the OCV on them leaves an SRAM path failing.
set failing {}
foreach {side check} $checks {
    foreach name [concat $classes other] {
        foreach run {signoff study ocv} {
            set slack [lindex $worst($run,$side,$name) 0 0]
            if {$slack < 0} {
                lappend failing [format "%s, %s, %s run, %.2f ps" $name $check $run $slack]
            }
        }
    }
}
lappend lines ""
if {[llength $failing]} {
    lappend lines "CHECK FAILED: [llength $failing] class results below 0 ps, mode $mode, corner $corner ($tag)"
    foreach entry $failing {
        lappend lines "  $entry"
    }
} else {
    lappend lines "CHECK PASSED: every class at least 0 ps in every run, mode $mode, corner $corner ($tag)"
}

set channel [open ${prefix}.txt w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
puts "wrote ${prefix}.txt and $paths_file"
if {[llength $failing]} {
    exit 1
}
