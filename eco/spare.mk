# Release 1.4: spare-cell clusters added to the release 1.3 layouts (eco/spare_stages.mk), in
# build/txd_lane_spare and build/txd_top_spare. The function, RTL and testbench are release 1.3's.
SPARE_MAKE = $(MAKE) --no-print-directory -f eco/spare_stages.mk
.PHONY: spare-lane spare-abstract-lane spare-top spare-signoff spare-own-checks spare-vt-mix spare-check \
	spare-boundary-timing spare-analyses spare-signoff-dir spare-drc-lane spare-drc-reuse-top spare-drc-diff

spare-lane: eco-lane
	$(SPARE_MAKE) LEVEL=lane finish

spare-abstract-lane: spare-lane
	$(SPARE_MAKE) LEVEL=lane abstract

spare-top: spare-abstract-lane eco-top
	$(SPARE_MAKE) LEVEL=top finish

spare-drc-lane: spare-lane
	$(SPARE_MAKE) LEVEL=lane drc

spare-drc-reuse-top: spare-top spare-drc-lane
	$(SPARE_MAKE) LEVEL=top drc-reuse

# the whole-die DRC markers of release 1.4 against release 1.3's, in the same build folder
spare-drc-diff:
	@for f in build/txd_lane_eco/reports/6_drc.lyrdb build/txd_lane_spare/reports/6_drc.lyrdb \
	    build/txd_top_eco/reports/6_drc_reuse.lyrdb build/txd_top_spare/reports/6_drc_reuse.lyrdb; do \
	    test -s $$f || { echo "spare-drc-diff: no $$f"; exit 1; }; done
	python3 scripts/analysis/drc_marker_diff.py --before build/txd_lane_eco/reports/6_drc.lyrdb \
	    --after build/txd_lane_spare/reports/6_drc.lyrdb
	python3 scripts/analysis/drc_marker_diff.py --before build/txd_top_eco/reports/6_drc_reuse.lyrdb \
	    --after build/txd_top_spare/reports/6_drc_reuse.lyrdb --def build/txd_top_spare/6_final.def \
	    --block-def build/txd_lane_spare/6_final.def --master txd_lane

# both levels of release 1.4 signed off; the lane's views for the top come from its own sign-off parasitics
spare-signoff: spare-lane
	signoff run signoff/txd_lane_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) spare-top
	signoff run signoff/txd_top_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) spare-own-checks

# the own checks on the spare layouts and sign-off runs, in a checks folder of their own
SPARE_CHECKS_DIR = build/checks-spare
SPARE_CHECK_SETTINGS = CHECKS_DIR=$(SPARE_CHECKS_DIR) \
	FOUR_STATE_RTL="$(sort $(wildcard $(ECO_SOURCE)/rtl/lib/*.v $(ECO_SOURCE)/rtl/lane/*.v $(ECO_SOURCE)/rtl/top/*.v)) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v" \
	FOUR_STATE_LANE_NETLIST=build/txd_lane_eco/synth/txd_lane.v \
	SCAN_LANE_NETLIST=build/txd_lane_spare/6_final.v SCAN_TOP_NETLIST=build/txd_top_spare/6_final.v \
	FLAT_TOP_NETLIST=build/signoff/txd_top_spare/layout/final.v FLAT_LANE_NETLIST=build/signoff/txd_lane_spare/layout/final.v \
	FLAT_TOP_PARASITICS=build/signoff/txd_top_spare/parasitics FLAT_LANE_PARASITICS=build/signoff/txd_lane_spare/parasitics \
	BOUNDARY_LANE_VIEWS=build/txd_lane_spare BOUNDARY_DIR=$(SPARE_CHECKS_DIR)/boundary

spare-own-checks:
	$(MAKE) spare-check-final spare-vt-mix spare-check spare-simulations
	$(MAKE) $(SPARE_CHECK_SETTINGS) flat-timing

spare-vt-mix:
	python3 scripts/vt_mix.py build/txd_lane_spare/6_final.def build/txd_lane_spare/reports/vt_mix.txt
	python3 scripts/vt_mix.py build/txd_top_spare/6_final.def build/txd_top_spare/reports/vt_mix.txt

# clusters, spread, hot spots and capacity on each final layout
SPARE_CHECK_LANE_LEFS = $(addprefix build/kit/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram7_64x256.lef)
SPARE_CHECK_TOP_LEFS = $(addprefix build/kit/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	fakeram_256x128.lef fakeram7_64x28.lef) build/txd_lane_spare/txd_lane.lef
spare-check:
	python3 scripts/analysis/spare_check.py --level lane --def build/txd_lane_spare/6_final.def \
	    $(addprefix --lef ,$(SPARE_CHECK_LANE_LEFS)) --hotspots eco/spare_hotspots.txt \
	    --report build/txd_lane_spare/reports/spare_check.txt
	python3 scripts/analysis/spare_check.py --level top --def build/txd_top_spare/6_final.def \
	    $(addprefix --lef ,$(SPARE_CHECK_TOP_LEFS)) --hotspots eco/spare_hotspots.txt \
	    --report build/txd_top_spare/reports/spare_check.txt

spare-boundary-timing:
	$(MAKE) $(SPARE_CHECK_SETTINGS) boundary-timing

# the analyses on the spare layouts and sign-off runs
SPARE_SIGNOFF_DIR = build/signoff-spare
SPARE_ANALYSIS_SETTINGS = SIGNOFF_DIR=$(SPARE_SIGNOFF_DIR) ANALYSIS_DIR=build/analysis-spare LANE_VIEW_DIR=build/txd_lane_spare \
	LANE_DEF=build/txd_lane_spare/6_final.def TOP_DEF=build/txd_top_spare/6_final.def TOP_LAYOUT=build/txd_top_spare/6_final.odb \
	HOLD_LAYOUT_lane=build/txd_lane_spare/6_final.odb HOLD_LAYOUT_top=build/txd_top_spare/6_final.odb \
	SKEW_ESTIMATE_LAYOUT=build/txd_top/4_cts.odb
spare-signoff-dir:
	@mkdir -p $(SPARE_SIGNOFF_DIR)
	ln -sfn ../signoff/txd_lane_spare $(SPARE_SIGNOFF_DIR)/txd_lane
	ln -sfn ../signoff/txd_top_spare $(SPARE_SIGNOFF_DIR)/txd_top

spare-analyses: spare-signoff-dir
	$(MAKE) $(SPARE_ANALYSIS_SETTINGS) analyses hold-margin inventory clock-skew

# the simulations among the own checks, which need no sign-off run
.PHONY: spare-simulations
spare-simulations:
	$(MAKE) $(SPARE_CHECK_SETTINGS) four-state scan-shift-lane scan-shift-top

# the own checks on a faulted copy of the spare lane, where each must fail
.PHONY: spare-checks-bad
spare-checks-bad:
	$(SPARE_MAKE) LEVEL=lane checks-bad
