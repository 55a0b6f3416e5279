# ============================================================================
# checks.mk
# Simulator command lines of the project's checks
# ============================================================================

# The top Makefile sets TOP, RTL_FILES and SYNTH_NETLIST.

CHECKS_DIR     := build/checks
CELL_MODELS    := $(CHECKS_DIR)/cells/cells.f
CLOCK_GATE     := $(CHECKS_DIR)/cells/asap7sc7p5t_SEQ_LVT_TT_220101.v
TIE_CELLS      := $(CHECKS_DIR)/cells/asap7sc7p5t_SIMPLE_LVT_TT_201020.v
MACRO_MODELS   := models/fakeram7_256x256.sv models/fakeram_256x64.sv \
                  models/fakeram7_128x64.sv models/fakeram7_256x32.sv
RESET_NETLIST  ?= $(SYNTH_NETLIST)
SCAN_NETLIST   ?= build/signoff/$(TOP)/layout/final.v
SCAN_CHAINS    ?= build/flow/orfs/results/asap7/amphibole_acq/base/scan_chains.txt
SIM_OPTIONS    := --timescale 1ns/1ps --threads 4 --seed 1

# Runs the simulator on a file list and a bench top. Only exit 0 together
# with the bench's PASS line counts, so a run that stops early fails.
# Arguments: folder, bench top, verdict word, extra options.
define simulate
	poppy sim -f $(1)/files.f --top $(2) $(SIM_OPTIONS) $(4) > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^$(3) (MISS|PASS|FAIL)' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(1)/sim.log; then \
	    echo "$(3) FAIL exit $$status, see $(1)/sim.log"; \
	    exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECKS_DIR)/cells

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

reset-check-rtl: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/reset_rtl
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CLOCK_GATE) $(TIE_CELLS) tb/reset_check_tb.sv \
	    > $(CHECKS_DIR)/reset_rtl/files.f
	@$(call simulate,$(CHECKS_DIR)/reset_rtl,reset_check_tb,RESET_CHECK,)

# The netlist is not a prerequisite, so that this check never starts a new
# synthesis. A missing netlist fails it.
reset-check-netlist: $(CELL_MODELS)
	@test -f $(RESET_NETLIST) || { echo "RESET_CHECK FAIL missing $(RESET_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_DIR)/reset_netlist
	(cat $(CELL_MODELS); printf '%s\n' $(MACRO_MODELS) $(RESET_NETLIST) tb/reset_check_tb.sv) \
	    > $(CHECKS_DIR)/reset_netlist/files.f
	@$(call simulate,$(CHECKS_DIR)/reset_netlist,reset_check_tb,RESET_CHECK,-nospecify)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan-shift: $(CELL_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "SCAN_SHIFT FAIL missing $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_DIR)/scan_shift
	python3 scripts/scan_shift.py $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift/scan_shift_tb.sv
	(cat $(CELL_MODELS); printf '%s\n' $(MACRO_MODELS) $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift/scan_shift_tb.sv) \
	    > $(CHECKS_DIR)/scan_shift/files.f
	@$(call simulate,$(CHECKS_DIR)/scan_shift,scan_shift_tb,SCAN_SHIFT,-nospecify)

.PHONY: reset-check-rtl reset-check-netlist scan-shift
