# Release 1.3: the null-descriptor change, made as an ECO on the release 1.2.1 databases. The sources stay as
# released; build/eco holds a copy of the RTL, testbench, model and cases with the patches below applied.
ECO_SOURCE = build/eco
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tests.patch)
ECO_COPIED = $(sort $(wildcard rtl/lib/*.v rtl/lane/*.v rtl/top/*.v rtl/macros/*.v tb/*.sv tb/cells/* model/*.py) \
	$(shell find tests/cases -type f))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/manifest.txt

$(ECO_SOURCE).sum: FORCE
	@mkdir -p $(dir $@)
	@{ cat $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk; echo '$(ECO_COPIED) $(ECO_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# the patched copy, then the cases that only the patched model knows
$(ECO_SOURCE)/manifest.txt: $(ECO_SOURCE).sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SOURCE) && python3 model/gen_eco_cases.py
	cd $(ECO_SOURCE) && find . -type f ! -name manifest.txt | LC_ALL=C sort | xargs sha256sum > manifest.txt

# the ECO's builds: the lane from the released lane's final database, the top from the released top's
ECO_MAKE = $(MAKE) --no-print-directory -f eco/stages.mk
.PHONY: eco-lane eco-abstract-lane eco-top eco-signoff eco-own-checks eco-check-final eco-vt-mix eco-boundary-timing \
	eco-drc-lane eco-drc-reuse-top eco-drc-diff

eco-lane: kit eco-source finish-lane
	$(ECO_MAKE) LEVEL=lane synth finish

eco-abstract-lane: eco-lane
	$(ECO_MAKE) LEVEL=lane abstract

eco-top: eco-abstract-lane
	$(MAKE) finish-top
	$(ECO_MAKE) LEVEL=top finish

eco-drc-lane: eco-lane
	$(ECO_MAKE) LEVEL=lane drc

eco-drc-reuse-top: eco-top eco-drc-lane
	$(ECO_MAKE) LEVEL=top drc-reuse

# the whole-die DRC markers of the ECO against release 1.2.1's, marker by marker, rule and lane; the released
# reports are those of make drc-lane and make drc-reuse-top in the same build folder
eco-drc-diff:
	@for f in build/txd_lane/reports/6_drc.lyrdb build/txd_lane_eco/reports/6_drc.lyrdb \
	    build/txd_top/reports/6_drc_reuse.lyrdb build/txd_top_eco/reports/6_drc_reuse.lyrdb; do \
	    test -s $$f || { echo "eco-drc-diff: no $$f"; exit 1; }; done
	python3 scripts/analysis/drc_marker_diff.py --before build/txd_lane/reports/6_drc.lyrdb \
	    --after build/txd_lane_eco/reports/6_drc.lyrdb
	python3 scripts/analysis/drc_marker_diff.py --before build/txd_top/reports/6_drc_reuse.lyrdb \
	    --after build/txd_top_eco/reports/6_drc_reuse.lyrdb --def build/txd_top_eco/6_final.def \
	    --block-def build/txd_lane_eco/6_final.def --master txd_lane

# the ECO's sign-off at both levels: the lane's views for the top come from its own sign-off parasitics
eco-signoff: eco-lane
	signoff run signoff/txd_lane_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-top
	signoff run signoff/txd_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-own-checks

# the own checks on the ECO's layouts and sign-off runs, in a checks folder of their own
ECO_CHECKS_DIR = build/checks-eco
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS_DIR) \
	FOUR_STATE_RTL="$(sort $(wildcard $(ECO_SOURCE)/rtl/lib/*.v $(ECO_SOURCE)/rtl/lane/*.v $(ECO_SOURCE)/rtl/top/*.v)) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v" \
	FOUR_STATE_LANE_NETLIST=build/txd_lane_eco/synth/txd_lane.v \
	SCAN_LANE_NETLIST=build/txd_lane_eco/6_final.v SCAN_TOP_NETLIST=build/txd_top_eco/6_final.v \
	FLAT_TOP_NETLIST=build/signoff/txd_top_eco/layout/final.v FLAT_LANE_NETLIST=build/signoff/txd_lane_eco/layout/final.v \
	FLAT_TOP_PARASITICS=build/signoff/txd_top_eco/parasitics FLAT_LANE_PARASITICS=build/signoff/txd_lane_eco/parasitics \
	BOUNDARY_LANE_VIEWS=build/txd_lane_eco BOUNDARY_DIR=$(ECO_CHECKS_DIR)/boundary

eco-own-checks:
	$(MAKE) eco-check-final eco-vt-mix
	$(MAKE) $(ECO_CHECK_SETTINGS) four-state scan-shift-lane scan-shift-top flat-timing

eco-check-final:
	$(ECO_MAKE) LEVEL=lane check-final
	$(ECO_MAKE) LEVEL=top check-final

eco-vt-mix:
	python3 scripts/vt_mix.py build/txd_lane_eco/6_final.def build/txd_lane_eco/reports/vt_mix.txt
	python3 scripts/vt_mix.py build/txd_top_eco/6_final.def build/txd_top_eco/reports/vt_mix.txt

eco-boundary-timing:
	$(MAKE) $(ECO_CHECK_SETTINGS) boundary-timing

# the analyses on the ECO's layouts and sign-off runs: sign-off's folders of the ECO under the names that the
# analyses read
ECO_SIGNOFF_DIR = build/signoff-eco
ECO_ANALYSIS_SETTINGS = SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) ANALYSIS_DIR=build/analysis-eco LANE_VIEW_DIR=build/txd_lane_eco \
	LANE_DEF=build/txd_lane_eco/6_final.def TOP_DEF=build/txd_top_eco/6_final.def TOP_LAYOUT=build/txd_top_eco/6_final.odb \
	HOLD_LAYOUT_lane=build/txd_lane_eco/6_final.odb HOLD_LAYOUT_top=build/txd_top_eco/6_final.odb \
	SKEW_ESTIMATE_LAYOUT=build/txd_top/4_cts.odb
.PHONY: eco-analyses eco-signoff-dir
eco-signoff-dir:
	@mkdir -p $(ECO_SIGNOFF_DIR)
	ln -sfn ../signoff/txd_lane_eco $(ECO_SIGNOFF_DIR)/txd_lane
	ln -sfn ../signoff/txd_top_eco $(ECO_SIGNOFF_DIR)/txd_top

eco-analyses: eco-signoff-dir
	$(MAKE) $(ECO_ANALYSIS_SETTINGS) analyses hold-margin inventory clock-skew

# The patched testbench on the released lane's synthesized netlist under the top's RTL: the released runs
# must pass and the null runs must fail on the null groups' texels alone.
ECO_RELEASED_BENCH_DIR = build/checks-eco/bench_released_lane
ECO_RELEASED_BENCH_RUNS = test=decode test=null+seed=8+error_limit=1000000
ECO_BENCH_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.v $(ECO_SOURCE)/rtl/lib/*.v)) $(MACRO_MODELS) \
	$(filter $(ECO_SOURCE)/tb/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/txd_top_eco.json'))['bench']['files']))"))
.PHONY: eco-bench-released-lane eco-bench-released-lane-run
eco-bench-released-lane: eco-source
	$(MAKE) CHECKS_DIR=$(ECO_CHECKS_DIR) eco-bench-released-lane-run

eco-bench-released-lane-run: $(CHECKS_DIR)/cells/models.txt
	@mkdir -p $(ECO_RELEASED_BENCH_DIR)
	@for run in $(ECO_RELEASED_BENCH_RUNS); do \
	  name=$$(echo $$run | tr '+=' '__'); \
	  $(call sim_netlist,txd_top_tb,$(ECO_BENCH_FILES) build/txd_lane/synth/txd_lane.v $(CELL_MODELS) \
	    $$(echo +$$run | sed 's/+/ +/g') +cases=$(ECO_SOURCE)/tests/cases/,$(ECO_RELEASED_BENCH_DIR)/$$name.log); \
	  echo "$$run: exit $$?, $$(grep -E '^BENCH (PASS|FAIL)' $(ECO_RELEASED_BENCH_DIR)/$$name.log | tail -1)"; \
	  grep -E '^bench: (test .* errors|wrong texels)' $(ECO_RELEASED_BENCH_DIR)/$$name.log; \
	  grep -oE 'got [0-9a-f]+ expected [0-9a-f]+' $(ECO_RELEASED_BENCH_DIR)/$$name.log | sort | uniq -c; \
	done
