# ============================================================================
# checks.mk
# Timing and cell checks on the routed layout
# ============================================================================

# The top Makefile sets TOP. FINAL_DEF is the routed layout that sign-off
# reads, and its parasitics folder holds one CORNER.spef for each corner.

FINAL_DEF         ?= build/flow/final/$(TOP).def
FINAL_PARASITICS  ?= build/signoff/$(TOP)/parasitics

vt-share:
	python3 scripts/vt_share.py $(FINAL_DEF)

clock-skew:
	python3 scripts/timing_check.py clock_skew --def $(FINAL_DEF) --parasitics $(FINAL_PARASITICS)

stall-slack:
	python3 scripts/timing_check.py stall_slack --def $(FINAL_DEF) --parasitics $(FINAL_PARASITICS)

checks: vt-share clock-skew stall-slack reset-check-rtl reset-check-netlist scan-shift

.PHONY: vt-share clock-skew stall-slack checks
