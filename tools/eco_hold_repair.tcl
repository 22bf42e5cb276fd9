# Hook of the ECO's lane script (eco/lane_eco.tcl sources it where ECO_HOLD_REPAIR_TCL names it, once a mode):
# laypnr's hold repair pads only the ends under the margin with -hold_missed_only. Without it the command
# also pads every end that meets hold narrowly, which took 1,933 buffers on the lane.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$setup_margin -hold_missed_only
