source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}
if {$::env(HOLD_CELLS) ne ""} { unset_dont_use $::env(HOLD_CELLS) }

# global route
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt -verbose

# Repair on the routes' wires, limits with the case analysis lifted as after the tree, the changed nets
# routed again. Hold pads only the ends under the margin: the tree stage padded the narrow ones, and
# padding them again here and after routing took 2,000 buffers (1.7% utilization) and gained no hold
# slack at sign-off.
estimate_parasitics -global_routing
set stage 5_1_grt_before_repair
source flow/common/report_stage.tcl

# trial step: delay cells in front of the tree nodes whose registers all arrive early on the routes' layers
if {[info exists ::env(CLOCK_BALANCE_CELL)] && $::env(CLOCK_BALANCE_CELL) ne ""} {
    source flow/common/clock_balance.tcl
    for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
        global_route -start_incremental
        clock_balance
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    set stage 5_1_grt_balanced
    source flow/common/report_stage.tcl
}
global_route -start_incremental
unset_case_analysis [get_ports $::env(CASE_PORTS)]
repair_design -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC_FILE)
repair_timing -setup -skip_pin_swap -repair_tns 100 {*}$setup_margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$setup_margin -hold_missed_only
foreach sdc $::env(HOLD_SDC_FILES) {
    read_sdc $sdc
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$setup_margin -hold_missed_only
}
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion_after_repair.rpt
check_placement

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/common/report_stage.tcl
foreach sdc $::env(HOLD_SDC_FILES) {
    read_sdc $sdc
    report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_1_grt_hold_[file rootname [file tail $sdc]].txt
}
read_sdc $::env(SDC_FILE)

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def
