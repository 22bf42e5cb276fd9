# Release 1.3.1: the port handshake flops cleared one edge ahead of the core's reset, made as an ECO on the
# release 1.3 databases. build/reset holds a copy of the sources with release 1.3's patches and the two below.
RESET_SOURCE = build/reset
RESET_PATCHES = $(ECO_PATCHES) eco/reset.patch $(wildcard eco/reset_tests.patch)

.PHONY: reset-source
reset-source: $(RESET_SOURCE)/manifest.txt

$(RESET_SOURCE).sum: FORCE
	@mkdir -p $(dir $@)
	@{ cat $(ECO_COPIED) $(RESET_PATCHES) eco/eco.mk eco/reset.mk; echo '$(ECO_COPIED) $(RESET_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(RESET_SOURCE)/manifest.txt: $(RESET_SOURCE).sum
	rm -rf $(RESET_SOURCE)
	mkdir -p $(RESET_SOURCE)
	cp -r --parents $(ECO_COPIED) $(RESET_SOURCE)/
	for patch in $(RESET_PATCHES); do patch -p1 -d $(RESET_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(RESET_SOURCE) && python3 model/gen_eco_cases.py
	cd $(RESET_SOURCE) && find . -type f ! -name manifest.txt | LC_ALL=C sort | xargs sha256sum > manifest.txt

# the ECO's build: the top from release 1.3's final top, with release 1.3's lane
RESET_MAKE = $(MAKE) --no-print-directory -f eco/reset_stages.mk
.PHONY: reset-top reset-signoff reset-own-checks reset-check-final reset-vt-mix reset-boundary-timing reset-drc-reuse-top \
	reset-drc-diff reset-analyses reset-signoff-dir

reset-top: reset-source eco-top
	$(RESET_MAKE) synth finish

reset-drc-reuse-top: reset-top eco-drc-lane
	$(RESET_MAKE) drc-reuse

# sign-off of both levels: the lane is release 1.3's, judged under the fixed top RTL and its bench
reset-signoff: reset-top
	signoff run signoff/txd_lane_reset.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/txd_top_reset.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) reset-own-checks

# the own checks on the ECO's layout and sign-off runs, in a checks folder of their own
RESET_CHECKS_DIR = build/checks-reset
RESET_CHECK_SETTINGS = CHECKS_DIR=$(RESET_CHECKS_DIR) \
	FOUR_STATE_RTL="$(sort $(wildcard $(RESET_SOURCE)/rtl/lib/*.v $(RESET_SOURCE)/rtl/lane/*.v $(RESET_SOURCE)/rtl/top/*.v)) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v" \
	FOUR_STATE_TOP_NETLIST=build/txd_top_reset/synth/txd_top.v FOUR_STATE_LANE_NETLIST=build/txd_lane_eco/synth/txd_lane.v \
	SCAN_LANE_NETLIST=build/txd_lane_eco/6_final.v SCAN_TOP_NETLIST=build/txd_top_reset/6_final.v \
	FLAT_TOP_NETLIST=build/signoff/txd_top_reset/layout/final.v FLAT_LANE_NETLIST=build/signoff/txd_lane_reset/layout/final.v \
	FLAT_TOP_PARASITICS=build/signoff/txd_top_reset/parasitics FLAT_LANE_PARASITICS=build/signoff/txd_lane_reset/parasitics \
	BOUNDARY_LANE_VIEWS=build/txd_lane_eco BOUNDARY_DIR=$(RESET_CHECKS_DIR)/boundary

reset-own-checks:
	$(MAKE) reset-check-final reset-vt-mix reset-edge reset-edge-netlists
	$(MAKE) $(RESET_CHECK_SETTINGS) four-state scan-shift-lane scan-shift-top flat-timing

reset-check-final:
	$(RESET_MAKE) check-final

reset-vt-mix:
	python3 scripts/vt_mix.py build/txd_top_reset/6_final.def build/txd_top_reset/reports/vt_mix.txt

reset-boundary-timing:
	$(MAKE) $(RESET_CHECK_SETTINGS) boundary-timing

# the whole-die DRC markers of the ECO's top against release 1.3's, marker by marker, rule and lane
reset-drc-diff:
	@for f in build/txd_top_eco/reports/6_drc_reuse.lyrdb build/txd_top_reset/reports/6_drc_reuse.lyrdb; do \
	    test -s $$f || { echo "reset-drc-diff: no $$f"; exit 1; }; done
	python3 scripts/analysis/drc_marker_diff.py --before build/txd_top_eco/reports/6_drc_reuse.lyrdb \
	    --after build/txd_top_reset/reports/6_drc_reuse.lyrdb --def build/txd_top_reset/6_final.def \
	    --block-def build/txd_lane_eco/6_final.def --master txd_lane

# the analyses on the ECO's layout and sign-off runs, under the folder names that the analyses read
RESET_SIGNOFF_DIR = build/signoff-reset
RESET_ANALYSIS_SETTINGS = SIGNOFF_DIR=$(RESET_SIGNOFF_DIR) ANALYSIS_DIR=build/analysis-reset LANE_VIEW_DIR=build/txd_lane_eco \
	LANE_DEF=build/txd_lane_eco/6_final.def TOP_DEF=build/txd_top_reset/6_final.def TOP_LAYOUT=build/txd_top_reset/6_final.odb \
	HOLD_LAYOUT_lane=build/txd_lane_eco/6_final.odb HOLD_LAYOUT_top=build/txd_top_reset/6_final.odb \
	SKEW_ESTIMATE_LAYOUT=build/txd_top/4_cts.odb

reset-signoff-dir:
	@mkdir -p $(RESET_SIGNOFF_DIR)
	ln -sfn ../signoff/txd_lane_reset $(RESET_SIGNOFF_DIR)/txd_lane
	ln -sfn ../signoff/txd_top_reset $(RESET_SIGNOFF_DIR)/txd_top

reset-analyses: reset-signoff-dir
	$(MAKE) $(RESET_ANALYSIS_SETTINGS) analyses hold-margin inventory clock-skew
