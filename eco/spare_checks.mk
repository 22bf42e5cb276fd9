# The own checks on the spare layouts: the ECO's check-final rule on the spare folders, and the scan shift
# runs in a checks folder of their own. Spare flops stay off the chains, so the chain reports are still
# release 1.2.1's.
SPARE_LANE_OUT ?= build/txd_lane_spare
SPARE_TOP_OUT ?= build/txd_top_spare
SPARE_CHECKS_DIR ?= build/checks-spare
# the top's check reads the spare lane's abstract in place of the released lane's
TOP_CONFIG_LEFS = $(shell sed -n 's/^export ADDITIONAL_LEFS = //p' flow/top/config.mk)
SPARE_TOP_LEFS = $(subst build/txd_lane/,$(SPARE_LANE_OUT)/,$(TOP_CONFIG_LEFS))

.PHONY: spare-check-final spare-check-final-lane spare-check-final-top spare-scan-shift spare-scan-shift-lane \
	spare-scan-shift-top

spare-check-final: spare-check-final-lane spare-check-final-top

spare-check-final-lane:
	$(MAKE) --no-print-directory -f eco/stages.mk LEVEL=lane OUT=$(SPARE_LANE_OUT) check-final

spare-check-final-top:
	$(MAKE) --no-print-directory -f eco/stages.mk LEVEL=top OUT=$(SPARE_TOP_OUT) ADDITIONAL_LEFS="$(SPARE_TOP_LEFS)" \
	    check-final

SPARE_SCAN_SETTINGS = CHECKS_DIR=$(SPARE_CHECKS_DIR) SCAN_LANE_NETLIST=$(SPARE_LANE_OUT)/6_final.v \
	SCAN_TOP_NETLIST=$(SPARE_TOP_OUT)/6_final.v

spare-scan-shift: spare-scan-shift-lane spare-scan-shift-top

spare-scan-shift-lane:
	$(MAKE) --no-print-directory $(SPARE_SCAN_SETTINGS) scan-shift-lane

spare-scan-shift-top:
	$(MAKE) --no-print-directory $(SPARE_SCAN_SETTINGS) scan-shift-top
