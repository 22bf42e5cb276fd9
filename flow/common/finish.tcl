source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# a level's own finishing steps, such as a drop report
if {[info exists ::env(FINISH_TCL)]} {
    source $::env(FINISH_TCL)
}

# every row filled, taps kept
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antenna.txt

# the database goes out before the extraction for the reports
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage 6_final
source flow/common/report_stage.tcl
source flow/common/flow_checks.tcl
foreach sdc $::env(HOLD_SDC_FILES) {
    read_sdc $sdc
    report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/6_final_hold_[file rootname [file tail $sdc]].txt
}
