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
