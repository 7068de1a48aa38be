# ==============================================================================
# vt_cells.tcl
# SLVT counts by step and swaps to LVT
# ==============================================================================

# Taps and fillers hold no logic and are left out of the counts, as in the
# SLVT share check of the netlist.
proc vt_logic_master {name} {
    expr {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]}
}

# Each step's line goes to the stage's own file, which the stage writes anew
# on every run, so that the trace never holds a line of an earlier run.
proc vt_note {results stage step} {
    set low 0
    set super 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![vt_logic_master $name]} continue
        if {[string match *_ASAP7_75t_SL $name]} {
            incr super
        } elseif {[string match *_ASAP7_75t_L $name]} {
            incr low
        }
    }
    set line [format "%-34s %8d %8d %7.2f%%" $step $low $super [expr {100.0 * $super / ($low + $super)}]]
    puts "SLVT after $step: $super of [expr {$low + $super}] cells"
    set file $results/vt_$stage.txt
    if {![info exists ::vt_files_started] || $file ni $::vt_files_started} {
        lappend ::vt_files_started $file
        set handle [open $file w]
    } else {
        set handle [open $file a]
    }
    puts $handle $line
    close $handle
}

# SLVT cells barred from repair, or free again but for the cells that
# repair never uses
proc vt_bar_slvt {} {
    set_dont_use *_ASAP7_75t_SL
}

proc vt_allow_slvt {} {
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $::repair_dont_use
}

# Instance names hold bus indices, which get_cells would read as a pattern
proc vt_cell {name} {
    get_cells [string map {[ \\[ ] \\]} $name]
}

# Worst setup slack through a cell, over every scene
proc vt_cell_slack {cell} {
    set worst INF
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# SLVT cells back to LVT by slack, the cells with the most slack first. A
# swap stands only while the worst setup path through the cell keeps the
# margin, and is taken back otherwise.
proc vt_swap_back {margin} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} continue
        if {![vt_logic_master $name] || [$inst isDoNotTouch]} continue
        set cell [vt_cell [$inst getName]]
        set slack [vt_cell_slack $cell]
        if {$slack ne "INF" && $slack < $margin} continue
        lappend candidates [list [expr {$slack eq "INF" ? 1e9 : $slack}] [$inst getName] $name $twin]
    }

    set kept 0
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name master twin
        set cell [vt_cell $name]
        replace_cell $cell $twin
        set slack [vt_cell_slack $cell]
        if {$slack ne "INF" && $slack < $margin} {
            replace_cell $cell $master
            incr kept
        } else {
            incr swapped
        }
    }
    puts [format "SLVT swap back at %.1f ps: %d of %d cells tried swapped to LVT, %d kept" \
        $margin $swapped [llength $candidates] $kept]
}
