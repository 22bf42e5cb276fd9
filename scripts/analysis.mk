.PHONY: analyses drop-maps lvt-paths keepout-check keepout-check-bad keepout-nets spine-stages clock-latency power-summary

ANALYSIS_DIR ?= build/analysis
ANALYSIS_THREADS ?= 2
ANALYSIS_STA ?= sta -threads $(ANALYSIS_THREADS) -no_init -no_splash -exit
SIGNOFF_DIR ?= build/signoff
KIT_LIB_DIR ?= $(KIT_DIR)/asap7/lib/NLDM
KIT_LEF_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
LANE_MACRO_LIBS ?= $(KIT_LIB_DIR)/fakeram7_64x256.lib
TOP_MACRO_LIBS ?= $(addprefix $(KIT_LIB_DIR)/,fakeram_256x128.lib fakeram7_64x28.lib)
LANE_VIEW_DIR ?= build/txd_lane
TOP_LAYOUT ?= build/txd_top/6_final.odb
TOP_DEF ?= build/txd_top/6_final.def
LANE_DEF ?= build/txd_lane/6_final.def

analyses: drop-maps lvt-paths keepout-check keepout-nets spine-stages clock-latency power-summary
	python3 scripts/analysis/summary.py --dir $(ANALYSIS_DIR) --signoff $(SIGNOFF_DIR) --out $(ANALYSIS_DIR)/summary.rst

# The kit's clock gate views keep when conditions on their CLK to GCLK fall arcs. With SE held at 1 in the
# shift mode the timer then passes only the falling edge through a clock gate, and no gated register sees a
# rising clock. Sign-off times with copies of those libraries that lack the conditions, and the analyses
# read the same copies.
ANALYSIS_LIBERTY_COPIES ?= $(SIGNOFF_DIR)/txd_lane/liberty

$(ANALYSIS_DIR)/lists/%.list: $(KIT_DIR)/lists/%.list FORCE
	@mkdir -p $(@D)
	@test -s $< || { echo "analysis: no library list $<"; exit 1; }
	@while read -r library; do \
	  copy=$$(find $(ANALYSIS_LIBERTY_COPIES) -name "$$(basename $$library)" 2>/dev/null | head -1); \
	  echo "$${copy:-$$library}"; \
	done < $< > $@.new && mv $@.new $@
	@echo "analysis: $$(grep -c $(ANALYSIS_LIBERTY_COPIES) $@) of $$(wc -l < $@) libraries of $* from sign-off's copies"

# drop maps of each rail at each level
TOP_MAP_LEFS = $(KIT_LEF_DIR)/fakeram_256x128.lef $(KIT_LEF_DIR)/fakeram7_64x28.lef $(LANE_VIEW_DIR)/txd_lane.lef
LANE_MAP_LEFS = $(KIT_LEF_DIR)/fakeram7_64x256.lef

drop-maps:
	@mkdir -p $(ANALYSIS_DIR)/ir
	@for rail in VDD VSS; do \
	  python3 scripts/analysis/drop_map.py $(SIGNOFF_DIR)/txd_top/ir/$$rail.voltage.csv $(ANALYSIS_DIR)/ir/txd_top_$$rail.png \
	    --def $(TOP_DEF) $(addprefix --lef ,$(TOP_MAP_LEFS)) --title "txd_top $$rail" \
	    --summary $(ANALYSIS_DIR)/ir/txd_top_$$rail.json || exit 1; \
	  python3 scripts/analysis/drop_map.py $(SIGNOFF_DIR)/txd_lane/ir/$$rail.voltage.csv $(ANALYSIS_DIR)/ir/txd_lane_$$rail.png \
	    --def $(LANE_DEF) $(addprefix --lef ,$(LANE_MAP_LEFS)) --title "txd_lane $$rail" \
	    --summary $(ANALYSIS_DIR)/ir/txd_lane_$$rail.json || exit 1; \
	done

# worst setup paths of the texel pipes at the slow corner, with their LVT cells swapped to RVT
lvt-paths: $(ANALYSIS_DIR)/lists/ss.list
	@mkdir -p $(ANALYSIS_DIR)/lvt
	rm -f $(ANALYSIS_DIR)/lvt/units.tsv $(ANALYSIS_DIR)/lvt/paths.tsv
	ANALYSIS_LIB_LIST=$(ANALYSIS_DIR)/lists/ss.list ANALYSIS_MACRO_LIBS="$(LANE_MACRO_LIBS)" \
	  ANALYSIS_NETLIST=$(SIGNOFF_DIR)/txd_lane/layout/final.v ANALYSIS_SPEF=$(SIGNOFF_DIR)/txd_lane/parasitics/SS.spef \
	  ANALYSIS_SDC=constraints/txd_lane_func.sdc ANALYSIS_DESIGN=txd_lane \
	  LVT_UNITS_OUT=$(ANALYSIS_DIR)/lvt/units.tsv LVT_PATHS_OUT=$(ANALYSIS_DIR)/lvt/paths.tsv \
	  $(ANALYSIS_STA) scripts/analysis/lvt_paths.tcl > $(ANALYSIS_DIR)/lvt/sta.log 2>&1 \
	  || { grep -v 1212 $(ANALYSIS_DIR)/lvt/sta.log | tail -5; exit 1; }
	@grep '^lvt paths: .* units' $(ANALYSIS_DIR)/lvt/sta.log || { grep -v 1212 $(ANALYSIS_DIR)/lvt/sta.log | tail -5; exit 1; }

# monitor keep-out in the final top layout, read by the router's database tool
ANALYSIS_ODB = $(PNR) -threads $(ANALYSIS_THREADS) -exit
KEEPOUT_DIR = $(ANALYSIS_DIR)/keepout

keepout-check:
	@mkdir -p $(KEEPOUT_DIR)
	KEEPOUT_LAYOUT=$(TOP_LAYOUT) KEEPOUT_REPORT=$(KEEPOUT_DIR)/check.txt \
	  $(ANALYSIS_ODB) scripts/analysis/keepout_check.tcl > $(KEEPOUT_DIR)/check.log 2>&1; \
	  status=$$?; grep '^keep-out' $(KEEPOUT_DIR)/check.log; \
	  grep -q '^keep-out check: PASS' $(KEEPOUT_DIR)/check.log && exit $$status || exit 1

# the same check on a copy with one cell moved into the keep-out must fail
keepout-check-bad:
	@mkdir -p $(KEEPOUT_DIR)
	KEEPOUT_LAYOUT=$(TOP_LAYOUT) KEEPOUT_COPY=$(KEEPOUT_DIR)/moved_cell.odb \
	  $(ANALYSIS_ODB) scripts/analysis/keepout_break.tcl > $(KEEPOUT_DIR)/moved_cell.log 2>&1 \
	  || { tail -5 $(KEEPOUT_DIR)/moved_cell.log; exit 1; }
	@grep '^keep-out' $(KEEPOUT_DIR)/moved_cell.log
	@if $(MAKE) --no-print-directory keepout-check TOP_LAYOUT=$(KEEPOUT_DIR)/moved_cell.odb \
	  KEEPOUT_DIR=$(KEEPOUT_DIR)/moved_cell; then \
	  echo "keep-out check: passed a layout with a cell in the keep-out"; exit 1; \
	else echo "keep-out check: failed on the moved cell, as it must"; fi
	rm -f $(KEEPOUT_DIR)/moved_cell.odb

keepout-nets:
	@mkdir -p $(KEEPOUT_DIR)
	KEEPOUT_LAYOUT=$(TOP_LAYOUT) KEEPOUT_NETS_OUT=$(KEEPOUT_DIR)/nets.tsv \
	  $(ANALYSIS_ODB) scripts/analysis/keepout_nets.tcl > $(KEEPOUT_DIR)/nets.log 2>&1; \
	  status=$$?; grep '^keep-out' $(KEEPOUT_DIR)/nets.log; \
	  grep -q '^keep-out nets: [0-9]' $(KEEPOUT_DIR)/nets.log && exit $$status || exit 1

# clock insertion delay and skew, one level, mode and corner in each session
CLOCK_DIR = $(ANALYSIS_DIR)/clock
CLOCK_LEVELS ?= lane top flat
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= ss ff
CORNER_SPEF_ss = SS.spef
CORNER_SPEF_ff = FF.spef

clock_design_lane = txd_lane
clock_design_top = txd_top
clock_design_flat = txd_top
clock_netlist_lane = $(SIGNOFF_DIR)/txd_lane/layout/final.v
clock_netlist_top = $(SIGNOFF_DIR)/txd_top/layout/final.v
clock_netlist_flat = $(SIGNOFF_DIR)/txd_lane/layout/final.v $(SIGNOFF_DIR)/txd_top/layout/final.v
clock_libs_lane = $(LANE_MACRO_LIBS)
clock_libs_top = $(TOP_MACRO_LIBS) $(LANE_VIEW_DIR)/txd_lane_$(2).lib
clock_libs_flat = $(LANE_MACRO_LIBS) $(TOP_MACRO_LIBS)
clock_spef_lane = $(SIGNOFF_DIR)/txd_lane/parasitics/$(CORNER_SPEF_$(2))
clock_spef_top = $(SIGNOFF_DIR)/txd_top/parasitics/$(CORNER_SPEF_$(2))
clock_spef_flat = $(clock_spef_top)
clock_sdc = constraints/$(if $(filter lane,$(1)),txd_lane,txd_top)_$(3).sdc

# level, corner, mode
clock_run = rm -f $(CLOCK_DIR)/$(1)_$(3)_$(2).tsv; \
  ANALYSIS_LEVEL=$(1) ANALYSIS_MODE=$(3) ANALYSIS_CORNER=$(2) ANALYSIS_DESIGN=$(clock_design_$(1)) \
  ANALYSIS_LIB_LIST=$(ANALYSIS_DIR)/lists/$(2).list ANALYSIS_MACRO_LIBS="$(call clock_libs_$(1),$(1),$(2))" \
  ANALYSIS_NETLIST="$(clock_netlist_$(1))" ANALYSIS_SPEF=$(call clock_spef_$(1),$(1),$(2)) \
  ANALYSIS_LANE_SPEF=$(SIGNOFF_DIR)/txd_lane/parasitics/$(CORNER_SPEF_$(2)) ANALYSIS_SDC=$(call clock_sdc,$(1),$(2),$(3)) \
  CLOCK_OUT=$(CLOCK_DIR)/$(1)_$(3)_$(2).tsv CLOCK_SKEW_OUT=$(CLOCK_DIR)/$(1)_$(3)_$(2)_skew.txt \
  $(ANALYSIS_STA) scripts/analysis/clock_latency.tcl > $(CLOCK_DIR)/$(1)_$(3)_$(2).log 2>&1; \
  grep -q '^clock latency: .* done' $(CLOCK_DIR)/$(1)_$(3)_$(2).log \
  || { grep -v 1212 $(CLOCK_DIR)/$(1)_$(3)_$(2).log | tail -5; exit 1; }; \
  grep '^clock latency' $(CLOCK_DIR)/$(1)_$(3)_$(2).log;

clock-latency: $(foreach corner,$(CLOCK_CORNERS),$(ANALYSIS_DIR)/lists/$(corner).list)
	@mkdir -p $(CLOCK_DIR)
	@$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(call clock_run,$(level),$(corner),$(mode)))))

# register stages of the request-to-texel path, counted from the RTL
STAGES_DIR = $(ANALYSIS_DIR)/stages
STAGE_BOXES = --box ICGx1_ASAP7_75t_R=0 --box-file tb/cells/ICGx1_ASAP7_75t_R.v
LANE_STAGES_FROM_RTL = $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["min_stages"])' $(STAGES_DIR)/lane.json)

spine-stages:
	@mkdir -p $(STAGES_DIR)
	python3 scripts/analysis/rtl_stages.py --top txd_dispatch --label dispatch --from 'wave_offset,wave_position,wave_row,wave_bank,wave_valid' \
	  --to 'disp_offset,disp_position,disp_row,disp_bank,disp_valid' $(STAGE_BOXES) --out $(STAGES_DIR)/dispatch.json \
	  rtl/top/txd_dispatch.v rtl/lib/txd_clock_gate.v
	python3 scripts/analysis/rtl_stages.py --top txd_dispatch --label dispatch_group --from 'wave_footprint,wave_srgb,wave_slot' \
	  --to 'disp_footprint,disp_srgb,disp_slot' $(STAGE_BOXES) --out $(STAGES_DIR)/dispatch_group.json \
	  rtl/top/txd_dispatch.v rtl/lib/txd_clock_gate.v
	python3 scripts/analysis/rtl_stages.py --top txd_collect --label collect --from 'texel_data' --to 'tex_data' \
	  $(STAGE_BOXES) --out $(STAGES_DIR)/collect.json rtl/top/txd_collect.v rtl/lib/txd_clock_gate.v
	python3 scripts/analysis/rtl_stages.py --top txd_lane --label lane --from 'disp_offset,disp_position,disp_valid' \
	  --to 'texel_data,texel_position,texel_valid' $(STAGE_BOXES) --box fakeram7_64x256=1 \
	  --box-file rtl/macros/fakeram7_64x256.v --out $(STAGES_DIR)/lane.json rtl/lane/*.v rtl/lib/*.v
	python3 scripts/analysis/rtl_stages.py --top txd_top --label request_to_texel --from 'req_offset,req_block,req_valid' \
	  --to 'tex_data,tex_valid' $(STAGE_BOXES) --box fakeram7_64x28=1 --box fakeram_256x128=1 \
	  --box txd_lane=$(LANE_STAGES_FROM_RTL) --box-file rtl/macros/fakeram7_64x28.v --box-file rtl/macros/fakeram_256x128.v \
	  --box-file rtl/lane/txd_lane.v --out $(STAGES_DIR)/request_to_texel.json rtl/top/*.v rtl/lib/*.v

power-summary:
	python3 scripts/analysis/power.py --signoff $(SIGNOFF_DIR) --out $(ANALYSIS_DIR)/power/power.json

# the top's clock sinks by module, clock gate and place, with the hold buffers and setup slack that the skew costs
.PHONY: clock-skew
SKEW_DIR ?= $(ANALYSIS_DIR)/skew
SKEW_CORNERS ?= ss ff
SKEW_ESTIMATE_LAYOUT ?= build/txd_top/4_cts.odb

skew_run = ANALYSIS_CORNER=$(1) ANALYSIS_DESIGN=txd_top ANALYSIS_LIB_LIST=$(ANALYSIS_DIR)/lists/$(1).list \
  ANALYSIS_MACRO_LIBS="$(call clock_libs_top,top,$(1))" ANALYSIS_NETLIST=$(clock_netlist_top) \
  ANALYSIS_SPEF=$(call clock_spef_top,top,$(1)) ANALYSIS_SDC=constraints/txd_top_func.sdc \
  SKEW_SINKS_OUT=$(SKEW_DIR)/$(1)_sinks.tsv SKEW_TREE_OUT=$(SKEW_DIR)/$(1)_tree.tsv \
  SKEW_SETUP_OUT=$(SKEW_DIR)/$(1)_setup.tsv SKEW_HOLD_OUT=$(SKEW_DIR)/$(1)_hold.tsv \
  $(ANALYSIS_STA) scripts/analysis/clock_groups.tcl > $(SKEW_DIR)/$(1).log 2>&1; \
  grep -q '^clock groups: $(1) done' $(SKEW_DIR)/$(1).log || { grep -v 1212 $(SKEW_DIR)/$(1).log | tail -5; exit 1; }; \
  grep '^clock groups' $(SKEW_DIR)/$(1).log;

# a placement estimate of the tree as built, and with SKEW_DETACH, of the same tree with those instances'
# clock inputs taken off it (1.0.1's macro clock buffers were clkbuf_u_*)
SKEW_DETACH ?=
skew_estimate = ANALYSIS_LIB_LIST=$(ANALYSIS_DIR)/lists/ss.list ANALYSIS_MACRO_LIBS="$(call clock_libs_top,top,ss)" \
  ANALYSIS_SDC=constraints/txd_top_func.sdc PLATFORM_DIR=$(KIT_DIR)/asap7 ESTIMATE_LAYOUT=$(SKEW_ESTIMATE_LAYOUT) \
  ESTIMATE_DETACH="$(2)" ESTIMATE_OUT=$(SKEW_DIR)/$(1).tsv $(ANALYSIS_ODB) scripts/analysis/clock_estimate.tcl \
  > $(SKEW_DIR)/$(1).log 2>&1; \
  grep '^clock estimate: .* done' $(SKEW_DIR)/$(1).log || { grep -v 1212 $(SKEW_DIR)/$(1).log | tail -5; exit 1; };

clock-skew: $(foreach corner,$(SKEW_CORNERS),$(ANALYSIS_DIR)/lists/$(corner).list)
	@mkdir -p $(SKEW_DIR)
	@$(foreach corner,$(SKEW_CORNERS),$(call skew_run,$(corner)))
	@$(call skew_estimate,estimate,) $(if $(SKEW_DETACH),$(call skew_estimate,estimate_detached,$(SKEW_DETACH)))
	python3 scripts/analysis/clock_groups.py --dir $(SKEW_DIR) --def $(SIGNOFF_DIR)/txd_top/layout/final.def \
	  --netlist $(clock_netlist_top) --estimate $(SKEW_DIR)/estimate.tsv \
	  $(if $(SKEW_DETACH),--detached $(SKEW_DIR)/estimate_detached.tsv)

# placed instances by kind, hold buffers by class and the threshold voltage mix of each final layout
.PHONY: inventory
INVENTORY_DIR = $(ANALYSIS_DIR)/inventory
INVENTORY_LANE_NETLIST ?= $(LANE_DEF:.def=.v)
INVENTORY_TOP_NETLIST ?= $(TOP_DEF:.def=.v)
INVENTORY_CELL_LEFS = $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

inventory:
	@mkdir -p $(INVENTORY_DIR)
	python3 scripts/analysis/inventory.py --def $(LANE_DEF) --netlist $(INVENTORY_LANE_NETLIST) \
	  --lef $(INVENTORY_CELL_LEFS) $(LANE_MAP_LEFS) --out $(INVENTORY_DIR)/txd_lane.tsv > $(INVENTORY_DIR)/txd_lane.txt
	python3 scripts/analysis/inventory.py --def $(TOP_DEF) --netlist $(INVENTORY_TOP_NETLIST) \
	  --lef $(INVENTORY_CELL_LEFS) $(TOP_MAP_LEFS) --out $(INVENTORY_DIR)/txd_top.tsv > $(INVENTORY_DIR)/txd_top.txt
	@cat $(INVENTORY_DIR)/txd_lane.txt $(INVENTORY_DIR)/txd_top.txt

# hold slack of the router's own timing against sign-off's at every endpoint, and the hold margin it calls for
.PHONY: hold-margin hold-margin-bad
HOLD_DIR ?= $(ANALYSIS_DIR)/hold
HOLD_LEVELS ?= lane top
HOLD_THREADS ?= 4
HOLD_LAYOUT_lane ?= build/txd_lane/6_final.odb
HOLD_LAYOUT_top ?= build/txd_top/6_final.odb
HOLD_STA = sta -threads $(HOLD_THREADS) -no_init -no_splash -exit
hold_setting = $(shell sed -n 's/^export $(2) = //p' flow/$(1)/config.mk flow/$(1)/backend.mk)
hold_sdcs = $(call hold_setting,$(1),SDC_FILE) $(call hold_setting,$(1),HOLD_SDC_FILES)
hold_modes = $(foreach sdc,$(hold_sdcs),$(lastword $(subst _, ,$(basename $(notdir $(sdc))))))
hold_corners = $(call hold_setting,$(1),FLOW_CORNERS)
hold_signoff_tables = $(foreach mode,$(hold_modes),$(foreach corner,$(hold_corners),$(HOLD_DIR)/txd_$(1)_signoff_$(mode)_$(corner).tsv))

# level: the routed layout timed by the router as the flow times it, every corner in one session
hold_flow = PLATFORM_DIR=$(KIT_DIR)/asap7 KIT_DIR=$(KIT_DIR) FLOW_CORNERS="$(hold_corners)" \
  ADDITIONAL_LEFS="$(call hold_setting,$(1),ADDITIONAL_LEFS)" ADDITIONAL_LIBS="$(call hold_setting,$(1),ADDITIONAL_LIBS)" \
  SDC_FILE=$(call hold_setting,$(1),SDC_FILE) HOLD_SDC_FILES="$(call hold_setting,$(1),HOLD_SDC_FILES)" \
  HOLD_LAYOUT=$(HOLD_LAYOUT_$(1)) HOLD_OUT=$(HOLD_DIR)/txd_$(1)_flow.tsv \
  $(PNR) -threads $(HOLD_THREADS) -exit scripts/analysis/hold_margin_flow.tcl > $(HOLD_DIR)/txd_$(1)_flow.log 2>&1; \
  grep -q '^hold margin: flow tables .* done' $(HOLD_DIR)/txd_$(1)_flow.log || { tail -5 $(HOLD_DIR)/txd_$(1)_flow.log; exit 1; }; \
  grep '^hold margin: flow .*endpoints' $(HOLD_DIR)/txd_$(1)_flow.log;

# level, mode, corner: sign-off's timing of one mode and corner again, from its own inputs
hold_signoff = HOLD_SIGNOFF_TIMING=$(SIGNOFF_DIR)/txd_$(1)/timing ANALYSIS_MODE=$(2) ANALYSIS_CORNER=$(3) \
  ANALYSIS_DESIGN=txd_$(1) ANALYSIS_NETLIST=$(SIGNOFF_DIR)/txd_$(1)/layout/final.v \
  ANALYSIS_SPEF=$(SIGNOFF_DIR)/txd_$(1)/parasitics/$(CORNER_SPEF_$(3)) HOLD_OUT=$(HOLD_DIR)/txd_$(1)_signoff_$(2)_$(3).tsv \
  $(HOLD_STA) scripts/analysis/hold_margin_signoff.tcl > $(HOLD_DIR)/txd_$(1)_signoff_$(2)_$(3).log 2>&1; \
  grep '^hold margin: sign-off' $(HOLD_DIR)/txd_$(1)_signoff_$(2)_$(3).log \
  || { grep -v 1212 $(HOLD_DIR)/txd_$(1)_signoff_$(2)_$(3).log | tail -5; exit 1; };

# level, flow table: the join, its statistics and the margin
hold_join = HOLD_LEVEL=txd_$(1) HOLD_FLOW=$(2) HOLD_SIGNOFF_DIR=$(SIGNOFF_DIR)/txd_$(1) \
  HOLD_SIGNOFF_TSVS="$(hold_signoff_tables)" HOLD_TABLE=$(3)/txd_$(1).tsv HOLD_SUMMARY=$(3)/txd_$(1).txt \
  python3 scripts/analysis/hold_margin.py

hold-margin:
	@mkdir -p $(HOLD_DIR)
	@$(foreach level,$(HOLD_LEVELS),$(call hold_flow,$(level)) \
	  $(foreach mode,$(call hold_modes,$(level)),$(foreach corner,$(call hold_corners,$(level)),$(call hold_signoff,$(level),$(mode),$(corner)))) \
	  $(call hold_join,$(level),$(HOLD_DIR)/txd_$(level)_flow.tsv,$(HOLD_DIR)) || exit 1;)

# the join must refuse a flow table cut short, for the endpoints that it has lost
hold-margin-bad:
	@mkdir -p $(HOLD_DIR)/truncated
	@test -s $(HOLD_DIR)/txd_lane_flow.tsv || { echo "hold margin: run hold-margin first"; exit 1; }
	lines=$$(wc -l < $(HOLD_DIR)/txd_lane_flow.tsv); \
	  head -n $$((lines * 97 / 100)) $(HOLD_DIR)/txd_lane_flow.tsv > $(HOLD_DIR)/truncated/txd_lane_flow.tsv
	@if $(call hold_join,lane,$(HOLD_DIR)/truncated/txd_lane_flow.tsv,$(HOLD_DIR)/truncated) 2> $(HOLD_DIR)/truncated/join.log; then \
	  echo "hold margin: the join passed a truncated flow table"; exit 1; fi
	@cat $(HOLD_DIR)/truncated/join.log
	@grep -q 'have a flow endpoint, below' $(HOLD_DIR)/truncated/join.log
	@echo "hold margin: the join failed on the truncated flow table, as it must"
