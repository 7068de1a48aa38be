# ==============================================================================
# check_placed.tcl
# Constraints, legality and supplies of the placed design
# ==============================================================================

read_db $::env(CHECK_DB)
source [file dirname [info script]]/libraries.tcl

set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# The object queries are wrapped while the constraints are read, so that each
# name or pattern that finds nothing is recorded.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        if {[lsearch -glob $args -*] < 0} {
            foreach pattern [concat {*}$args] {
                if {![llength [::checked_QUERY -quiet $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        ::checked_QUERY {*}$args
    }]
}
read_sdc $::env(FUNC_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}
foreach entry [lsort -unique $unmatched] {
    lappend failures "constraint matches nothing: $entry"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ------------------------------------------------------------------------------
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
    lappend failures "timing setup is incomplete:\n$gaps"
}

# ------------------------------------------------------------------------------
# Legal placement and macros
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net is not connected: $message"
    }
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            set net [$term getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend failures "[$inst getName]/[[$term getMTerm] getName] has no supply net"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CHECK FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CHECK PASSED: constraints, placement, macros and supplies"
