# ==============================================================================
# check_spares_db.tcl
# Spare and revision cells of a database
# ==============================================================================

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/check_spares.tcl
source [file dirname [info script]]/check_spares_eco.tcl

set block [ord::get_db_block]
set lists $::env(CHECK_LISTS)

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------
# One broken copy moves one spare by one site, which the check must refuse.
if {[info exists ::env(CHECK_BREAK)]} {
    set inst [$block findInst $::env(CHECK_BREAK)]
    if {$inst eq "NULL"} {
        puts "CHECK FAILED: no $::env(CHECK_BREAK) to move"
        exit 1
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
    puts "Moved $::env(CHECK_BREAK) by one site"
}

# The other drops every cell of one size from one cluster, in the database
# and in a copy of the lists alike, so that only the mix can refuse it.
if {[info exists ::env(CHECK_DROP)]} {
    lassign $::env(CHECK_DROP) cluster master
    set copy $::env(CHECK_DIR)/spares/dropped_lists
    file mkdir $copy
    foreach name {revision_cells.txt spares_used.txt eco_edits.txt} {
        if {[file exists $lists/$name]} {
            file copy -force $lists/$name $copy/$name
        }
    }

    set dropped {}
    set kept {}
    set file [open $lists/spares.txt]
    foreach line [split [string trimright [read $file] "\n"] "\n"] {
        if {![string match #* $line] && [lindex $line 5] eq $cluster && [lindex $line 1] eq $master} {
            lappend dropped [lindex $line 0]
            continue
        }
        lappend kept $line
    }
    close $file
    if {![llength $dropped]} {
        puts "CHECK FAILED: no $master in $cluster to drop"
        exit 1
    }
    set file [open $copy/spares.txt w]
    puts $file [join $kept "\n"]
    close $file

    # The tie nets are held, so each is released for the removal and held again.
    foreach name $dropped {
        set inst [$block findInst $name]
        set nets [lmap term [$inst getITerms] {
            if {[$term getNet] eq "NULL" || ![[$term getNet] isDoNotTouch]} continue
            $term getNet
        }]
        foreach net $nets { $net setDoNotTouch 0 }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        foreach net $nets { $net setDoNotTouch 1 }
    }
    puts "Dropped [join $dropped {, }] from the database and the lists"
    set lists $copy
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set failures {}
if {[catch {check_spares $lists} message]} {
    lappend failures $message
}

if {[catch {spare_mix_faults $lists} faults]} {
    lappend failures $faults
} elseif {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "Spare check: $fault"
    }
    lappend failures "spare mix check failed: [llength $faults] faults"
} else {
    puts "Spare check: every cluster holds its mix"
}

if {[llength $failures]} {
    puts "CHECK FAILED: [join $failures {; }]"
    exit 1
}
puts "CHECK PASSED: spare and revision cells as placed"
