# ============================================================================
# rehearsal.mk
# Metal-only change rehearsal on the final block
# ============================================================================

# flow/metal_fix.tcl edits a copy of the ECO stage's final database in its
# own folder, and sign-off compares the result with the copy's DEF. A step
# that fails does not stop the target, so that the verdict is always
# printed, from what the steps leave in the folder.
REHEARSAL_DIR      := build/rehearsal
REHEARSAL_CONFIG   := signoff/rehearsal$(call GRADE_SUFFIX,$(GRADE)).toml
REHEARSAL_THREADS  := 4
REHEARSAL_REVISION ?= 0x0104

# REV goes from 1.3 to 1.4, which flips the tie pairs of minor bits 0, 1
# and 2, and a spare buffer goes in series with one load of a clk_ring net
# that has at least the setup and hold slack given here, in ps.
REHEARSAL_MAKE = $(FLOW_MAKE) \
	NUM_CORES=$(REHEARSAL_THREADS) \
	RESULTS_DIR=$(ROOT_DIR)/$(REHEARSAL_DIR) \
	REPORTS_DIR=$(ROOT_DIR)/$(REHEARSAL_DIR) \
	LOG_DIR=$(ROOT_DIR)/$(REHEARSAL_DIR) \
	OBJECTS_DIR=$(ROOT_DIR)/$(REHEARSAL_DIR)/objects \
	RUN_LOG_NAME_STEM=metal_fix \
	METAL_FIX_REVISION=$(REHEARSAL_REVISION) \
	METAL_FIX_SPARE_KINDS='buf2 buf4' \
	METAL_FIX_CLOCK=clk_ring \
	METAL_FIX_SETUP_SLACK=1000 \
	METAL_FIX_HOLD_SLACK=50

.PHONY: rehearsal rehearsal-verdict

# The ECO variant stops at its report and GDS and writes no final SDC, so
# the SDC of its fill step goes with the database.
rehearsal:
	rm -rf $(REHEARSAL_DIR)
	mkdir -p $(REHEARSAL_DIR)
	date +%s > $(REHEARSAL_DIR)/started
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "REHEARSAL FAIL missing $(ECO_RESULTS)/6_final.odb"; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(REHEARSAL_DIR)/metal_fix_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(REHEARSAL_DIR)/metal_fix_start.sdc
	cp $(ECO_RESULTS)/6_final.def $(REHEARSAL_DIR)/metal_fix_start.def
	-$(REHEARSAL_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/metal_fix.tcl
	@if grep -q '^metal_fix.tcl: done' $(REHEARSAL_DIR)/metal_fix.log; then \
		signoff run $(REHEARSAL_CONFIG) -j $(REHEARSAL_THREADS) --only frozen,routing --out $(REHEARSAL_DIR)/signoff || true; \
	else \
		echo "metal_fix.tcl did not finish, so sign-off was not run"; \
	fi
	@python3 scripts/rehearsal_verdict.py --folder $(REHEARSAL_DIR) --started $$(cat $(REHEARSAL_DIR)/started)

rehearsal-verdict:
	@python3 scripts/rehearsal_verdict.py --folder $(REHEARSAL_DIR)
