# make -f eco/stages.mk LEVEL=lane|top synth|layout|finish|abstract|drc|drc-reuse
# The ECO's stages on the release 1.2.1 databases, in build/txd_lane_eco and build/txd_top_eco. They read the
# released builds and never write into them, and run none of the released stage rules. A stage runs again
# only when the content of its inputs changes, as in the released flow.

LEVEL ?= lane
include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/backend.mk

KIT_DIR ?= build/kit
RELEASED = build/$(DESIGN_NAME)
OUT = build/$(DESIGN_NAME)_eco
export KIT_DIR
export PLATFORM_DIR = $(KIT_DIR)/asap7
export RESULTS_DIR = $(OUT)
export REPORTS_DIR = $(OUT)/reports

# the hold margin that the hold-margin analysis asked for on the release 1.2.1 lane
export ECO_HOLD_MARGIN = 12

define content_sum
	@mkdir -p $(dir $@)
	@{ cat $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth layout finish abstract drc drc-probe FORCE
.DELETE_ON_ERROR:
FORCE:

GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach macro,$(ADDITIONAL_LEFS),$(if $(findstring /,$(macro)),$(macro),$(PLATFORM_DIR)/lef/$(macro).lef))
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ADDITIONAL_GDS)

# the final DEF streamed with the cells' and blocks' layouts, as the released finish stage does
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(OUT)/6_final.gds -rd tech_file=$(OUT)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/6_final_gds.log 2>&1 \
	    || { tail -20 $(OUT)/6_final_gds.log; exit 1; }
	IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/image.tcl > $(OUT)/6_final_image.log 2>&1
endef

ifeq ($(LEVEL),lane)

synth: $(OUT)/synth/$(DESIGN_NAME).v
layout: $(OUT)/6_final.odb
finish: $(OUT)/6_final.gds
abstract: $(OUT)/$(DESIGN_NAME).lef

# the released synthesized netlist with the edit, which is the ECO's reference for equivalence
SYNTH_EDIT_INPUTS = $(RELEASED)/synth/$(DESIGN_NAME).v eco/synth_edit.tcl eco/null_descriptor.tcl flow/common/libraries.tcl
$(OUT)/stamps/synth.sum: FORCE | $(RELEASED)/synth/$(DESIGN_NAME).v
	$(call content_sum,$(SYNTH_EDIT_INPUTS),$(PNR))

$(OUT)/synth/$(DESIGN_NAME).v: $(OUT)/stamps/synth.sum
	@mkdir -p $(OUT)/synth
	ECO_START_NETLIST=$(RELEASED)/synth/$(DESIGN_NAME).v ECO_NETLIST=$@ \
	    $(pnr_command) -log $(OUT)/synth/edit.log eco/synth_edit.tcl > /dev/null || { tail -20 $(OUT)/synth/edit.log; exit 1; }
	@grep 'null descriptor edit:' $(OUT)/synth/edit.log

# the routed lane: a copy of the released final database with the edit, placed, routed and filled again
LAYOUT_INPUTS = $(RELEASED)/6_final.odb eco/lane_eco.tcl eco/null_descriptor.tcl eco/eco_picture.py $(ECO_HOLD_REPAIR_TCL) $(SDC_FILE) $(HOLD_SDC_FILES) \
	flow/common/corners.tcl flow/common/report_stage.tcl flow/common/flow_checks.tcl flow/$(LEVEL)/config.mk \
	flow/$(LEVEL)/backend.mk
$(OUT)/stamps/layout.sum: FORCE | $(RELEASED)/6_final.odb
	$(call content_sum,$(LAYOUT_INPUTS),$(PNR) ROUTE_THREADS=$(ROUTE_THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN))

$(OUT)/6_final.odb: $(OUT)/stamps/layout.sum
	@mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/6_final_* $(REPORTS_DIR)/eco_*
	cp $(RELEASED)/6_final.odb $(OUT)/start.odb
	ECO_START=$(OUT)/start.odb $(route_command) -log $(OUT)/6_final.log eco/lane_eco.tcl > /dev/null \
	    || { tail -20 $(OUT)/6_final.log; exit 1; }
	@grep -E '^eco: ' $(OUT)/6_final.log
	@cat $(REPORTS_DIR)/6_final_timing_summary.txt
	python3 eco/eco_picture.py --def $(OUT)/6_final.def --cells $(REPORTS_DIR)/eco_cells.txt \
	    $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(ADDITIONAL_LEFS))) --png $(REPORTS_DIR)/eco_cells.png \
	    --title "txd_lane 1.3: cells added by the ECO"

$(OUT)/6_final.gds: $(OUT)/6_final.odb
	$(stream)

# views from the ECO lane's own sign-off parasitics, one corner a session, as the released abstract stage
VIEW_PARASITICS ?= build/signoff/$(DESIGN_NAME)_eco/parasitics
VIEW_SPEF = $(VIEW_PARASITICS)/$(subst f,F,$(subst t,T,$(subst s,S,$(1)))).spef
ABSTRACT_INPUTS = $(OUT)/6_final.odb $(SDC_FILE) flow/common/abstract.tcl flow/common/libraries.tcl \
	$(foreach corner,ss tt ff,$(call VIEW_SPEF,$(corner)))
$(OUT)/stamps/abstract.sum: FORCE | $(OUT)/6_final.gds
	@for spef in $(foreach corner,ss tt ff,$(call VIEW_SPEF,$(corner))); do \
	    test -r $$spef || { echo "abstract: no $$spef; run signoff/$(DESIGN_NAME)_eco.toml's sign-off on this layout first"; exit 1; }; done
	$(call content_sum,$(ABSTRACT_INPUTS),$(PNR))

$(OUT)/$(DESIGN_NAME).lef: $(OUT)/stamps/abstract.sum
	grep -v '^set_driving_cell' $(SDC_FILE) > $(OUT)/views.sdc
	$(foreach corner,ss tt ff,LIB_CORNER=$(corner) VIEW_SDC=$(OUT)/views.sdc VIEW_SPEF=$(call VIEW_SPEF,$(corner)) \
	    $(pnr_command) -log $(OUT)/abstract_$(corner).log flow/common/abstract.tcl > /dev/null || { tail -20 $(OUT)/abstract_$(corner).log; exit 1; };)

endif

ifeq ($(LEVEL),top)

# The top is not edited: its released database and netlist are copied, and its GDS is streamed again with
# the ECO lane's layout in place of the released one.
ADDITIONAL_GDS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_GDS))
ADDITIONAL_LEFS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_LEFS))
export ADDITIONAL_LEFS

finish: $(OUT)/6_final.gds

FINISH_INPUTS = $(RELEASED)/6_final.odb $(RELEASED)/6_final.def $(RELEASED)/6_final.v $(ADDITIONAL_GDS) \
	$(filter %.lef,$(ADDITIONAL_LEFS))
$(OUT)/stamps/finish.sum: FORCE | $(RELEASED)/6_final.odb
	$(call content_sum,$(FINISH_INPUTS),)

$(OUT)/6_final.gds: $(OUT)/stamps/finish.sum
	@mkdir -p $(REPORTS_DIR)
	cp $(RELEASED)/6_final.odb $(RELEASED)/6_final.def $(RELEASED)/6_final.v $(OUT)/
	$(stream)

endif

# whole-die DRC of the ECO layouts; the top's reuses the ECO lane's sealed run
DRC_LANE_OUT = build/txd_lane_eco
drc: $(REPORTS_DIR)/6_drc_summary.txt
include flow/common/drc.mk

# floorplan and scan targets on the final layout, as the released check-final stage
.PHONY: check-final
check-final:
	@mkdir -p $(REPORTS_DIR)
	CHECK_LEVEL=$(LEVEL) CHECK_STAGE=final CHECK_DEF=$(OUT)/6_final.def openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(REPORTS_DIR)/check_floorplan_final.txt.log 2>&1; \
	status=$$?; cat $(REPORTS_DIR)/check_floorplan_final.txt.log; \
	if [ $$status -eq 0 ]; then mv $(REPORTS_DIR)/check_floorplan_final.txt.log $(REPORTS_DIR)/check_floorplan_final.txt; else exit 1; fi
