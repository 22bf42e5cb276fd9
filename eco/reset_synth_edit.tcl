source flow/common/libraries.tcl
read_verilog $::env(ECO_START_NETLIST)
link_design $::env(DESIGN_NAME)
source eco/port_reset.tcl
write_verilog $::env(ECO_NETLIST)
