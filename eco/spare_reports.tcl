source flow/common/corners.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The faulted copy of checks-bad has a pin moved without its wiring, which extraction refuses, so it is timed
# without parasitics.
if {![info exists ::env(SPARE_NO_EXTRACTION)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/spare_extracted.spef
    read_spef $::env(RESULTS_DIR)/spare_extracted.spef
    read_sdc $::env(SDC_FILE)
}

set stage 6_final
source flow/common/report_stage.tcl
source eco/spare_flow_checks.tcl
foreach sdc $::env(HOLD_SDC_FILES) {
    read_sdc $sdc
    report_checks -path_delay min -group_path_count 10 -format end > $reports/6_final_hold_[file rootname [file tail $sdc]].txt
}
