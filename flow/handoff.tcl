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
# Every layer that the macro uses is blocked over the whole outline, so that
# the parent's router cannot pass through gaps between the macro's shapes.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
