# ============================================================================
# checks.mk
# Timing and cell checks on the routed layout
# ============================================================================

# The top Makefile sets TOP. FINAL_DEF is the routed layout that sign-off
# reads, and its parasitics folder holds one CORNER.spef for each corner.

FINAL_DEF         ?= build/flow/orfs/results/asap7/$(TOP)/eco/6_final.def
FINAL_PARASITICS  ?= build/signoff/$(TOP)/parasitics

vt-share:
	python3 scripts/vt_share.py $(FINAL_DEF)

clock-skew:
	python3 scripts/timing_check.py clock_skew --def $(FINAL_DEF) --parasitics $(FINAL_PARASITICS)

stall-slack:
	python3 scripts/timing_check.py stall_slack --def $(FINAL_DEF) --parasitics $(FINAL_PARASITICS)

checks: vt-share clock-skew stall-slack reset-check-rtl reset-check-netlist scan-shift

.PHONY: vt-share clock-skew stall-slack checks

# ----------------------------------------------------------------------------
# IR estimate at placement
# ----------------------------------------------------------------------------

IR_DEF ?= build/flow/orfs/results/asap7/amphibole_acq/base/3_6_place_repair_timing.def

ir-estimate:
	mkdir -p build/checks
	IR_DEF=$(IR_DEF) openroad -no_init -threads 4 -exit scripts/ir_estimate.tcl \
	    > build/checks/ir_estimate.log 2>&1
	grep -E 'Total  |Percentage drop|Worstcase IR drop|Average IR drop' build/checks/ir_estimate.log

.PHONY: ir-estimate
