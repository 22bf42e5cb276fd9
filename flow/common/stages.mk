# make -f flow/common/stages.mk LEVEL=lane|top synth|floorplan|place|check|cts|grt|route|eco|finish|abstract|drc
# A stage runs again only when the content of its inputs or settings changes: each stage depends on a
# stamp that holds the sum of its inputs, and the stamp is rewritten only when that sum differs. The
# earlier stage's result is an order-only prerequisite of the stamp, so that it is made first but its date
# counts for nothing.

LEVEL ?= lane
include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/backend.mk

KIT_DIR ?= build/kit
OUT ?= build/$(DESIGN_NAME)
export KIT_DIR
export PLATFORM_DIR = $(KIT_DIR)/asap7
export RESULTS_DIR = $(OUT)
export REPORTS_DIR = $(OUT)/reports
export NETLIST = $(OUT)/synth/$(DESIGN_NAME).v

RTL = $(sort $(wildcard rtl/lib/*.v rtl/lane/*.v $(if $(filter top,$(LEVEL)),rtl/top/*.v)))
CONFIG_NAMES := $(shell sed -n 's/^export \([A-Z_]*\).*/\1/p' flow/$(LEVEL)/config.mk)
SETTINGS = $(foreach name,$(CONFIG_NAMES) SYNTH PNR PNR_THREADS,$(name)=$($(name)))
# views of hardened blocks, by path, and their other corners' Liberty
LEVEL_VIEWS = $(foreach file,$(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS),$(if $(findstring /,$(file)),$(file)))
CORNER_VIEWS = $(foreach file,$(filter %_ss.lib,$(LEVEL_VIEWS)),$(foreach corner,$(FLOW_CORNERS),$(subst _ss.lib,_$(corner).lib,$(file))))

BACKEND_NAMES := $(shell sed -n 's/^export \([A-Z_]*\).*/\1/p' flow/$(LEVEL)/backend.mk)
BACKEND_SETTINGS = $(SETTINGS) $(foreach name,$(BACKEND_NAMES) ROUTE_THREADS CTS_TOOL_ARGS,$(name)=$($(name)))

define content_sum
	@mkdir -p $(dir $@)
	@{ cat $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth floorplan place check check-bad cts grt route eco finish abstract drc drc-probe FORCE
.DELETE_ON_ERROR:
FORCE:

# a constraint that names nothing stops the stage
unmatched = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

synth: $(NETLIST)
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
check: $(OUT)/reports/check_floorplan.txt
check-final: $(OUT)/reports/check_floorplan_final.txt
cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_1_grt.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_2_eco.odb
finish: $(OUT)/6_final.gds
abstract: $(OUT)/$(DESIGN_NAME).lef
drc: $(REPORTS_DIR)/6_drc_summary.txt

# texel pipes per lane: the sources' own value unless a trial sets another, which synthesis then applies to
# both levels
PIPES_SOURCE := $(shell sed -n 's/^ *parameter TEXEL_PIPES = \([0-9]*\).*/\1/p' rtl/lane/txd_lane.v)
TEXEL_PIPES ?= $(PIPES_SOURCE)
PIPES_TRIAL = $(filter-out $(PIPES_SOURCE),$(TEXEL_PIPES))

# the top stops when the lane it will hold was built with another pipe count
LANE_NETLIST ?= build/txd_lane/synth/txd_lane.v
pipes_check = $(if $(filter top,$(LEVEL)),python3 scripts/check_pipes.py --pipes $(TEXEL_PIPES) --lane-netlist $(LANE_NETLIST))

# synthesis
SYNTH_INPUTS = $(RTL) $(SDC_FILE) tools/synth.tcl $(KIT_DIR)/manifest.txt
$(OUT)/stamps/synth.sum: FORCE
	$(pipes_check)
	$(call content_sum,$(SYNTH_INPUTS),SYNTH=$(SYNTH) TEXEL_PIPES=$(TEXEL_PIPES))

$(NETLIST): $(OUT)/stamps/synth.sum
	@mkdir -p $(OUT)/synth
	$(synth_command) $(LEVEL) $(KIT_DIR) $(OUT)/synth $(PIPES_TRIAL) > $(OUT)/synth/synth.log 2>&1 || { tail -20 $(OUT)/synth/synth.log; exit 1; }
	@$(call synth_summary,$(OUT)/synth/synth.log)

# floorplan, power grid, pins and scan flops
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) flow/$(LEVEL)/floorplan.tcl $(PDN_TCL) $(PINS_TCL) flow/common/libraries.tcl \
	flow/common/scan_swap.tcl flow/$(LEVEL)/config.mk $(LEVEL_VIEWS)
$(OUT)/stamps/floorplan.sum: FORCE | $(NETLIST) $(LEVEL_VIEWS)
	$(call content_sum,$(FLOORPLAN_INPUTS),$(SETTINGS))

$(OUT)/2_floorplan.odb: $(OUT)/stamps/floorplan.sum
	@mkdir -p $(REPORTS_DIR)
	$(pnr_command) -log $(OUT)/2_floorplan.log flow/$(LEVEL)/floorplan.tcl > /dev/null || { tail -20 $(OUT)/2_floorplan.log; exit 1; }
	@$(call unmatched,$(OUT)/2_floorplan.log)

# placement, scan stitch and repair
PLACE_INPUTS = $(OUT)/2_floorplan.odb $(SDC_FILE) flow/common/place.tcl $(PINS_TCL) flow/common/scan_stitch.tcl flow/common/libraries.tcl \
	flow/common/report_timing.tcl flow/common/flow_checks.tcl flow/common/image.tcl flow/$(LEVEL)/config.mk $(LEVEL_VIEWS)
$(OUT)/stamps/place.sum: FORCE | $(OUT)/2_floorplan.odb
	$(call content_sum,$(PLACE_INPUTS),$(SETTINGS))

$(OUT)/3_place.odb: $(OUT)/stamps/place.sum
	$(pnr_command) -log $(OUT)/3_place.log flow/common/place.tcl > /dev/null || { tail -20 $(OUT)/3_place.log; exit 1; }
	@$(call unmatched,$(OUT)/3_place.log)
	IMAGE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/image.tcl > $(OUT)/3_place_image.log 2>&1
	@cat $(REPORTS_DIR)/3_place_timing_summary.txt

# floorplan and scan targets on the placed layout
CHECK_INPUTS = $(OUT)/3_place.def scripts/check_floorplan.tcl flow/$(LEVEL)/config.mk
$(OUT)/stamps/check.sum: FORCE | $(OUT)/3_place.odb
	$(call content_sum,$(CHECK_INPUTS),$(SETTINGS))

$(OUT)/reports/check_floorplan.txt: $(OUT)/stamps/check.sum
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(OUT)/3_place.def openroad -no_init -exit scripts/check_floorplan.tcl > $@.log 2>&1; \
	status=$$?; cat $@.log; if [ $$status -eq 0 ]; then mv $@.log $@; else exit 1; fi

# the same targets on the final layout, with utilization held to its final value
CHECK_FINAL_INPUTS = $(OUT)/6_final.def scripts/check_floorplan.tcl flow/$(LEVEL)/config.mk
$(OUT)/stamps/check_final.sum: FORCE | $(OUT)/6_final.gds
	$(call content_sum,$(CHECK_FINAL_INPUTS),$(SETTINGS))

$(OUT)/reports/check_floorplan_final.txt: $(OUT)/stamps/check_final.sum
	CHECK_LEVEL=$(LEVEL) CHECK_STAGE=final CHECK_DEF=$(OUT)/6_final.def openroad -no_init -exit scripts/check_floorplan.tcl > $@.log 2>&1; \
	status=$$?; cat $@.log; if [ $$status -eq 0 ]; then mv $@.log $@; else exit 1; fi

# The top's placed check with one lane pin moved over data macro 1 must fail on the two west lanes, whose
# pins face that macro across a few microns.
LANE_LEF = build/txd_lane/txd_lane.lef
check-bad: | $(OUT)/3_place.odb
	@test "$(LEVEL)" = top || { echo "check-bad: the top only"; exit 1; }
	python3 scripts/pin_move.py $(LANE_LEF) $(REPORTS_DIR)/lane_pin_moved.lef 100
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(OUT)/3_place.def ADDITIONAL_LEFS="$(subst $(LANE_LEF),$(REPORTS_DIR)/lane_pin_moved.lef,$(ADDITIONAL_LEFS))" \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(REPORTS_DIR)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_floorplan)' $(REPORTS_DIR)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-bad: the check passed a lane pin over a data macro"; exit 1; fi; \
	test $$(grep -cE '^FAIL macros: u_lane[02] .*faces .*g_data' $(REPORTS_DIR)/check_floorplan_bad.log) -eq 2 \
	    || { echo "check-bad: the check did not fail on both west lanes"; exit 1; }
	@echo "check-bad: the floorplan check failed on the moved pin, as it must"

# clock tree, hold repair at every corner
CTS_INPUTS = $(OUT)/3_place.odb $(SDC_FILE) $(HOLD_SDC_FILES) flow/common/cts.tcl flow/common/scan_reorder.tcl flow/common/corners.tcl \
	flow/common/report_stage.tcl flow/common/flow_checks.tcl flow/$(LEVEL)/config.mk flow/$(LEVEL)/backend.mk \
	$(LEVEL_VIEWS) $(CORNER_VIEWS)
$(OUT)/stamps/cts.sum: FORCE | $(OUT)/3_place.odb
	$(call content_sum,$(CTS_INPUTS),$(BACKEND_SETTINGS))

$(OUT)/4_cts.odb: $(OUT)/stamps/cts.sum
	rm -f $(REPORTS_DIR)/4_cts_*
	$(pnr_command) -log $(OUT)/4_cts.log flow/common/cts.tcl > /dev/null || { tail -20 $(OUT)/4_cts.log; exit 1; }
	@$(call unmatched,$(OUT)/4_cts.log)
	@cat $(REPORTS_DIR)/4_cts_timing_summary.txt

# global route and repair on its wires
GRT_INPUTS = $(OUT)/4_cts.odb $(SDC_FILE) $(HOLD_SDC_FILES) flow/common/global_route.tcl flow/common/corners.tcl \
	flow/common/report_stage.tcl flow/$(LEVEL)/config.mk flow/$(LEVEL)/backend.mk \
	$(LEVEL_VIEWS) $(CORNER_VIEWS)
$(OUT)/stamps/grt.sum: FORCE | $(OUT)/4_cts.odb
	$(call content_sum,$(GRT_INPUTS),$(BACKEND_SETTINGS))

$(OUT)/5_1_grt.odb: $(OUT)/stamps/grt.sum
	rm -f $(REPORTS_DIR)/5_1_grt_*
	$(pnr_command) -log $(OUT)/5_1_grt.log flow/common/global_route.tcl > /dev/null || { tail -20 $(OUT)/5_1_grt.log; exit 1; }
	@$(call unmatched,$(OUT)/5_1_grt.log)
	@cat $(REPORTS_DIR)/5_1_grt_timing_summary.txt

# detailed route and repair on extracted wires
ROUTE_INPUTS = $(OUT)/5_1_grt.odb $(SDC_FILE) $(HOLD_SDC_FILES) flow/common/detail_route.tcl $(ROUTE_REPAIR_TCL) flow/common/corners.tcl \
	flow/common/report_stage.tcl flow/$(LEVEL)/config.mk flow/$(LEVEL)/backend.mk \
	$(LEVEL_VIEWS) $(CORNER_VIEWS)
$(OUT)/stamps/route.sum: FORCE | $(OUT)/5_1_grt.odb
	$(call content_sum,$(ROUTE_INPUTS),$(BACKEND_SETTINGS))

$(OUT)/5_route.odb: $(OUT)/stamps/route.sum
	rm -f $(REPORTS_DIR)/5_route_*
	$(route_command) -log $(OUT)/5_route.log flow/common/detail_route.tcl > /dev/null || { tail -20 $(OUT)/5_route.log; exit 1; }
	@$(call unmatched,$(OUT)/5_route.log)
	@cat $(REPORTS_DIR)/5_route_timing_summary.txt

# low-Vt cells back to RVT where the routed layout's slack allows
ECO_INPUTS = $(OUT)/5_route.odb $(SDC_FILE) $(HOLD_SDC_FILES) flow/common/vt_swap.tcl flow/common/corners.tcl \
	flow/common/report_stage.tcl flow/$(LEVEL)/config.mk flow/$(LEVEL)/backend.mk \
	$(LEVEL_VIEWS) $(CORNER_VIEWS)
$(OUT)/stamps/eco.sum: FORCE | $(OUT)/5_route.odb
	$(call content_sum,$(ECO_INPUTS),$(BACKEND_SETTINGS))

$(OUT)/5_2_eco.odb: $(OUT)/stamps/eco.sum
	rm -f $(REPORTS_DIR)/5_2_eco_*
	$(pnr_command) -log $(OUT)/5_2_eco.log flow/common/vt_swap.tcl > /dev/null || { tail -20 $(OUT)/5_2_eco.log; exit 1; }
	@$(call unmatched,$(OUT)/5_2_eco.log)
	@cat $(REPORTS_DIR)/5_2_eco_summary.txt

# fill, final database and netlist, then the GDS: the DEF streamed with the cells' and hardened blocks'
# layouts (ADDITIONAL_GDS), an empty cell for each macro without one
FINISH_INPUTS = $(OUT)/5_2_eco.odb $(SDC_FILE) $(HOLD_SDC_FILES) flow/common/finish.tcl flow/common/corners.tcl \
	flow/common/report_stage.tcl flow/common/flow_checks.tcl flow/common/image.tcl flow/$(LEVEL)/config.mk flow/$(LEVEL)/backend.mk \
	$(ADDITIONAL_GDS) $(LEVEL_VIEWS) $(CORNER_VIEWS) $(FINISH_TCL) $(FINISH_READS)
$(OUT)/stamps/finish.sum: FORCE | $(OUT)/5_2_eco.odb
	$(call content_sum,$(FINISH_INPUTS),$(BACKEND_SETTINGS))

GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach macro,$(ADDITIONAL_LEFS),$(if $(findstring /,$(macro)),$(macro),$(PLATFORM_DIR)/lef/$(macro).lef))
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ADDITIONAL_GDS)

$(OUT)/6_final.gds: $(OUT)/stamps/finish.sum
	rm -f $(REPORTS_DIR)/6_final_*
	$(pnr_command) -log $(OUT)/6_final.log flow/common/finish.tcl > /dev/null || { tail -20 $(OUT)/6_final.log; exit 1; }
	@$(call unmatched,$(OUT)/6_final.log)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/6_final_gds.log 2>&1 || { tail -20 $(OUT)/6_final_gds.log; exit 1; }
	IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/image.tcl > $(OUT)/6_final_image.log 2>&1
	@cat $(REPORTS_DIR)/6_final_timing_summary.txt

# views of the finished block for the level above: LEF, and Liberty one corner a session, from the
# constraints without the driving cells, which the timing model would count into every arc, and from the
# sign-off run's parasitics of the same layout
VIEW_PARASITICS ?= build/signoff/$(DESIGN_NAME)/parasitics
VIEW_SPEF = $(VIEW_PARASITICS)/$(subst f,F,$(subst t,T,$(subst s,S,$(1)))).spef
ABSTRACT_INPUTS = $(OUT)/6_final.odb $(SDC_FILE) flow/common/abstract.tcl flow/common/libraries.tcl \
	$(foreach corner,ss tt ff,$(call VIEW_SPEF,$(corner)))
$(OUT)/stamps/abstract.sum: FORCE | $(OUT)/6_final.gds
	@for spef in $(foreach corner,ss tt ff,$(call VIEW_SPEF,$(corner))); do \
	    test -r $$spef || { echo "abstract: no $$spef; run signoff/$(DESIGN_NAME).toml's sign-off on this layout first"; exit 1; }; done
	$(call content_sum,$(ABSTRACT_INPUTS),$(BACKEND_SETTINGS))

$(OUT)/$(DESIGN_NAME).lef: $(OUT)/stamps/abstract.sum
	grep -v '^set_driving_cell' $(SDC_FILE) > $(OUT)/views.sdc
	$(foreach corner,ss tt ff,LIB_CORNER=$(corner) VIEW_SDC=$(OUT)/views.sdc VIEW_SPEF=$(call VIEW_SPEF,$(corner)) \
	    $(pnr_command) -log $(OUT)/abstract_$(corner).log flow/common/abstract.tcl > /dev/null || { tail -20 $(OUT)/abstract_$(corner).log; exit 1; };)

# whole-die DRC, in a file of its own so that the ECO builds can run it without the stage rules
include flow/common/drc.mk
