# ============================================================================
# checks.mk
# Timing and cell checks on the routed layout
# ============================================================================

# The top Makefile sets TOP, GRADE and SIGNOFF_NAME. FINAL_DEF is the routed
# layout that sign-off reads, and the parasitics folder of the grade's
# sign-off run holds one CORNER.spef for each corner.

FINAL_DEF         ?= build/flow/orfs/results/asap7/$(TOP)/eco/6_final.def
FINAL_PARASITICS  ?= build/signoff/$(SIGNOFF_NAME)/parasitics
TIMING_WORK       ?= build/checks/grade_$(GRADE)

vt-share:
	python3 scripts/vt_share.py $(FINAL_DEF)

clock-skew:
	python3 scripts/timing_check.py clock_skew --grade $(GRADE) --def $(FINAL_DEF) \
	    --parasitics $(FINAL_PARASITICS) --work $(TIMING_WORK)

stall-slack:
	python3 scripts/timing_check.py stall_slack --grade $(GRADE) --def $(FINAL_DEF) \
	    --parasitics $(FINAL_PARASITICS) --work $(TIMING_WORK)

# The spare pool against its plan and the revision ties against the RTL
spare-check:
	python3 scripts/check_spares.py --def $(FINAL_DEF) --config flow/config.mk --rtl rtl/acq_ring.sv

checks: vt-share clock-skew stall-slack reset-check-rtl reset-check-netlist scan-shift spare-check \
        macro-gate-check

# The ten worst setup and hold paths of each mode and corner, with their
# class. It is a report, and fails only where a session gives no result.
WORST_PATHS_DIR ?= build/checks/worst_paths_$(GRADE)

worst-paths:
	rm -rf $(WORST_PATHS_DIR)
	mkdir -p $(WORST_PATHS_DIR)
	pids=""; \
	for mode in func shift; do \
		for corner in SS FF; do \
			CHECK_DEF=$(FINAL_DEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_GRADE=$(GRADE) \
				CHECK_PARASITICS=$(FINAL_PARASITICS)/$$corner.spef CHECK_WORK=$(WORST_PATHS_DIR) \
				openroad -no_init -exit -threads 2 scripts/worst_paths.tcl \
				> $(WORST_PATHS_DIR)/$$mode.$$corner.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
	done; \
	for pid in $$pids; do wait $$pid || true; done
	@status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			grep -q "^WORST_PATHS DONE $$mode $$corner" $(WORST_PATHS_DIR)/$$mode.$$corner.log \
				|| { echo "WORST_PATHS FAIL $$mode $$corner, see $(WORST_PATHS_DIR)/$$mode.$$corner.log"; status=1; }; \
			grep -h "^PATH" $(WORST_PATHS_DIR)/$$mode.$$corner.log >> $(WORST_PATHS_DIR)/worst_paths.txt; \
		done; \
	done; \
	test $$status -eq 0 && cat $(WORST_PATHS_DIR)/worst_paths.txt

.PHONY: vt-share clock-skew stall-slack spare-check checks worst-paths

# ----------------------------------------------------------------------------
# Row origin proof
# ----------------------------------------------------------------------------

# Induction proof that the combiner's row origin equals the pending pass at
# every hand-over, which leaves mutant 100 of sign-off's draw without effect
# at the ports. The equivalence checker's sequential mode gave no answer.
ROW_ORIGIN_DIR ?= build/checks/row_origin

row-origin-proof:
	rm -rf $(ROW_ORIGIN_DIR)
	mkdir -p $(dir $(ROW_ORIGIN_DIR))
	@cd tb && sby -f -d $(abspath $(ROW_ORIGIN_DIR)) row_origin.sby > $(abspath $(ROW_ORIGIN_DIR)).log 2>&1; \
	if grep -q "DONE (PASS" $(abspath $(ROW_ORIGIN_DIR)).log; then \
		echo "ROW_ORIGIN PASS induction proof, see $(ROW_ORIGIN_DIR).log"; \
	else \
		tail -n 5 $(abspath $(ROW_ORIGIN_DIR)).log; \
		echo "ROW_ORIGIN FAIL no proof, see $(ROW_ORIGIN_DIR).log"; exit 1; \
	fi

.PHONY: row-origin-proof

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
