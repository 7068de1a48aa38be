# ==============================================================================
# handoff.tcl
# Hand-off views of one corner from the final database
# ==============================================================================

set views  $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set top    $::env(DESIGN_TOP)

read_db $::env(HANDOFF_DB)
source [file dirname [info script]]/corner.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "$::env(HANDOFF_DB) is not routed, so it gives no hand-off views"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners carry the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The constraints are a copy without the driving cells of the inputs. The
# model would otherwise count the clock driver into every arc, and the top
# would read hold from the block too kindly.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# It does not depend on the corner and is written once, with the slow view.
# The signal layers are blocked over the whole outline, so that the parent's
# router cannot pass through gaps between the macro's shapes. M8 and M9 keep
# the macro's own supply shapes only, so that the parent can reach the M9
# supply pins and run its own straps between them.
proc obstruction_layers {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
        error "$file has no obstruction section"
    }
    set layers [dict create]
    foreach block [regexp -all -inline {    LAYER \S+ ;\n(?:     RECT [^\n]+\n?)+} $body] {
        regexp {LAYER (\S+) ;} $block -> layer
        dict set layers $layer [string trimright $block \n]
    }
    return [list $text $layers]
}

if {$corner eq "slow"} {
    set drawn $views/${top}_drawn.lef
    write_abstract_lef $drawn
    write_abstract_lef -bloat_occupied_layers $views/$top.lef

    lassign [obstruction_layers $drawn] -> drawn_layers
    lassign [obstruction_layers $views/$top.lef] text blocked_layers
    foreach layer {M8 M9} {
        if {![dict exists $drawn_layers $layer] || ![dict exists $blocked_layers $layer]} {
            error "the abstracts have no $layer obstruction"
        }
        set at [string first [dict get $blocked_layers $layer] $text]
        set text [string replace $text $at [expr {$at + [string length [dict get $blocked_layers $layer]] - 1}] \
                      [dict get $drawn_layers $layer]]
    }
    set stream [open $views/$top.lef w]
    puts -nonewline $stream $text
    close $stream
    file delete $drawn
}
