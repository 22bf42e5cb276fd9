# Hook of the detailed-route stage, used only where CLOCK_REPAIR_TCL names it (trials): laypnr's own
# repair_clock_tree evens out the routed tree on extracted wires, rerouting what it changes, and keeps a
# round only where the worst slack holds. CLOCK_REPAIR_MAX_SKEW is in ps.
repair_clock_tree -max_skew $::env(CLOCK_REPAIR_MAX_SKEW) -judge_by worst_slack -rounds $::env(CLOCK_REPAIR_ROUNDS) \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules"
