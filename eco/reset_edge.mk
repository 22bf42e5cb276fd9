# Port handshakes at the edge that resets the core, on the fixed RTL and on release 1.3's RTL under the same
# bench. A lane or top netlist, when given, replaces that level's RTL.
RESET_EDGE_DIR = build/checks-reset-edge
RESET_EDGE_SOURCE ?= $(RESET_SOURCE)
RESET_EDGE_SET ?= rtl
RESET_EDGE_EXPECT ?= pass
RESET_EDGE_LANE ?=
RESET_EDGE_TOP ?=
RESET_EDGE_PIPES ?= 2 1
RESET_EDGE_SEED ?= 11
RESET_EDGE_PLUSARGS ?=

# release 1.3 with the test patch alone
RESET_BEFORE_SOURCE = build/reset-before
RESET_BEFORE_PATCHES = $(ECO_PATCHES) eco/reset_tests.patch

.PHONY: reset-before-source reset-edge reset-edge-before reset-edge-run reset-edge-netlists

reset-before-source: $(RESET_BEFORE_SOURCE)/manifest.txt

$(RESET_BEFORE_SOURCE).sum: FORCE
	@mkdir -p $(dir $@)
	@{ cat $(ECO_COPIED) $(RESET_BEFORE_PATCHES) eco/eco.mk eco/reset_edge.mk; echo '$(ECO_COPIED) $(RESET_BEFORE_PATCHES)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(RESET_BEFORE_SOURCE)/manifest.txt: $(RESET_BEFORE_SOURCE).sum
	rm -rf $(RESET_BEFORE_SOURCE)
	mkdir -p $(RESET_BEFORE_SOURCE)
	cp -r --parents $(ECO_COPIED) $(RESET_BEFORE_SOURCE)/
	for patch in $(RESET_BEFORE_PATCHES); do patch -p1 -d $(RESET_BEFORE_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(RESET_BEFORE_SOURCE) && python3 model/gen_eco_cases.py
	cd $(RESET_BEFORE_SOURCE) && find . -type f ! -name manifest.txt | LC_ALL=C sort | xargs sha256sum > manifest.txt

reset-edge: reset-source
	$(MAKE) --no-print-directory CHECKS_DIR=$(RESET_EDGE_DIR) reset-edge-run

# passes only when the test fails on every port with transfers at the second edge
reset-edge-before: reset-before-source
	$(MAKE) --no-print-directory CHECKS_DIR=$(RESET_EDGE_DIR) RESET_EDGE_SOURCE=$(RESET_BEFORE_SOURCE) \
	  RESET_EDGE_SET=$(RESET_EDGE_SET)_before RESET_EDGE_EXPECT=catch reset-edge-run

# files of a run
RESET_EDGE_PERIOD = $(shell python3 -c "import json; print(json.load(open('designs/txd_top_eco.json'))['clocks'][0]['period_ns'])")
RESET_EDGE_BENCH = $(patsubst $(ECO_SOURCE)/%,$(RESET_EDGE_SOURCE)/%,$(filter $(ECO_SOURCE)/tb/%,$(shell python3 -c \
	"import json; print(' '.join(json.load(open('designs/txd_top_eco.json'))['bench']['files']))")))
RESET_EDGE_NETLIST = $(RESET_EDGE_LANE)$(RESET_EDGE_TOP)
RESET_EDGE_TOP_FILES = $(if $(RESET_EDGE_TOP),$(RESET_EDGE_DIR)/$(RESET_EDGE_SET)/txd_top.v,\
	$(sort $(wildcard $(RESET_EDGE_SOURCE)/rtl/top/*.v $(RESET_EDGE_SOURCE)/rtl/lib/*.v)))
RESET_EDGE_LANE_FILES = $(or $(RESET_EDGE_LANE),$(sort $(wildcard $(RESET_EDGE_SOURCE)/rtl/lane/*.v)))
RESET_EDGE_FILES = $(RESET_EDGE_TOP_FILES) $(RESET_EDGE_LANE_FILES) $(MACRO_MODELS) \
	$(if $(RESET_EDGE_NETLIST),$(CELL_MODELS),tb/cells/ICGx1_ASAP7_75t_R.v) $(RESET_EDGE_BENCH)

# A netlist keeps the pipe count it was built with, so it runs once under the bench's own top. The RTL runs
# under the pipes wrapper at each count.
RESET_EDGE_RUNS = $(if $(RESET_EDGE_NETLIST),built,$(RESET_EDGE_PIPES))
reset_edge_sim = $(if $(RESET_EDGE_NETLIST),$(call sim_netlist,txd_top_tb,$(RESET_EDGE_FILES) $(1),$(2)),\
	$(call sim_rtl,txd_pipes_tb,$(call sim_parameter,TEXEL_PIPES=$$pipes) $(RESET_EDGE_SOURCE)/tb/txd_pipes_tb.sv \
	$(RESET_EDGE_FILES) $(1),$(2)))

# A run passes on its exit status, its pass line and the test's summary with no transfer at the second edge
# and no wrong texel. A run expected to catch the defect must end in a failure with a transfer at the second
# edge on each of the three ports and a wrong texel from the late fill, so that a bench without the test, or
# a run cut short, fails both ways.
reset_edge_pass = [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	&& grep -q '^bench: reset edge: 0 transfers at the second edge, 0 wrong texels$$' $$log
reset_edge_catch = [ $$code -ne 0 ] && [ "$$last" = "BENCH FAIL" ] \
	&& grep -qE '^bench: reset edge: [0-9]+ transfers at the second edge, [1-9][0-9]* wrong texels$$' $$log \
	&& grep -qE '^bench: reset edge: transfers at the second edge by port: request [1-9][0-9]*, texel [1-9][0-9]*, miss [1-9][0-9]*$$' $$log

reset-edge-run: $(CHECKS_DIR)/cells/models.txt
	@test -s $(RESET_EDGE_SOURCE)/manifest.txt || { echo "reset-edge $(RESET_EDGE_SET): no sources in $(RESET_EDGE_SOURCE)"; exit 1; }
	@mkdir -p $(RESET_EDGE_DIR)/$(RESET_EDGE_SET)
	@for netlist in $(RESET_EDGE_LANE) $(RESET_EDGE_TOP); do \
	  test -s $$netlist || { echo "reset-edge $(RESET_EDGE_SET): no netlist $$netlist"; exit 1; }; done
	$(if $(RESET_EDGE_TOP),cp $(RESET_EDGE_TOP) $(RESET_EDGE_DIR)/$(RESET_EDGE_SET)/txd_top.v)
	@status=0; \
	for pipes in $(RESET_EDGE_RUNS); do \
	  log=$(RESET_EDGE_DIR)/$(RESET_EDGE_SET)/pipes_$$pipes.log; \
	  $(call reset_edge_sim,+test=reset_edge +seed=$(RESET_EDGE_SEED) $(RESET_EDGE_PLUSARGS) \
	    +cases=$(RESET_EDGE_SOURCE)/tests/cases/ +period_ns=$(RESET_EDGE_PERIOD),$$log); \
	  code=$$?; \
	  last="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	  if $(reset_edge_$(RESET_EDGE_EXPECT)); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "reset-edge $(RESET_EDGE_SET) pipes $$pipes, expected to $(RESET_EDGE_EXPECT): $$verdict (exit $$code, $${last:-no pass line})"; \
	  grep -E '^bench: reset edge: ' $$log; \
	  grep -E '^ERROR' $$log | head -14; \
	done; \
	exit $$status

# the test on the final netlists: release 1.3.1's must pass, release 1.3's must be caught
RESET_EDGE_FINAL_LANE = build/txd_lane_eco/6_final.v
reset-edge-netlists:
	$(MAKE) --no-print-directory reset-edge RESET_EDGE_SET=final RESET_EDGE_TOP=build/txd_top_reset/6_final.v \
	  RESET_EDGE_LANE=$(RESET_EDGE_FINAL_LANE)
	$(MAKE) --no-print-directory reset-edge-before RESET_EDGE_SET=final RESET_EDGE_TOP=build/txd_top_eco/6_final.v \
	  RESET_EDGE_LANE=$(RESET_EDGE_FINAL_LANE)
