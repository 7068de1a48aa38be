# ==============================================================================
# hold_repair.tcl
# Routed hold repair by laypnr, sourced by flow/hold_repair.tcl
# ==============================================================================

# repair_routed_timing extracts, repairs, routes the changed nets, extracts
# again and undoes a round that made timing or a limit worse. Hold repair
# pads only the ends that miss the margin (-hold_missed_only) and aims them
# at the margin itself (-hold_beyond 0).
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only -hold_beyond 0} \
    -extract_args [list -ext_model_file $kit/rcx_patterns.rules]
