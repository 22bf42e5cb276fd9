SHELL := /bin/bash
SIGNOFF_JOBS ?= 12

.PHONY: all ci test cases model-check signoff-function eco-function early signoff own-checks handoff clean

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

# constraints and taps before routing
early: place-lane synth-top
	signoff run signoff/txd_lane.toml --early build/txd_lane/3_place.def
	signoff run signoff/txd_top.toml --early build/txd_top/synth/txd_top.v

# what CI runs on every landing
ci: model-check four-state-rtl pipes-check signoff-function eco-function place-lane check-lane equivalence-lane early

# the project's own checks on the final layouts
own-checks: finish-top
	$(MAKE) check-final-lane check-final-top vt-mix-lane vt-mix-top four-state scan-shift-lane scan-shift-top flat-timing

# both levels from a clean checkout to GDS, the whole sign-off of each, then the own checks, and the same for
# the release 1.3 ECO built on them
# the lane's views for the top are written from its sign-off run's parasitics, so that run comes first
# SIGNOFF_FLAGS=--release makes it the release run, which compares its figures with runs/signoff.csv
SIGNOFF_FLAGS ?=
# the released builds' final files and stamps, as shell patterns that the recipe expands when it runs
RELEASED_FILES = $(foreach level,txd_lane txd_top,build/$(level)/6_final.* build/$(level)/synth/$(level).v \
	build/$(level)/stamps/*.sum) build/txd_lane/txd_lane.lef build/txd_lane/txd_lane_*.lib
signoff: finish-lane
	signoff run signoff/txd_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) finish-top
	signoff run signoff/txd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
	sha256sum $(RELEASED_FILES) > build/released.sha256
	$(MAKE) eco-signoff
	sha256sum --quiet -c build/released.sha256
	@echo "signoff: the ECO left the $$(wc -l < build/released.sha256) released final files and stamps unchanged"

test: ci

clean:
	rm -rf build/*
