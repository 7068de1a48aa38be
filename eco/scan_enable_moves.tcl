# ==============================================================================
# scan_enable_moves.tcl
# Spare scan-enable loads off the scan_en port net
# ==============================================================================

# The spare flops nearest the pin and the buffers that serve only the other
# spare flops hang on the port's own net, which then presents about 24 fF in
# the slow view. Each of them moves to the nearest net of the design's tree,
# so that the port drives the tree's root alone. scan_en is held by case
# analysis in both modes, so only slew and capacitance are judged on the new
# loads.
set scan_port_net [[$eco_block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Loads of the port net
# ------------------------------------------------------------------------------
set scan_roots {}
set scan_spare_loads {}
foreach term [$scan_port_net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
        if {![string match spare_* [$inst getName]]} {
            error "ECO: [$inst getName] is a design flop on the scan_en port net"
        }
        lappend scan_spare_loads [list [$inst getName] [[$term getMTerm] getName]]
    } elseif {[regexp {^BUF} [$master getName]]} {
        lappend scan_roots $inst
    } else {
        error "ECO: [$inst getName] ([$master getName]) on the scan_en port net is no buffer or flop"
    }
}

# A buffer on the port net whose flops are all spares serves the spares
# alone and moves with them. The others are the roots of the design's tree.
proc scan_flops_below {net} {
    set flops {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend flops [$inst getName]
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend flops {*}[scan_flops_below [[$inst findITerm Y] getNet]]
        }
    }
    return $flops
}

set design_roots {}
foreach buffer $scan_roots {
    set flops [scan_flops_below [[$buffer findITerm Y] getNet]]
    if {[llength $flops] && ![llength [lsearch -all -inline -not $flops spare_*]]} {
        lappend scan_spare_loads [list [$buffer getName] A]
    } else {
        lappend design_roots $buffer
    }
}
if {![llength $design_roots]} {
    error "ECO: scan_en drives no buffer tree of design flops"
}

# ------------------------------------------------------------------------------
# Nets of the design tree
# ------------------------------------------------------------------------------
# Every net below the roots, with the centres of the cells on it
set tree_nets [dict create]
set pending [lmap buffer $design_roots {[$buffer findITerm Y] getNet}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $tree_nets [$net getName]]} continue
    set points {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend points [eco_centre $inst]
        if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    dict set tree_nets [$net getName] $points
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
foreach load $scan_spare_loads {
    lassign $load name pin
    lassign [eco_centre [eco_find_inst $name]] x y
    set best ""
    set best_distance ""
    dict for {net points} $tree_nets {
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    eco_note [format "scan_en: %s/%s to %s (%.1f um)" $name $pin $best [expr {double($best_distance) / $eco_units}]]
    eco_connect $name $pin $best
}
