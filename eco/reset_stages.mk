# make -f eco/reset_stages.mk synth|layout|finish|drc|drc-reuse|check-final
# Release 1.3.1 on the release 1.3 top, in build/txd_top_reset. The lane is release 1.3's, unchanged. The
# stages read the 1.3 builds and never write into them. A stage runs again only when the content of its
# inputs changes.

LEVEL = top
include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/backend.mk

KIT_DIR ?= build/kit
RELEASED = build/$(DESIGN_NAME)
START = build/$(DESIGN_NAME)_eco
OUT = build/$(DESIGN_NAME)_reset
export KIT_DIR
export PLATFORM_DIR = $(KIT_DIR)/asap7
export RESULTS_DIR = $(OUT)
export REPORTS_DIR = $(OUT)/reports

define content_sum
	@mkdir -p $(dir $@)
	@{ cat $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth layout finish drc check-final FORCE
.DELETE_ON_ERROR:
FORCE:

# release 1.3's lane
ADDITIONAL_GDS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_GDS))
ADDITIONAL_LEFS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_LEFS))
ADDITIONAL_LIBS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_LIBS))
export ADDITIONAL_LEFS ADDITIONAL_LIBS

LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach macro,$(ADDITIONAL_LEFS),$(if $(findstring /,$(macro)),$(macro),$(PLATFORM_DIR)/lef/$(macro).lef))
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ADDITIONAL_GDS)

synth: $(OUT)/synth/$(DESIGN_NAME).v
layout: $(OUT)/6_final.odb
finish: $(OUT)/6_final.gds

# the released synthesized netlist with the edit, which is the ECO's reference for equivalence
SYNTH_EDIT_INPUTS = $(RELEASED)/synth/$(DESIGN_NAME).v eco/reset_synth_edit.tcl eco/port_reset.tcl \
	flow/common/libraries.tcl $(filter %.lef,$(LEF_FILES))
$(OUT)/stamps/synth.sum: FORCE | $(RELEASED)/synth/$(DESIGN_NAME).v
	$(call content_sum,$(SYNTH_EDIT_INPUTS),$(PNR))

$(OUT)/synth/$(DESIGN_NAME).v: $(OUT)/stamps/synth.sum
	@mkdir -p $(OUT)/synth
	ECO_START_NETLIST=$(RELEASED)/synth/$(DESIGN_NAME).v ECO_NETLIST=$@ \
	    $(pnr_command) -log $(OUT)/synth/edit.log eco/reset_synth_edit.tcl > /dev/null || { tail -20 $(OUT)/synth/edit.log; exit 1; }
	@grep 'port reset edit:' $(OUT)/synth/edit.log

# the routed top: a copy of release 1.3's final database with the edit, placed, routed and filled again
LAYOUT_INPUTS = $(START)/6_final.odb eco/top_reset.tcl eco/port_reset.tcl eco/eco_picture.py $(SDC_FILE) $(HOLD_SDC_FILES) \
	flow/common/corners.tcl flow/common/report_stage.tcl flow/common/flow_checks.tcl flow/$(LEVEL)/config.mk \
	flow/$(LEVEL)/backend.mk $(filter %.lef,$(LEF_FILES)) $(ADDITIONAL_LIBS)
$(OUT)/stamps/layout.sum: FORCE | $(START)/6_final.odb
	$(call content_sum,$(LAYOUT_INPUTS),$(PNR) ROUTE_THREADS=$(ROUTE_THREADS))

$(OUT)/6_final.odb: $(OUT)/stamps/layout.sum
	@mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/6_final_* $(REPORTS_DIR)/eco_*
	cp $(START)/6_final.odb $(OUT)/start.odb
	ECO_START=$(OUT)/start.odb $(route_command) -log $(OUT)/6_final.log eco/top_reset.tcl > /dev/null \
	    || { tail -20 $(OUT)/6_final.log; exit 1; }
	@grep -E '^eco: |^port reset edit: ' $(OUT)/6_final.log
	@cat $(REPORTS_DIR)/6_final_timing_summary.txt
	python3 eco/eco_picture.py --def $(OUT)/6_final.def --cells $(REPORTS_DIR)/eco_cells.txt \
	    $(addprefix --lef ,$(filter-out $(PLATFORM_DIR)/lef/asap7%,$(LEF_FILES))) --png $(REPORTS_DIR)/eco_cells.png \
	    --title "txd_top 1.3.1: cells added by the ECO"

# the final DEF streamed with the cells' and blocks' layouts, as the released finish stage does
$(OUT)/6_final.gds: $(OUT)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(OUT)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(OUT)/6_final.gds -rd tech_file=$(OUT)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/6_final_gds.log 2>&1 \
	    || { tail -20 $(OUT)/6_final_gds.log; exit 1; }
	IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/image.tcl > $(OUT)/6_final_image.log 2>&1

# whole-die DRC of the top with release 1.3's sealed lane run reused
DRC_LANE_OUT = build/txd_lane_eco
drc: $(REPORTS_DIR)/6_drc_summary.txt
include flow/common/drc.mk

# floorplan and scan targets on the final layout, as the released check-final stage
check-final:
	@mkdir -p $(REPORTS_DIR)
	CHECK_LEVEL=$(LEVEL) CHECK_STAGE=final CHECK_DEF=$(OUT)/6_final.def openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(REPORTS_DIR)/check_floorplan_final.txt.log 2>&1; \
	status=$$?; cat $(REPORTS_DIR)/check_floorplan_final.txt.log; \
	if [ $$status -eq 0 ]; then mv $(REPORTS_DIR)/check_floorplan_final.txt.log $(REPORTS_DIR)/check_floorplan_final.txt; else exit 1; fi
