# ==============================================================================
# report_hold_buffers.tcl
# Hold buffers of a layout by endpoint class
# ==============================================================================

set database build/pnr/6_final.odb
if {[info exists ::env(HOLD_DB)]} {
    set database $::env(HOLD_DB)
}
read_db $database
set block [ord::get_db_block]

# Engine instance
# A derivative's top holds the engine one level down, under INST_PREFIX
# (core.). Units and classes are named below it, as in electra_wce, and the
# prefix must lead to the engine's control unit, so that a wrong prefix
# stops the report instead of classing every chain as other.
set engine [expr {[info exists ::env(INST_PREFIX)] ? $::env(INST_PREFIX) : ""}]
set engine_cells 0
foreach inst [$block getInsts] {
    if {[string first "${engine}u_control." [string map {\\ {}} [$inst getName]]] == 0} {
        incr engine_cells
    }
}
if {!$engine_cells} {
    error "no instance ${engine}u_control.* in $database, so INST_PREFIX '$engine' does not lead to the engine"
}

# Broken copy
# HOLD_BREAK names a buffer or delay cell whose output is cut from its net in
# memory only, so that the open-output count below can be seen to fail. The
# database on disk is never written.
if {[info exists ::env(HOLD_BREAK)] && $::env(HOLD_BREAK) ne ""} {
    set broken [$block findInst $::env(HOLD_BREAK)]
    if {$broken eq "NULL" || ![regexp {^(BUF|HB)} [[$broken getMaster] getName]]} {
        error "HOLD_BREAK: no buffer or delay cell $::env(HOLD_BREAK) in $database"
    }
    set cut 0
    foreach term [$broken getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            puts "Broken copy: [$broken getName] output cut from [[$term getNet] getName] in memory"
            $term disconnect
            incr cut
        }
    }
    if {!$cut} {
        error "HOLD_BREAK: $::env(HOLD_BREAK) has no output net to cut"
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Buffers of the routed hold stage and the tree stage's short-branch padding
proc is_hold_buffer {inst} {
    regexp {^hold([0-9]+|_branch_[0-9]+)$} [$inst getName]
}

proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        return flop
    }
    if {[regexp {^ICG} $name]} {
        return gate
    }
    if {[regexp {^TIE} $name]} {
        return tie
    }
    return logic
}

# Phase-bank macros and their read hold registers, from the wrapper's names
proc role {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {(^|\.)u_bank\.u_macro$} $name]} {
        return "phase bank"
    }
    if {[regexp {(^|\.)u_bank\.hold_q\[[0-9]+\]} $name]} {
        return "hold register"
    }
    return ""
}

proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

proc output_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

# Hold buffers
# Hold repair names every buffer that it inserts hold<N>, and the other steps
# of the flow name theirs otherwise. The masters are the same buffers that
# setup repair uses, so the name is the mark and the master is only checked.
set cells 0
set spares 0
set buffers {}
set masters [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr cells
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
    if {![is_hold_buffer $inst]} continue
    set master [$inst getMaster]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    if {![regexp {^(BUF|HB)} [$master getName]] || $inputs != 1 || $outputs != 1} {
        error "[$inst getName] is named as a hold buffer but its master [$master getName] is no buffer"
    }
    lappend buffers $inst
    dict incr masters [$master getName]
}
if {![llength $buffers]} {
    error "no hold buffer (instance hold<N>) in $database"
}

# Buffers and delay cells with an open output
# Every BUF and HB cell is counted, not only hold buffers. Spare cells are
# left open on purpose and are skipped.
proc load_count {inst} {
    set loads 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach other [[$term getNet] getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        foreach port [[$term getNet] getBTerms] {
            if {[$port getIoType] ne "INPUT"} {
                incr loads
            }
        }
    }
    return $loads
}

set open_cells {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {[load_count $inst] == 0} {
        lappend open_cells [$inst getName]
    }
}
set open_cells [lsort $open_cells]

# ------------------------------------------------------------------------------
# Clock of every register
# ------------------------------------------------------------------------------
# Each tree is walked from its port through buffers and clock gates. Any
# other cell on a clock net would leave its registers without a clock.
set clock_of [dict create]
foreach port {clk ctl_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            switch [kind $inst] {
                flop - macro {
                    dict set clock_of $inst $port
                }
                gate {
                    dict set clock_of $inst $port
                    lappend nets {*}[output_nets $inst]
                }
                default {
                    if {![regexp {^(BUF|INV|CKINV)} $master]} {
                        error "$port tree reaches [$inst getName] ($master)"
                    }
                    lappend nets {*}[output_nets $inst]
                }
            }
        }
    }
}

proc clock_of {inst} {
    if {![dict exists $::clock_of $inst]} {
        error "[$inst getName] has no clock from clk or ctl_clk"
    }
    dict get $::clock_of $inst
}

# ------------------------------------------------------------------------------
# Sources and endpoints
# ------------------------------------------------------------------------------
# A source is a register, gate or macro behind a net, kept as its clock and
# role, or an input port. An endpoint is a register, gate or macro input or
# an output port after the net. Both walks pass through logic only and keep
# their results by net.
set sources_of [dict create]
set endpoints_of [dict create]

proc sources {net} {
    if {[dict exists $::sources_of $net]} {
        return [dict get $::sources_of $net]
    }
    dict set ::sources_of $net {}
    set found {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                lappend found [list port {}]
            }
        }
    } else {
        set inst [$driver getInst]
        switch [kind $inst] {
            flop - macro - gate {
                lappend found [list [clock_of $inst] [role $inst]]
            }
            logic {
                foreach term [$inst getITerms] {
                    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                        lappend found {*}[sources [$term getNet]]
                    }
                }
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::sources_of $net $found
    return $found
}

# The unit is the first u_ level of the path in the engine, below the
# channel slice.
proc unit_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $::engine $name] == 0} {
        set name [string range $name [string length $::engine] end]
    }
    set path [lrange [split $name .] 0 end-1]
    set unit {}
    foreach part $path {
        lappend unit $part
        if {[string match u_* $part] && $part ne "u_slice"} break
    }
    if {![llength $unit]} {
        return top
    }
    join $unit .
}

# Endpoints as {kind pin clock unit role}
proc endpoints_of_pin {term} {
    set inst [$term getInst]
    set pin [regsub {\[[0-9]+\]$} [[$term getMTerm] getName] {}]
    switch [kind $inst] {
        flop - gate {
            return [list [list register $pin [clock_of $inst] [unit_of $inst] [role $inst]]]
        }
        macro {
            return [list [list [[$inst getMaster] getName] $pin [clock_of $inst] [unit_of $inst] [role $inst]]]
        }
        logic {
            set found {}
            foreach net [output_nets $inst] {
                lappend found {*}[endpoints $net]
            }
            return $found
        }
    }
    return {}
}

proc endpoints {net} {
    if {[dict exists $::endpoints_of $net]} {
        return [dict get $::endpoints_of $net]
    }
    dict set ::endpoints_of $net {}
    set found {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend found {*}[endpoints_of_pin $term]
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            lappend found [list port [$term getName] {} top {}]
        }
    }
    set found [lsort -unique $found]
    dict set ::endpoints_of $net $found
    return $found
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# A chain that reaches endpoints of several classes is counted once, under
# the first of them in this list. The order follows the hold that each class
# asks for, from the SRAM pins' 50 ps down to a register of the same clock,
# and the read path of the phase banks comes before the scan links.
set memory_pins {
    fakeram_256x64     {addr_in address wd_in "write data" ce_in enables we_in enables}
    fakeram_256x128    {addr_in address wd_in "write data" ce_in enables we_in enables}
    fakeregfile_128x64 {raddr_in address waddr_in address wdata_in "write data" wmask_in "write mask"
                        ren_in enables wen_in enables}
}
set classes {}
dict for {memory pins} $memory_pins {
    foreach kind [lsort -unique [dict values $pins]] {
        lappend classes "$memory $kind"
    }
}
lappend classes "clk to ctl_clk" "ctl_clk to clk" "input ports" "output ports" \
    "macro read data into the hold register" "hold register into the input window" "scan links" "scan enable"

proc class_of {endpoint sources} {
    lassign $endpoint kind pin clock unit role
    if {[dict exists $::memory_pins $kind]} {
        if {![dict exists $::memory_pins $kind $pin]} {
            error "no class for pin $pin of $kind"
        }
        return "$kind [dict get $::memory_pins $kind $pin]"
    }
    switch $kind/$pin {
        register/SI { return "scan links" }
        register/SE { return "scan enable" }
    }
    if {$kind eq "port"} {
        return "output ports"
    }
    if {$kind ne "register" || $pin ni {D ENA}} {
        error "no class for endpoint $endpoint"
    }
    set source_clocks [lsort -unique [lmap source $sources {lindex $source 0}]]
    set source_roles [lsort -unique [lmap source $sources {lindex $source 1}]]
    foreach source $source_clocks {
        if {$source ne "port" && $source ne $clock} {
            return "$source to $clock"
        }
    }
    if {"port" in $source_clocks} {
        return "input ports"
    }
    if {$role eq "hold register" && $pin eq "D" && "phase bank" in $source_roles} {
        return "macro read data into the hold register"
    }
    if {$unit eq "u_window" && "hold register" in $source_roles} {
        return "hold register into the input window"
    }
    return "other $unit"
}

proc rank {class} {
    set index [lsearch -exact $::classes $class]
    expr {$index < 0 ? [llength $::classes] : $index}
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# A chain starts at a hold buffer that no hold buffer drives and takes in
# every hold buffer behind it. Its sinks are the other pins on its nets.
# With HOLD_CHAINS set, each chain is also listed there, one Tcl list a line:
# first buffer, class, buffers, sink pins and every class reached.
set listing ""
if {[info exists ::env(HOLD_CHAINS)]} {
    set listing [open $::env(HOLD_CHAINS) w]
}
set table [dict create]
set chains 0
set shared_chains 0
set shared_buffers 0
set counted 0
foreach head $buffers {
    set net [input_net $head]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} continue

    incr chains
    set sources [sources $net]
    set members 0
    set sinks 0
    set reached {}
    set queue [list $head]
    while {[llength $queue]} {
        set queue [lassign $queue buffer]
        incr members
        foreach out [output_nets $buffer] {
            foreach term [$out getITerms] {
                if {![$term isInputSignal]} continue
                if {[is_hold_buffer [$term getInst]]} {
                    lappend queue [$term getInst]
                } else {
                    incr sinks
                    lappend reached {*}[endpoints_of_pin $term]
                }
            }
            foreach term [$out getBTerms] {
                incr sinks
                lappend reached [list port [$term getName] {} top {}]
            }
        }
    }
    # A chain whose last output has no load is classed as open here, and its
    # last buffer fails the open-output count. A chain with loads but no
    # endpoint is a fault of this report.
    if {![llength $reached] && $sinks == 0} {
        lappend reached open
    } elseif {![llength $reached]} {
        error "chain from [$head getName] reaches no endpoint"
    }

    set found [lsort -unique [lmap endpoint $reached {
        expr {$endpoint eq "open" ? "other (output left open)" : [class_of $endpoint $sources]}
    }]]
    set class [lindex [lsort -command {apply {{a b} {expr {[rank $a] - [rank $b]}}}} $found] 0]
    if {[llength $found] > 1} {
        incr shared_chains
        incr shared_buffers $members
    }
    if {$listing ne ""} {
        puts $listing [list [$head getName] $class $members $sinks $found]
    }
    dict incr table $class/buffers $members
    dict incr table $class/chains
    dict incr table $class/sinks $sinks
    incr counted $members
}
if {$listing ne ""} {
    close $listing
}
if {$counted != [llength $buffers]} {
    error "chains hold $counted of [llength $buffers] hold buffers"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set total [llength $buffers]
set lines {}
lappend lines "Database        $database"
lappend lines [format "Standard cells  %d, of which %d hold buffers (%.1f%%)" $cells $total [expr {100.0 * $total / $cells}]]
lappend lines [format "Spare cells     %d, none counted as hold buffers" $spares]
lappend lines [format "Open outputs    %d, buffers and delay cells that drive nothing" [llength $open_cells]]
foreach name [lrange $open_cells 0 19] {
    lappend lines "                $name"
}
if {[llength $open_cells] > 20} {
    lappend lines "                and [expr {[llength $open_cells] - 20}] more"
}
lappend lines "Masters         [join [lmap {master count} [lsort -stride 2 $masters] {format "%s %d" $master $count}] {, }]"
lappend lines [format "Chains          %d, of which %d with %d buffers reach more than one class" \
    $chains $shared_chains $shared_buffers]
lappend lines "                and count under the first of them in the table"
lappend lines ""

set header [format "%-44s %8s %7s %7s %10s" Class Buffers Share Chains "Sink pins"]
set rule [string repeat - [string length $header]]
lappend lines $header $rule
set others [lsort [lmap key [dict keys $table "other */buffers"] {string range $key 0 end-8}]]
foreach class [concat $classes $others] {
    set row [list $class 0 0.0 0 0]
    if {[dict exists $table $class/buffers]} {
        set count [dict get $table $class/buffers]
        set row [list $class $count [expr {100.0 * $count / $total}] \
                     [dict get $table $class/chains] [dict get $table $class/sinks]]
    }
    lappend lines [format "%-44s %8d %6.1f%% %7d %10d" {*}$row]
}
lappend lines $rule [format "%-44s %8d %6.1f%% %7d" total $total 100.0 $chains]

# ------------------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------------------
set limit 2000
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne ""} {
    set limit $::env(HOLD_LIMIT)
}
if {![string is integer -strict $limit] || $limit < 0} {
    error "HOLD_LIMIT is $limit, not a count of buffers"
}
lappend lines ""

# A block may also bound them as a share of its standard cells.
if {[info exists ::env(HOLD_SHARE)] && $::env(HOLD_SHARE) ne ""} {
    set share $::env(HOLD_SHARE)
    if {![string is double -strict $share] || $share <= 0} {
        error "HOLD_SHARE is $share, not a percentage"
    }
    set share_limit [expr {int(floor($share / 100.0 * $cells))}]
    lappend lines [format "Limit: %.1f%% of %d standard cells is %d buffers (%.2f%% held)" \
        $share $cells $share_limit [expr {100.0 * $total / $cells}]]
    set limit [expr {min($limit, $share_limit)}]
}
set failed [expr {$total > $limit || [llength $open_cells] > 0}]
if {$total > $limit} {
    lappend lines "CHECK FAILED: $total hold buffers, more than $limit"
}
if {[llength $open_cells]} {
    lappend lines "CHECK FAILED: [llength $open_cells] buffer or delay cell outputs drive nothing"
}

# Class limits
# HOLD_CLASS_LIMITS holds entries CLASS=COUNT separated by semicolons. One
# entry may join several classes of the table by +, and then bounds their
# sum. A name that is no class of this table fails the check, so that a
# misspelt setting cannot pass unseen.
set class_limits {}
if {[info exists ::env(HOLD_CLASS_LIMITS)]} {
    set class_limits [string trim $::env(HOLD_CLASS_LIMITS)]
}
set known [concat $classes $others]
set class_checked 0
foreach entry [split $class_limits ";"] {
    set entry [string trim $entry]
    if {$entry eq ""} continue
    if {![regexp {^([^=]+)=\s*([0-9]+)$} $entry -> names bound]} {
        error "HOLD_CLASS_LIMITS entry '$entry' is not CLASS=COUNT"
    }
    set names [lmap name [split $names +] {string trim $name}]
    set unknown 0
    foreach name $names {
        if {$name ni $known} {
            lappend lines "CHECK FAILED: class '$name' of HOLD_CLASS_LIMITS is no class of this report"
            incr unknown
        }
    }
    if {$unknown} {
        set failed 1
        continue
    }
    set count 0
    foreach name $names {
        if {[dict exists $table $name/buffers]} {
            incr count [dict get $table $name/buffers]
        }
    }
    set label [join $names " + "]
    lappend lines [format "Class limit: %s, %d buffers, at most %d" $label $count $bound]
    if {$count > $bound} {
        lappend lines "CHECK FAILED: $count hold buffers in $label, more than $bound"
        set failed 1
    }
    incr class_checked
}
if {!$failed} {
    set held [expr {$class_checked ? ", every class within its limit" : ""}]
    lappend lines "CHECK PASSED: $total hold buffers, at most $limit$held, and no open buffer output"
}

puts [join $lines \n]
if {[info exists ::env(HOLD_REPORT)]} {
    set file [open $::env(HOLD_REPORT) w]
    puts $file [join $lines \n]
    close $file
}
if {$failed} {
    exit 1
}
