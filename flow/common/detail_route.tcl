source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}
if {$::env(HOLD_CELLS) ne ""} { unset_dont_use $::env(HOLD_CELLS) }

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# trial: the routed clock tree evened out by the router's own command, in the hook that CLOCK_REPAIR_TCL names
if {[info exists ::env(CLOCK_REPAIR_TCL)] && $::env(CLOCK_REPAIR_TCL) ne ""} {
    source $::env(CLOCK_REPAIR_TCL)
}

# repair on extracted wires, hold only where it misses the margin, each round routed again: the router's own
# command, in the hook that ROUTE_REPAIR_TCL names; without it the stage routes without that repair
if {[info exists ::env(ROUTE_REPAIR_TCL)] && $::env(ROUTE_REPAIR_TCL) ne ""} {
    source $::env(ROUTE_REPAIR_TCL)
}
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antenna.txt
check_placement

# the database goes out before the extraction for the reports
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage 5_route
source flow/common/report_stage.tcl
foreach sdc $::env(HOLD_SDC_FILES) {
    read_sdc $sdc
    report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_route_hold_[file rootname [file tail $sdc]].txt
}
