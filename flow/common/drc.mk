# design rules of the whole layout, by the flow's own deck, in tiles of at most DRC_TILE um run DRC_JOBS at a
# time (flow/common/drc_tiles.py sets the tiles' borders from the deck's rules)
# The stage fails on a marker of any rule that unchanged kit cells and supply grids do not break.
DRC_GDS ?= $(OUT)/6_final.gds
DRC_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_TILE ?= 55
# The top's latch-up tiles are smaller: at 55 um one of them took 4.79 GB, and at 30 um the same place took 2.68.
DRC_LATCHUP_TILE_lane = 55
DRC_LATCHUP_TILE_top = 30
DRC_LATCHUP_TILE ?= $(DRC_LATCHUP_TILE_$(LEVEL))
DRC_JOBS ?= 12
DRC_LATCHUP_JOBS ?= 6
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_INPUTS = $(DRC_GDS) $(DRC_DECK) flow/common/drc_stock.txt flow/common/drc_summary.py flow/common/drc_tiles.py
$(OUT)/stamps/drc.sum: FORCE | $(DRC_GDS)
	$(call content_sum,$(DRC_INPUTS),DRC_TILE=$(DRC_TILE) DRC_LATCHUP_TILE=$(DRC_LATCHUP_TILE))

$(REPORTS_DIR)/6_drc_summary.txt: $(OUT)/stamps/drc.sum
	@mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/6_drc.lyrdb $@
	$(KLAYOUT_PYTHON) flow/common/drc_tiles.py --gds $(DRC_GDS) --deck $(DRC_DECK) --out $(OUT)/drc_tiles \
	    --report $(REPORTS_DIR)/6_drc.lyrdb --tile $(DRC_TILE) --latchup-tile $(DRC_LATCHUP_TILE) \
	    --jobs $(DRC_JOBS) --latchup-jobs $(DRC_LATCHUP_JOBS) \
	    > $(OUT)/6_drc.log 2>&1 \
	    || { tail -20 $(OUT)/6_drc.log; exit 1; }
	@grep -E '^drc tiles: [^t]' $(OUT)/6_drc.log | tail -2
	python3 flow/common/drc_summary.py $(REPORTS_DIR)/6_drc.lyrdb flow/common/drc_stock.txt > $@.log 2>&1; \
	status=$$?; cat $@.log; if [ $$status -eq 0 ]; then mv $@.log $@; else exit 1; fi

# the tiling on a cut of the layout with two added M2 area errors, one across a tile edge: tiled and whole
# runs must agree, each added error must be counted once, and the summary must fail on them
drc-probe: | $(DRC_GDS)
	$(KLAYOUT_PYTHON) flow/common/drc_probe.py --gds $(DRC_GDS) --deck $(DRC_DECK) --stock flow/common/drc_stock.txt \
	    --out $(OUT)/drc_probe --window 40,30,64,46 --tile 8 --latchup-tile 12 --jobs 6 --latchup-jobs 2

# whole-die DRC of the top with the lane interiors taken from the lane's own whole-die run
# (flow/common/drc_reuse.py derives from the deck which rules may do so and how wide the lanes' edge band is)
# The lane's report is sealed against its GDS, deck and tiling code only while the lane's own drc stamp
# matches its inputs and the report is newer than the stamp, so that a report of an older lane layout is
# never used. The check repeats the stamp of the lane's drc rule above and must follow it.
ifeq ($(LEVEL),top)
DRC_LANE_OUT ?= build/txd_lane
DRC_LANE_GDS = $(DRC_LANE_OUT)/6_final.gds
DRC_LANE_REPORT = $(DRC_LANE_OUT)/reports/6_drc.lyrdb
DRC_LANE_SEAL = $(DRC_LANE_OUT)/reports/6_drc.seal
DRC_LANE_INPUTS = $(DRC_LANE_GDS) $(DRC_DECK) flow/common/drc_stock.txt flow/common/drc_summary.py \
	flow/common/drc_tiles.py
DRC_LANE_SETTINGS = DRC_TILE=$(DRC_TILE) DRC_LATCHUP_TILE=$(DRC_LATCHUP_TILE_lane)
DRC_REUSE_INPUTS = $(DRC_INPUTS) $(DRC_LANE_GDS) $(DRC_LANE_REPORT) $(DRC_LANE_SEAL) $(OUT)/6_final.def \
	flow/common/drc_reuse.py

.PHONY: drc-reuse drc-reuse-probe
drc-reuse: $(REPORTS_DIR)/6_drc_reuse_summary.txt

$(DRC_LANE_SEAL): FORCE
	@{ cat $(sort $(DRC_LANE_INPUTS)); echo '$(DRC_LANE_SETTINGS)'; } | sha256sum | cmp -s - $(DRC_LANE_OUT)/stamps/drc.sum \
	    && test $(DRC_LANE_REPORT) -nt $(DRC_LANE_OUT)/stamps/drc.sum -a -s $(DRC_LANE_OUT)/reports/6_drc_summary.txt \
	    || { echo "drc-reuse: the lane's whole-die DRC is not current for its GDS; run make drc-lane first"; exit 1; }
	$(KLAYOUT_PYTHON) flow/common/drc_reuse.py seal --gds $(DRC_LANE_GDS) --report $(DRC_LANE_REPORT) \
	    --deck $(DRC_DECK) --out $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(OUT)/stamps/drc_reuse.sum: FORCE $(DRC_LANE_SEAL) | $(DRC_GDS)
	$(call content_sum,$(DRC_REUSE_INPUTS),DRC_TILE=$(DRC_TILE) DRC_LATCHUP_TILE=$(DRC_LATCHUP_TILE))

$(REPORTS_DIR)/6_drc_reuse_summary.txt: $(OUT)/stamps/drc_reuse.sum
	@mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/6_drc_reuse.lyrdb $@
	$(KLAYOUT_PYTHON) flow/common/drc_reuse.py --gds $(DRC_GDS) --deck $(DRC_DECK) --lane-gds $(DRC_LANE_GDS) \
	    --lane-report $(DRC_LANE_REPORT) --lane-seal $(DRC_LANE_SEAL) --def $(OUT)/6_final.def \
	    --out $(OUT)/drc_reuse --report $(REPORTS_DIR)/6_drc_reuse.lyrdb --tile $(DRC_TILE) \
	    --latchup-tile $(DRC_LATCHUP_TILE) --jobs $(DRC_JOBS) --latchup-jobs $(DRC_LATCHUP_JOBS) \
	    > $(OUT)/6_drc_reuse.log 2>&1 \
	    || { tail -20 $(OUT)/6_drc_reuse.log; exit 1; }
	@grep -E '^drc reuse: (band|[0-9]+ tiles,)' $(OUT)/6_drc_reuse.log
	python3 flow/common/drc_summary.py $(REPORTS_DIR)/6_drc_reuse.lyrdb flow/common/drc_stock.txt > $@.log 2>&1; \
	status=$$?; cat $@.log; if [ $$status -eq 0 ]; then mv $@.log $@; else exit 1; fi

# a cut across one lane edge with added M2 area errors in the lane's edge band and outside the lane, and an
# M5 sliver in the lane across the band's inner edge: the method must match the full tiled run of the cut,
# catch each added error once and fail the summary, and refuse a changed lane and an unsealed lane report
drc-reuse-probe: | $(DRC_GDS)
	$(KLAYOUT_PYTHON) flow/common/drc_reuse_probe.py --gds $(DRC_GDS) --lane-gds $(DRC_LANE_GDS) --deck $(DRC_DECK) \
	    --stock flow/common/drc_stock.txt --out $(OUT)/drc_reuse_probe --tile 8 --latchup-tile 12 --jobs 6 \
	    --latchup-jobs 2
endif
