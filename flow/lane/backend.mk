# corners: setup at the first, hold at all; the shift constraints add their hold paths
export FLOW_CORNERS = ss ff
export HOLD_SDC_FILES = constraints/txd_lane_shift.sdc
# The hold margin is the largest excess of the flow's hold slack over sign-off's at an endpoint within 25 ps
# of failing (6.7 ps at ff), plus the 3 ps that sign-off must keep; runs/recovery.rst derives it.
export HOLD_MARGIN = 10
# the kit's delay cells, which the flow's dont-use patterns bar with the other xp cells
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Setup repair aims 55 ps above zero: the routed lane's flow slack has come out about 6 ps under sign-off's,
# and the specification's lane target at sign-off is 50.
export SETUP_MARGIN = 55

# ports under case analysis in a mode; their nets meet the slew limits with a margin
export CASE_PORTS = scan_en test_mode
export SLEW_MARGIN = 10

# clock tree
# The store macros' clock pins are sinks of the register tree, which gives each macro a leaf buffer of its
# own at the registers' latency.
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
export CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_WIRE_LAYER = M5
export CTS_ARGS =

# routing
export CLOCK_ROUTING_LAYERS = M4-M6
# Capacity kept back per layer for the detailed router. M6 keeps less: the only free horizontal layer over
# the store, it overflowed at the macros' pin edges by one track with the platform's 0.25.
export ROUTING_ADJUSTMENTS = M2-M5 0.25 M6 0.10
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export GDS_ALLOW_EMPTY = fakeram.*

# leakage recovery: setup slack at ss that the swap of low-vt cells to rvt keeps
export VT_SWAP_SETUP_MARGIN = 60

# Port buffers stand in front of their pins (flow/common/port_buffers.tcl), so that the timing views count
# no wire between buffer and pin twice; the flow checks hold each within this many um of its pin.
export PORT_BUFFER_REACH = 4
