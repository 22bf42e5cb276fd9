# make -f scripts/handoff/spare.mk LEVEL=lane|top: one level's spare cells and the leaf clock nets nearest its
# spare flops, from the spare layout and its sign-off parasitics as they stand
SHELL := /bin/bash
LEVEL ?= lane
include tools/tools.mk
include flow/$(LEVEL)/config.mk

KIT_DIR ?= build/kit
export KIT_DIR
export PLATFORM_DIR = $(KIT_DIR)/asap7

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
SPARE_LIST_DIR ?= $(HANDOFF_DIR)/spare
SPARE_DATABASE ?= build/$(DESIGN_NAME)_spare/6_final.odb
SPARE_SIGNOFF_RUN ?= build/signoff/$(DESIGN_NAME)_spare
SPARE_NETS ?= 3

# the top links its lanes with the timing views of the spare lane, which it is built with
SPARE_LANE_VIEWS ?= build/txd_lane_spare
ADDITIONAL_LIBS := $(subst build/txd_lane/,$(SPARE_LANE_VIEWS)/,$(ADDITIONAL_LIBS))

SPARE_CLOCKS_lane = clk_core
SPARE_CLOCKS_top = clk_core pclk
SPARE_CORNERS = ss ff
WORK = $(HANDOFF_DIR)/work/$(DESIGN_NAME)_spare
spare_pnr = $(PNR) -threads $(HANDOFF_THREADS) -exit

.PHONY: spare-list

spare-list:
	rm -rf $(WORK)
	mkdir -p $(WORK)
	for corner in $(SPARE_CORNERS); do \
	    LIB_CORNER=$$corner SPARE_WORK=$(WORK) SPARE_DATABASE=$(SPARE_DATABASE) \
	    SPARE_SPEF=$(SPARE_SIGNOFF_RUN)/parasitics/$${corner^^}.spef SPARE_SDC=constraints/$(DESIGN_NAME)_func.sdc \
	    SPARE_LIBERTY_COPIES=$(SPARE_SIGNOFF_RUN)/liberty ADDITIONAL_LIBS="$(ADDITIONAL_LIBS)" \
	    $(spare_pnr) -log $(WORK)/spare_list_$$corner.log scripts/handoff/spare_list.tcl > /dev/null 2>&1 \
	        || { tail -20 $(WORK)/spare_list_$$corner.log; exit 1; }; \
	    grep '^spare list ' $(WORK)/spare_list_$$corner.log; \
	done
	python3 scripts/handoff/spare_list.py --work $(WORK) --design $(DESIGN_NAME) --corners $(SPARE_CORNERS) \
	    --clocks $(SPARE_CLOCKS_$(LEVEL)) --nets $(SPARE_NETS) --output $(SPARE_LIST_DIR)/$(DESIGN_NAME)_spare_cells.txt
