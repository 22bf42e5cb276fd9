source flow/common/libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_thread_count 4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

# first placement, then chains by location, then the pins again so that the scan ports follow their chains
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/common/scan_stitch.tcl
source $::env(PINS_TCL)

# port buffers, electrical repair and legal sites
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
if {[info exists ::env(PORT_BUFFER_REACH)]} {
    source flow/common/port_buffers.tcl
    place_port_buffers
}
detailed_placement

# setup repair on the placed wires
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
check_placement

source flow/common/report_timing.tcl
source flow/common/flow_checks.tcl

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
