SHELL := /bin/bash
SIGNOFF_JOBS ?= 12

.PHONY: all ci test cases model-check signoff-function eco-function spare-function reset-function early signoff own-checks handoff clean

all: place-lane

include tools/tools.mk
include flow/kit.mk
include flow/flow.mk
include tools/equivalence.mk
-include murphi/murphi.mk
-include scripts/checks.mk
-include scripts/analysis.mk
-include scripts/pipes.mk
-include scripts/handoff.mk
include eco/eco.mk
include eco/spare.mk
include eco/spare_checks.mk
include eco/desc_edge.mk
include eco/reset.mk
include eco/reset_edge.mk

# cases and model
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py

# function checks of both levels: lock, design, bench and mutants
signoff-function:
	signoff run signoff/txd_lane.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS)
	signoff run signoff/txd_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS)

# the ECO's patched copy: lock, design and bench of both ECO configurations
eco-function: eco-source
	signoff run signoff/txd_lane_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS)
	signoff run signoff/txd_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS)

# release 1.4's two configurations: lock, design and bench, on release 1.3's patched copy
spare-function: eco-source
	signoff run signoff/txd_lane_spare.toml --only lock,design,bench -j $(SIGNOFF_JOBS)
	signoff run signoff/txd_top_spare.toml --only lock,design,bench -j $(SIGNOFF_JOBS)

# release 1.3.1's two configurations: lock, design and bench, on its patched copy
reset-function: reset-source
	signoff run signoff/txd_lane_reset.toml --only lock,design,bench -j $(SIGNOFF_JOBS)
	signoff run signoff/txd_top_reset.toml --only lock,design,bench -j $(SIGNOFF_JOBS)

# constraints and taps before routing
early: place-lane synth-top
	signoff run signoff/txd_lane.toml --early build/txd_lane/3_place.def
	signoff run signoff/txd_top.toml --early build/txd_top/synth/txd_top.v

# what CI runs on every landing
ci: model-check four-state-rtl pipes-check signoff-function eco-function spare-function reset-function place-lane check-lane equivalence-lane early

# the project's own checks on the final layouts
own-checks: finish-top
	$(MAKE) check-final-lane check-final-top vt-mix-lane vt-mix-top four-state scan-shift-lane scan-shift-top flat-timing

# Both levels from a clean checkout to GDS, the whole sign-off of each and the own checks: release 1.2.1,
# the release 1.3 ECO built on it, and the release 1.3.1 ECO built on that. The lane's views for the top
# are written from its sign-off run's parasitics, so that run comes first at each release.
# SIGNOFF_FLAGS=--release makes it the release run, which compares its figures with runs/signoff.csv.
SIGNOFF_FLAGS ?=
# the final files and stamps of releases 1.2.1 and 1.3, as shell patterns that the recipe expands when it runs
RELEASED_FILES = $(foreach level,txd_lane txd_top,build/$(level)/6_final.* build/$(level)/synth/$(level).v \
	build/$(level)/stamps/*.sum) build/txd_lane/txd_lane.lef build/txd_lane/txd_lane_*.lib
ECO_FILES = $(foreach level,txd_lane txd_top,build/$(level)_eco/6_final.* build/$(level)_eco/stamps/*.sum) \
	build/txd_lane_eco/synth/txd_lane.v build/txd_lane_eco/txd_lane.lef build/txd_lane_eco/txd_lane_*.lib

# release 1.2.1 and release 1.3, each with its own checks
.PHONY: signoff-1.2.1 signoff-1.3 signoff-1.4
signoff-1.2.1: finish-lane
	signoff run signoff/txd_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) finish-top
	signoff run signoff/txd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

signoff-1.3: signoff-1.2.1
	sha256sum $(RELEASED_FILES) > build/released.sha256
	$(MAKE) eco-signoff
	sha256sum --quiet -c build/released.sha256
	@echo "signoff: release 1.3 left the $$(wc -l < build/released.sha256) final files and stamps of release 1.2.1 unchanged"

# release 1.3.1 on the two before it
signoff: signoff-1.3
	sha256sum $(RELEASED_FILES) $(ECO_FILES) > build/released-1.3.sha256
	$(MAKE) reset-signoff
	sha256sum --quiet -c build/released-1.3.sha256
	@echo "signoff: release 1.3.1 left the $$(wc -l < build/released-1.3.sha256) final files and stamps of releases 1.2.1 and 1.3 unchanged"

# the spare cells of release 1.4, on release 1.3
signoff-1.4: signoff-1.3
	sha256sum $(RELEASED_FILES) $(ECO_FILES) > build/released-1.3.sha256
	$(MAKE) spare-signoff
	sha256sum --quiet -c build/released-1.3.sha256
	@echo "signoff: release 1.4 left the $$(wc -l < build/released-1.3.sha256) final files and stamps of releases 1.2.1 and 1.3 unchanged"

test: ci

clean:
	rm -rf build/*
