# descriptor edge on the patched bench; a lane or top netlist, when given, replaces that level's RTL
DESC_EDGE_DIR = build/checks-desc-edge
DESC_EDGE_SET ?= rtl
DESC_EDGE_LANE ?=
DESC_EDGE_TOP ?=
DESC_EDGE_RUNS ?= test=desc_edge+seed=10 test=null+seed=9+desc_edge
DESC_EDGE_PLUSARGS ?=

DESC_EDGE_PERIOD = $(shell python3 -c "import json; print(json.load(open('designs/txd_top_eco.json'))['clocks'][0]['period_ns'])")
DESC_EDGE_BENCH = $(filter $(ECO_SOURCE)/tb/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/txd_top_eco.json'))['bench']['files']))"))
DESC_EDGE_TOP_FILES = $(if $(DESC_EDGE_TOP),$(DESC_EDGE_DIR)/$(DESC_EDGE_SET)/txd_top.v,$(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.v $(ECO_SOURCE)/rtl/lib/*.v)))
DESC_EDGE_LANE_FILES = $(or $(DESC_EDGE_LANE),$(sort $(wildcard $(ECO_SOURCE)/rtl/lane/*.v)))
DESC_EDGE_FILES = $(DESC_EDGE_TOP_FILES) $(DESC_EDGE_LANE_FILES) $(MACRO_MODELS) \
	$(if $(DESC_EDGE_LANE)$(DESC_EDGE_TOP),$(CELL_MODELS),tb/cells/ICGx1_ASAP7_75t_R.v) $(DESC_EDGE_BENCH)
desc_edge_sim = $(if $(DESC_EDGE_LANE)$(DESC_EDGE_TOP),$(sim_netlist),$(sim_rtl))

.PHONY: desc-edge desc-edge-run desc-edge-eco desc-edge-spare

desc-edge: eco-source
	$(MAKE) --no-print-directory CHECKS_DIR=$(DESC_EDGE_DIR) desc-edge-run

# a run passes on its exit status, its pass line and the test's own summary, so that a bench without the
# test, or a run cut short, fails
desc-edge-run: $(CHECKS_DIR)/cells/models.txt
	@mkdir -p $(DESC_EDGE_DIR)/$(DESC_EDGE_SET)
	@for netlist in $(DESC_EDGE_LANE) $(DESC_EDGE_TOP); do \
	  test -s $$netlist || { echo "desc-edge $(DESC_EDGE_SET): no netlist $$netlist"; exit 1; }; done
	$(if $(DESC_EDGE_TOP),cp $(DESC_EDGE_TOP) $(DESC_EDGE_DIR)/$(DESC_EDGE_SET)/txd_top.v)
	@status=0; \
	for run in $(DESC_EDGE_RUNS); do \
	  log=$(DESC_EDGE_DIR)/$(DESC_EDGE_SET)/$$(echo $$run | tr '+=' '__').log; \
	  $(call desc_edge_sim,txd_top_tb,$(DESC_EDGE_FILES) $$(echo +$$run | sed 's/+/ +/g') $(DESC_EDGE_PLUSARGS) \
	    +cases=$(ECO_SOURCE)/tests/cases/ +period_ns=$(DESC_EDGE_PERIOD),$$log); \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
	      && grep -q '^bench: descriptor edge: 0 wrong texels' $$log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "desc-edge $(DESC_EDGE_SET) $$run $(DESC_EDGE_PLUSARGS): $$verdict (exit $$code)"; \
	  grep -E '^bench: (edge write|  (last old|first new) edge|descriptor edge:)' $$log; \
	  grep -E '^ERROR' $$log | head -10; \
	done; \
	exit $$status

# release 1.3 as RTL, as the ECO lane's synthesized or final netlist under the top's RTL, and as both final
# netlists, and release 1.4 as the spare lane's final netlist under the top's RTL and as both final netlists
DESC_EDGE_ECO_SETS = rtl:: eco_lane_synth:build/txd_lane_eco/synth/txd_lane.v: \
	eco_lane_final:build/txd_lane_eco/6_final.v: eco_final:build/txd_lane_eco/6_final.v:build/txd_top_eco/6_final.v
DESC_EDGE_SPARE_SETS = spare_lane_final:build/txd_lane_spare/6_final.v: \
	spare_final:build/txd_lane_spare/6_final.v:build/txd_top_spare/6_final.v

desc_edge_sets = status=0; \
	for set in $(1); do \
	  $(MAKE) --no-print-directory desc-edge DESC_EDGE_SET=$${set%%:*} DESC_EDGE_LANE=$$(echo $$set | cut -d: -f2) \
	    DESC_EDGE_TOP=$$(echo $$set | cut -d: -f3) || status=1; \
	done; \
	exit $$status

desc-edge-eco:
	@$(call desc_edge_sets,$(DESC_EDGE_ECO_SETS))

desc-edge-spare:
	@$(call desc_edge_sets,$(DESC_EDGE_SPARE_SETS))
