# ==============================================================================
# check_spares_db.tcl
# Spare and revision cells of a database
# ==============================================================================

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/check_spares.tcl
source [file dirname [info script]]/check_spares_eco.tcl

# A broken copy moves one spare by one site, which the check must refuse.
if {[info exists ::env(CHECK_BREAK)]} {
    set inst [[ord::get_db_block] findInst $::env(CHECK_BREAK)]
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

if {[catch {check_spares $::env(CHECK_LISTS)} message]} {
    puts "CHECK FAILED: $message"
    exit 1
}
puts "CHECK PASSED: spare and revision cells as placed"
