# Hook of the detailed-route stage (flow/common/detail_route.tcl sources it where ROUTE_REPAIR_TCL names it):
# laypnr's repair on extracted wires. Setup is repaired to the level's margin, hold only where it misses the
# hold margin, and each round is routed again.
repair_routed_timing -extract_args "-ext_model_file $platform/rcx_patterns.rules" -repair_args [list -skip_pin_swap {*}$setup_margin] \
    -hold_margin $::env(HOLD_MARGIN) -hold_args [list -hold_missed_only {*}$setup_margin]
