# make -f eco/spare_stages.mk LEVEL=lane|top layout|finish|abstract|drc|drc-reuse|check-final
# Release 1.4's spare cells on the release 1.3 databases, in build/txd_lane_spare and build/txd_top_spare.
# They read the 1.3 builds and never write into them. A stage runs again only when the content of its
# inputs changes.

LEVEL ?= lane
include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/backend.mk

KIT_DIR ?= build/kit
START = build/$(DESIGN_NAME)_eco
OUT = build/$(DESIGN_NAME)_spare
export KIT_DIR
export PLATFORM_DIR = $(KIT_DIR)/asap7
export RESULTS_DIR = $(OUT)
export REPORTS_DIR = $(OUT)/reports

# reach of a standard cell to its nearest cluster's centre, um
SPARE_REACH_lane = 25
SPARE_REACH_top = 30

define content_sum
	@mkdir -p $(dir $@)
	@{ cat $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: layout reports finish abstract drc FORCE
.DELETE_ON_ERROR:
FORCE:

# the top takes the spare lane in place of release 1.3's
ifeq ($(LEVEL),top)
ADDITIONAL_GDS := $(subst build/txd_lane/,build/txd_lane_spare/,$(ADDITIONAL_GDS))
ADDITIONAL_LEFS := $(subst build/txd_lane/,build/txd_lane_spare/,$(ADDITIONAL_LEFS))
ADDITIONAL_LIBS := $(subst build/txd_lane/,build/txd_lane_spare/,$(ADDITIONAL_LIBS))
export ADDITIONAL_LEFS ADDITIONAL_LIBS
endif

LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach macro,$(ADDITIONAL_LEFS),$(if $(findstring /,$(macro)),$(macro),$(PLATFORM_DIR)/lef/$(macro).lef))
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ADDITIONAL_GDS)

layout: $(OUT)/6_final.odb
reports: $(REPORTS_DIR)/6_final_timing_summary.txt
finish: $(OUT)/6_final.gds $(REPORTS_DIR)/6_final_timing_summary.txt

# The spare cells are planned on the start's free sites, placed and tied on a copy of its final database,
# the tie nets routed in a session from its DEF that holds every other wire, their wiring spliced back, and
# the fill put back. Held wires can shut a spare cell's pins in: such cells go elsewhere in another round.
# The spare check (area, reach, hot spots, capacity) runs on each placed layout before its routing.
PLAN_LEFS = $(filter-out %/asap7_tech_1x_201209.lef,$(LEF_FILES))
LAYOUT_INPUTS = $(START)/6_final.def $(START)/6_final.odb eco/spare_plan.py eco/spare_hotspots.txt eco/spare.tcl \
	eco/spare_route.tcl eco/spare_splice.py eco/spare_finish.tcl eco/spare_nets.py eco/spare_picture.py flow/common/corners.tcl \
	flow/$(LEVEL)/config.mk flow/$(LEVEL)/backend.mk $(filter %.lef,$(LEF_FILES))
$(OUT)/stamps/layout.sum: FORCE | $(START)/6_final.odb
	$(call content_sum,$(LAYOUT_INPUTS),$(PNR) ROUTE_THREADS=$(ROUTE_THREADS) $(SPARE_REACH_$(LEVEL)))

$(OUT)/6_final.odb: $(OUT)/stamps/layout.sum
	@mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/6_final_* $(REPORTS_DIR)/spare_*
	cp $(START)/6_final.odb $(OUT)/start.odb
	rm -f $(OUT)/spare_*.plan $(OUT)/spare_route_*.log
	avoid=; for round in 1 2 3 4 5 6; do \
	  python3 eco/spare_plan.py --def $(START)/6_final.def $(addprefix --lef ,$(PLAN_LEFS)) \
	      --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --hotspots eco/spare_hotspots.txt \
	      --level $(LEVEL) --reach $(SPARE_REACH_$(LEVEL)) $$avoid --plan $(OUT)/spare_$$round.plan > $(OUT)/spare_plan.log \
	      || { cat $(OUT)/spare_plan.log; exit 1; }; \
	  SPARE_START=$(OUT)/start.odb SPARE_PLAN=$(OUT)/spare_$$round.plan \
	      $(pnr_command) -log $(OUT)/spare_place.log eco/spare.tcl > /dev/null || { tail -20 $(OUT)/spare_place.log; exit 1; }; \
	  python3 scripts/analysis/spare_check.py --level $(LEVEL) --def $(OUT)/spare_placed.def $(addprefix --lef ,$(PLAN_LEFS)) \
	      --hotspots eco/spare_hotspots.txt --report $(REPORTS_DIR)/spare_check_placed.txt > $(OUT)/spare_check_placed.log \
	      || { grep -E 'FAIL' $(OUT)/spare_check_placed.log; exit 1; }; \
	  touch $(REPORTS_DIR)/spare_route_drc_$$round.rpt; \
	  SPARE_PLACED=$(OUT)/spare_placed.def SPARE_ROUTED=$(OUT)/spare_routed.def SPARE_DRC=$(REPORTS_DIR)/spare_route_drc_$$round.rpt \
	      $(route_command) -log $(OUT)/spare_route_$$round.log eco/spare_route.tcl > /dev/null && break; \
	  grep -qE 'No access point for spare_|routing violations left' $(OUT)/spare_route_$$round.log \
	      || { tail -20 $(OUT)/spare_route_$$round.log; exit 1; }; \
	  echo "spare: round $$round, $$(grep -c 'No access point for spare_' $(OUT)/spare_route_$$round.log) spare pins shut in by held wires," \
	      "$$(grep -c 'spare_' $(REPORTS_DIR)/spare_route_drc_$$round.rpt) violations at spare cells"; \
	  test $$round -lt 6 || exit 1; \
	  avoid="$$avoid --avoid $(OUT)/spare_$$round.plan:$(OUT)/spare_route_$$round.log:$(REPORTS_DIR)/spare_route_drc_$$round.rpt"; \
	done; cp $(OUT)/spare_$$round.plan $(OUT)/spare.plan; cat $(OUT)/spare_plan.log
	python3 eco/spare_splice.py --placed $(OUT)/spare_placed.def --routed $(OUT)/spare_routed.def \
	    $(addprefix --lef ,$(filter %.lef,$(LEF_FILES))) --out $(OUT)/spare_spliced.def
	SPARE_SPLICED=$(OUT)/spare_spliced.def $(pnr_command) -log $(OUT)/6_final.log eco/spare_finish.tcl > /dev/null \
	    || { tail -20 $(OUT)/6_final.log; exit 1; }
	@grep -hE '^spare( route)?: ' $(OUT)/spare_place.log $(OUT)/spare_route_*.log $(OUT)/6_final.log
	python3 eco/spare_nets.py --before $(START)/6_final.def --after $(OUT)/6_final.def --report $(REPORTS_DIR)/spare_nets.txt
	python3 eco/spare_picture.py --def $(OUT)/6_final.def --plan $(OUT)/spare.plan \
	    $(addprefix --lef ,$(filter-out $(PLATFORM_DIR)/lef/asap7%,$(LEF_FILES))) --reach $(SPARE_REACH_$(LEVEL)) \
	    --png $(REPORTS_DIR)/spare_clusters.png --title "$(DESIGN_NAME) 1.4: spare clusters"

# timing on the layout's own extraction, and the flow checks with the tied spare flops let off
REPORT_INPUTS = $(OUT)/6_final.odb eco/spare_reports.tcl eco/spare_flow_checks.tcl flow/common/report_stage.tcl \
	flow/common/flow_checks.tcl $(SDC_FILE) $(HOLD_SDC_FILES)
$(OUT)/stamps/reports.sum: FORCE | $(OUT)/6_final.odb
	$(call content_sum,$(REPORT_INPUTS),$(PNR))

$(REPORTS_DIR)/6_final_timing_summary.txt: $(OUT)/stamps/reports.sum
	$(pnr_command) -log $(OUT)/6_final_reports.log eco/spare_reports.tcl > /dev/null || { tail -20 $(OUT)/6_final_reports.log; exit 1; }
	@grep -E '^flow checks' $(OUT)/6_final_reports.log
	@cat $@

# the final DEF streamed with the cells' and blocks' layouts, as the released finish stage does; the reports
# are no prerequisite, so that a change to them streams no new GDS under a sign-off that judged the old one
$(OUT)/6_final.gds: $(OUT)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(OUT)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(OUT)/6_final.gds -rd tech_file=$(OUT)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/6_final_gds.log 2>&1 \
	    || { tail -20 $(OUT)/6_final_gds.log; exit 1; }
	IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/image.tcl > $(OUT)/6_final_image.log 2>&1

ifeq ($(LEVEL),lane)

abstract: $(OUT)/$(DESIGN_NAME).lef

# views from the spare lane's own sign-off parasitics, one corner a session
VIEW_PARASITICS ?= build/signoff/$(DESIGN_NAME)_spare/parasitics
VIEW_SPEF = $(VIEW_PARASITICS)/$(subst f,F,$(subst t,T,$(subst s,S,$(1)))).spef
ABSTRACT_INPUTS = $(OUT)/6_final.odb $(SDC_FILE) flow/common/abstract.tcl flow/common/libraries.tcl \
	$(foreach corner,ss tt ff,$(call VIEW_SPEF,$(corner)))
$(OUT)/stamps/abstract.sum: FORCE | $(OUT)/6_final.gds
	@for spef in $(foreach corner,ss tt ff,$(call VIEW_SPEF,$(corner))); do \
	    test -r $$spef || { echo "abstract: no $$spef; run signoff/$(DESIGN_NAME)_spare.toml's sign-off on this layout first"; exit 1; }; done
	$(call content_sum,$(ABSTRACT_INPUTS),$(PNR))

$(OUT)/$(DESIGN_NAME).lef: $(OUT)/stamps/abstract.sum
	grep -v '^set_driving_cell' $(SDC_FILE) > $(OUT)/views.sdc
	$(foreach corner,ss tt ff,LIB_CORNER=$(corner) VIEW_SDC=$(OUT)/views.sdc VIEW_SPEF=$(call VIEW_SPEF,$(corner)) \
	    $(pnr_command) -log $(OUT)/abstract_$(corner).log flow/common/abstract.tcl > /dev/null || { tail -20 $(OUT)/abstract_$(corner).log; exit 1; };)

endif

# whole-die DRC of the spare layouts; the top's reuses the spare lane's sealed run
DRC_LANE_OUT = build/txd_lane_spare
drc: $(REPORTS_DIR)/6_drc_summary.txt
include flow/common/drc.mk

# The own checks on a copy of the spare layout with spare_1_sdfh_1's clock on a working flop's leaf net:
# the flow checks, the floorplan check and scan shift must each fail on it.
BAD = build/checks-spare-bad/$(DESIGN_NAME)
.PHONY: checks-bad
checks-bad:
	rm -rf $(BAD)
	mkdir -p $(BAD)/reports
	SPARE_START=$(OUT)/6_final.def SPARE_OUT=$(BAD)/6_final SPARE_FAULT=spare_1_sdfh_1/CLK \
	    $(pnr_command) -log $(BAD)/fault.log eco/spare_fault.tcl > /dev/null || { tail -20 $(BAD)/fault.log; exit 1; }
	@grep '^fault: ' $(BAD)/fault.log
	@if SPARE_NO_EXTRACTION=1 RESULTS_DIR=$(BAD) REPORTS_DIR=$(BAD)/reports $(pnr_command) -log $(BAD)/flow_checks.log eco/spare_reports.tcl \
	    > /dev/null 2>&1; then echo "checks-bad: the flow checks passed the faulted copy"; exit 1; fi
	@grep -E '^flow checks: ' $(BAD)/flow_checks.log; grep -E '^Error' $(BAD)/flow_checks.log
	@if CHECK_LEVEL=$(LEVEL) CHECK_STAGE=final CHECK_DEF=$(BAD)/6_final.def openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(BAD)/check_floorplan.log 2>&1; then echo "checks-bad: the floorplan check passed the faulted copy"; exit 1; fi
	@grep -E '^FAIL' $(BAD)/check_floorplan.log
	@if python3 scripts/scan_shift.py --netlist $(BAD)/6_final.v --chains build/$(DESIGN_NAME)/reports/scan_chains.txt \
	    --harness $(BAD)/scan_shift_tb.sv --summary $(BAD)/chains.txt > $(BAD)/scan_shift.log 2>&1; then \
	    echo "checks-bad: scan shift passed the faulted copy"; exit 1; fi
	@cat $(BAD)/scan_shift.log
	@echo "checks-bad: all three own checks fail on the faulted copy"
