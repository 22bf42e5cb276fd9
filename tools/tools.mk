SYNTH ?= gatesyn
PNR ?= laypnr
PNR_THREADS ?= 4

synth_command = $(SYNTH) tools/synth.tcl
pnr_command = $(PNR) -threads $(PNR_THREADS) -exit

# synthesis log lines that give the cell count and the reach of the clock
synth_summary = grep -E 'FLOW-040|PROOF-001' $(1)

# routing runs on its own thread count; results repeat only at a fixed count
ROUTE_THREADS ?= 8
route_command = $(PNR) -threads $(ROUTE_THREADS) -exit

# The router's tree builder spends skew on timing unless a bound is given. At the top, without the bound the
# cache macros went onto the lanes' branch, 150 ps before the registers.
CTS_TOOL_ARGS_top = -max_skew 20
CTS_TOOL_ARGS_lane =
export CTS_TOOL_ARGS = $(CTS_TOOL_ARGS_$(LEVEL))

# the detailed-route stage's repair on extracted wires is laypnr's own command, kept in this hook
export ROUTE_REPAIR_TCL = tools/route_repair.tcl

# the ECO's hold repair on the routed lane, laypnr's own option in this hook
export ECO_HOLD_REPAIR_TCL = tools/eco_hold_repair.tcl
