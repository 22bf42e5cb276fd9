# make -f scripts/handoff/level.mk LEVEL=lane|top: one level's hand-off views in build/handoff/DESIGN_NAME
# The views are taken from the final layout and the sign-off run as they stand. Nothing here builds them.

SHELL := /bin/bash
LEVEL ?= lane
include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/backend.mk

KIT_DIR ?= build/kit
export KIT_DIR
export PLATFORM_DIR = $(KIT_DIR)/asap7

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
# Release 1.3.1 takes release 1.3's lane, judged by the lane's 1.3.1 sign-off run, and the edited top with
# that lane's views and GDS. Release 1.4 takes the spare folders, with the spare lane's views and GDS at the
# top. Release 1.3 takes the ECO's folders: the ECO lane, and the unedited top with the ECO lane's views and
# GDS. Its top's database and netlist are release 1.2.1's, copied.
HANDOFF_RELEASE ?= 1.3.1
ifeq ($(HANDOFF_RELEASE),1.3.1)
FINAL = $(if $(filter top,$(LEVEL)),build/$(DESIGN_NAME)_reset,build/$(DESIGN_NAME)_eco)
SIGNOFF_RUN = build/signoff/$(DESIGN_NAME)_reset
ADDITIONAL_LEFS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_LEFS))
ADDITIONAL_LIBS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_LIBS))
ADDITIONAL_GDS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_GDS))
RUN_FINISH = $(if $(filter lane,$(LEVEL)),make eco-lane,make reset-top)
RUN_ABSTRACT = make eco-abstract-lane
RUN_SIGNOFF = signoff $(DESIGN_NAME)_reset
RELEASE_DATABASE = $(if $(filter top,$(LEVEL)),1.3.1,1.3)
else ifeq ($(HANDOFF_RELEASE),1.4)
FINAL = build/$(DESIGN_NAME)_spare
SIGNOFF_RUN = build/signoff/$(DESIGN_NAME)_spare
ADDITIONAL_LEFS := $(subst build/txd_lane/,build/txd_lane_spare/,$(ADDITIONAL_LEFS))
ADDITIONAL_LIBS := $(subst build/txd_lane/,build/txd_lane_spare/,$(ADDITIONAL_LIBS))
ADDITIONAL_GDS := $(subst build/txd_lane/,build/txd_lane_spare/,$(ADDITIONAL_GDS))
RUN_FINISH = $(if $(filter lane,$(LEVEL)),make spare-lane,make spare-top)
RUN_ABSTRACT = make spare-abstract-lane
RUN_SIGNOFF = signoff $(DESIGN_NAME)_spare
RELEASE_DATABASE = 1.4
else ifeq ($(HANDOFF_RELEASE),1.3)
FINAL = build/$(DESIGN_NAME)_eco
SIGNOFF_RUN = build/signoff/$(DESIGN_NAME)_eco
ADDITIONAL_LEFS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_LEFS))
ADDITIONAL_LIBS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_LIBS))
ADDITIONAL_GDS := $(subst build/txd_lane/,build/txd_lane_eco/,$(ADDITIONAL_GDS))
RUN_FINISH = $(if $(filter lane,$(LEVEL)),make eco-lane,make eco-top)
RUN_ABSTRACT = make eco-abstract-lane
RUN_SIGNOFF = signoff $(DESIGN_NAME)_eco
RELEASE_DATABASE = $(if $(filter top,$(LEVEL)),1.2.1,1.3)
else ifeq ($(HANDOFF_RELEASE),1.2.1)
FINAL = build/$(DESIGN_NAME)
SIGNOFF_RUN = build/signoff/$(DESIGN_NAME)
RUN_FINISH = make finish-$(LEVEL)
RUN_ABSTRACT = make abstract-$(LEVEL)
RUN_SIGNOFF = signoff $(DESIGN_NAME)
RELEASE_DATABASE = 1.2.1
else
$(error handoff: no release $(HANDOFF_RELEASE); 1.3.1, 1.4, 1.3 and 1.2.1 are known)
endif
VIEWS = $(HANDOFF_DIR)/$(DESIGN_NAME)
WORK = $(HANDOFF_DIR)/work/$(DESIGN_NAME)
STEM = $(VIEWS)/$(DESIGN_NAME)
CORNERS = ss tt ff
MODES = func shift
handoff_pnr = $(PNR) -threads $(HANDOFF_THREADS) -exit

# hardened blocks inside the level, by path, with their other corners' Liberty
BLOCK_VIEWS = $(foreach file,$(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS),$(if $(findstring /,$(file)),$(file)))
BLOCK_CORNER_VIEWS = $(foreach file,$(filter %_ss.lib,$(BLOCK_VIEWS)),$(foreach corner,$(CORNERS),$(subst _ss.lib,_$(corner).lib,$(file))))
BLOCK_NAMES = $(basename $(notdir $(filter %.lef,$(BLOCK_VIEWS))))
BLOCK_CHAINS = $(foreach block,$(BLOCK_NAMES),--block $(block)=$(HANDOFF_DIR)/$(block)/$(block)_scan_chains.tsv,$(HANDOFF_DIR)/$(block)/$(block)_scan_order.tsv)

# the lane's LEF and Liberty are the ones the top was built and timed with; the top's are written here
ifeq ($(LEVEL),lane)
ABSTRACT_FROM_FLOW = 1
endif

INPUTS = $(FINAL)/6_final.odb $(FINAL)/6_final.gds $(FINAL)/6_final.def $(FINAL)/6_final.v \
	$(SIGNOFF_RUN)/report.json $(foreach corner,SS TT FF,$(SIGNOFF_RUN)/parasitics/$(corner).spef) \
	$(if $(ABSTRACT_FROM_FLOW),$(FINAL)/$(DESIGN_NAME).lef $(foreach corner,$(CORNERS),$(FINAL)/$(DESIGN_NAME)_$(corner).lib)) \
	$(KIT_DIR)/manifest.txt $(BLOCK_VIEWS) $(BLOCK_CORNER_VIEWS) $(ADDITIONAL_GDS)

# a view, the run that made it and the release it belongs to, for the manifest
record = printf '%s\t%s\t%s\n' $(DESIGN_NAME)/$(notdir $(1)) '$(2)' '$(or $(3),$(HANDOFF_RELEASE))' >> $(WORK)/runs.tsv;

.PHONY: views

views:
	@missing=0; for file in $(INPUTS); do \
	    test -f $$file || { echo "handoff: no $$file"; missing=1; }; \
	done; exit $$missing
	rm -rf $(VIEWS) $(WORK)
	mkdir -p $(VIEWS) $(WORK)

# parasitics from the sign-off run, which must have read this layout
	python3 scripts/handoff/manifest.py judged --report $(SIGNOFF_RUN)/report.json --require $(FINAL)/6_final.def \
	    $(addprefix --file ,$(FINAL)/6_final.gds $(BLOCK_VIEWS) $(BLOCK_CORNER_VIEWS) $(ADDITIONAL_GDS) \
	    $(foreach mode,$(MODES),constraints/$(DESIGN_NAME)_$(mode).sdc))
# The kit has one set of RC rules, so sign-off extracts once and writes that SPEF under each corner's
# name. One file is handed off for every corner; the copies must agree but for the date line.
	for corner in TT FF; do \
	    cmp -s <(grep -v '^\*DATE ' $(SIGNOFF_RUN)/parasitics/SS.spef) <(grep -v '^\*DATE ' $(SIGNOFF_RUN)/parasitics/$$corner.spef) \
	    || { echo "handoff: $(SIGNOFF_RUN)/parasitics/$$corner.spef differs from SS.spef, so each corner needs its own file"; exit 1; }; \
	done
	cp $(SIGNOFF_RUN)/parasitics/SS.spef $(STEM).spef
	@$(call record,$(STEM).spef,$(RUN_SIGNOFF))

# final layout and netlist
	cp $(FINAL)/6_final.odb $(STEM).odb
	cp $(FINAL)/6_final.gds $(STEM).gds
	cp $(FINAL)/6_final.v $(STEM).v
	@$(foreach file,$(STEM).odb $(STEM).v,$(call record,$(file),$(RUN_FINISH),$(RELEASE_DATABASE)))
	@$(call record,$(STEM).gds,$(RUN_FINISH))

# abstract and timing views
ifdef ABSTRACT_FROM_FLOW
	cp $(FINAL)/$(DESIGN_NAME).lef $(STEM).lef
	for corner in $(CORNERS); do cp $(FINAL)/$(DESIGN_NAME)_$$corner.lib $(STEM)_$$corner.lib || exit 1; done
	@$(foreach file,$(STEM).lef $(foreach corner,$(CORNERS),$(STEM)_$(corner).lib),$(call record,$(file),$(RUN_ABSTRACT)))
else
	grep -v '^set_driving_cell' $(SDC_FILE) > $(WORK)/views.sdc
	for corner in $(CORNERS); do \
	    LIB_CORNER=$$corner HANDOFF_DATABASE=$(FINAL)/6_final.odb VIEW_SDC=$(WORK)/views.sdc \
	    HANDOFF_LEF=$(STEM).lef HANDOFF_LIB=$(STEM)_$$corner.lib \
	    $(handoff_pnr) -log $(WORK)/abstract_$$corner.log scripts/handoff/abstract.tcl > /dev/null 2>&1 \
	        || { tail -20 $(WORK)/abstract_$$corner.log; exit 1; }; \
	done
	@$(foreach file,$(STEM).lef $(foreach corner,$(CORNERS),$(STEM)_$(corner).lib),$(call record,$(file),make handoff))
endif

# constraints per mode as signed off, and as read back on the final database with the sign-off helper's
# reference pins resolved, for a reader without that helper; ports and scan chains from the same sessions
	for mode in $(MODES); do \
	    cp constraints/$(DESIGN_NAME)_$$mode.sdc $(STEM)_$$mode.sdc || exit 1; \
	    $(call record,$(STEM)_$$mode.sdc,make handoff) \
	    walk=; [ $$mode = func ] && walk="HANDOFF_PORTS=$(WORK)/ports.tsv HANDOFF_CHAINS=$(WORK)/chains.tsv"; \
	    HANDOFF_DATABASE=$(FINAL)/6_final.odb HANDOFF_SDC=constraints/$(DESIGN_NAME)_$$mode.sdc \
	    HANDOFF_MODE_SDC=$(STEM)_$${mode}_resolved.sdc env $$walk \
	    $(handoff_pnr) -log $(WORK)/views_$$mode.log scripts/handoff/views.tcl > /dev/null 2>&1 \
	        || { tail -20 $(WORK)/views_$$mode.log; exit 1; }; \
	    $(call record,$(STEM)_$${mode}_resolved.sdc,make handoff) \
	done
	python3 scripts/handoff/tables.py pins --ports $(WORK)/ports.tsv \
	    $(foreach mode,$(MODES),--mode $(mode)=$(STEM)_$(mode)_resolved.sdc) --output $(STEM)_pins.tsv
	python3 scripts/handoff/tables.py chains --walk $(WORK)/chains.tsv $(BLOCK_CHAINS) \
	    --summary $(STEM)_scan_chains.tsv --order $(STEM)_scan_order.tsv
	@$(foreach file,$(STEM)_pins.tsv $(STEM)_scan_chains.tsv $(STEM)_scan_order.tsv,$(call record,$(file),make handoff))

# supply currents from the sign-off power figure, and the feed points where the level has them
	python3 scripts/handoff/tables.py power --report $(SIGNOFF_RUN)/report.json --rails $(STEM)_power.tsv \
	    $(if $(filter top,$(LEVEL)),--config signoff/$(DESIGN_NAME).toml --feed $(STEM)_power_feed.tsv)
	@$(foreach file,$(STEM)_power.tsv $(if $(filter top,$(LEVEL)),$(STEM)_power_feed.tsv),$(call record,$(file),$(RUN_SIGNOFF)))

# the spare cells, with the leaf clock nets nearest each spare flop
ifeq ($(HANDOFF_RELEASE),1.4)
	$(MAKE) --no-print-directory -f scripts/handoff/spare.mk LEVEL=$(LEVEL) HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_THREADS=$(HANDOFF_THREADS) SPARE_LIST_DIR=$(VIEWS)
	@$(call record,$(STEM)_spare_cells.txt,make handoff)
endif

# signed-off limits and the Vt mix
	cp signoff/$(DESIGN_NAME).limits.toml $(STEM).limits.toml
	python3 scripts/vt_mix.py $(FINAL)/6_final.def $(STEM)_vt_mix.txt > /dev/null
	@$(foreach file,$(STEM).limits.toml $(STEM)_vt_mix.txt,$(call record,$(file),make handoff))
