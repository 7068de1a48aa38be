# ==============================================================================
# check_leakage.tcl
# Standard-cell leakage of the final layout at SS
# ==============================================================================

set corner slow
source $::env(FLOW_DIR)/corner.tcl

foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(FUNC_SDC)] {
    if {![file readable $file]} {
        puts "CHECK FAILED: missing input $file"
        exit 1
    }
}
set limit $::env(LEAKAGE_LIMIT_UW)
if {![string is double -strict $limit] || $limit <= 0} {
    puts "CHECK FAILED: LEAKAGE_LIMIT_UW is '$limit', not a leakage in uW"
    exit 1
}

read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Broken copy
# With CHECK_BREAK set, every LVT standard cell takes its SLVT twin in
# memory, so that the leakage rises far above any bound met as built. Cells
# held against change (the revision and spare cells) keep their master.
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) ne ""} {
    set swapped 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_L$} $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
        set twin [regsub {_L$} $master {_SL}]
        if {![llength [get_lib_cells -quiet */$twin]]} continue
        if {[catch {replace_cell $cell $twin}]} continue
        incr swapped
    }
    puts "Broken copy: $swapped LVT cells swapped for their SLVT twins in memory"
}

# Leakage by group
# The timer gives internal, switching, leakage and total power for the
# design and then for each group, macros fifth. The standard cells are the
# design less the SRAMs.
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 24} {
    puts "CHECK FAILED: design power gave [llength $values] figures, not 24"
    exit 1
}
set design_uw [expr {1e6 * [lindex $values 2]}]
set macro_uw [expr {1e6 * [lindex $values 18]}]
set cells_uw [expr {$design_uw - $macro_uw}]

puts "Database: $::env(CHECK_DB), parasitics $::env(CHECK_SPEF), $corner corner"
puts [format "Leakage: design %.2f uW, SRAMs %.2f uW, standard cells %.2f uW" $design_uw $macro_uw $cells_uw]
if {$cells_uw > $limit} {
    puts [format "CHECK FAILED: standard-cell leakage %.2f uW at SS, above %s uW" $cells_uw $limit]
    exit 1
}
puts [format "CHECK PASSED: standard-cell leakage %.2f uW at SS, at most %s uW" $cells_uw $limit]
