# ============================================================================
# checks.mk
# Simulator command lines of the project's checks
# ============================================================================

# The top Makefile sets TOP, RTL_FILES, SYNTH_NETLIST and DESIGN, the design
# description of the speed grade.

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
# Clearing dump length of the sequencer
# ----------------------------------------------------------------------------

# The sizes cover every residue of LANES modulo 10, which sets whether the
# L1 line or LANES gives the length. Each size is its own elaboration, and
# one verdict line covers them all.
CLEAR_DUMP_DIR   := $(CHECKS_DIR)/clear_dump
CLEAR_DUMP_LANES ?= 64 66 70 128 190 191 192 193 195 196 197 199 200 220 224

clear-dump-check: $(CELL_MODELS)
	@failed=""; \
	for lanes in $(CLEAR_DUMP_LANES); do \
	    mkdir -p $(CLEAR_DUMP_DIR)/lanes_$$lanes; \
	    printf '%s\n' rtl/acq_clock_gate.sv $(CLOCK_GATE) rtl/acq_seq.sv tb/clear_dump_tb.sv \
	        > $(CLEAR_DUMP_DIR)/lanes_$$lanes/files.f; \
	    ( $(call simulate,$(CLEAR_DUMP_DIR)/lanes_$$lanes,clear_dump_tb,CLEAR_DUMP_LANES,-G LANES=$$lanes) ) \
	        || failed="$$failed $$lanes"; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "CLEAR_DUMP FAIL at LANES$$failed"; \
	    exit 1; \
	fi; \
	echo "CLEAR_DUMP PASS at LANES $(CLEAR_DUMP_LANES)"

# ----------------------------------------------------------------------------
# Clock gates of the SRAM wrappers
# ----------------------------------------------------------------------------

MACRO_GATE_DIR := $(CHECKS_DIR)/macro_gate

macro-gate-check: $(CELL_MODELS)
	mkdir -p $(MACRO_GATE_DIR)
	printf '%s\n' rtl/acq_clock_gate.sv rtl/acq_sram_256x256.sv rtl/acq_sram_256x64.sv \
	    rtl/acq_sram_128x64.sv rtl/acq_sram_256x32.sv $(MACRO_MODELS) $(CLOCK_GATE) tb/macro_gate_tb.sv \
	    > $(MACRO_GATE_DIR)/files.f
	@$(call simulate,$(MACRO_GATE_DIR),macro_gate_tb,MACRO_GATE,)

# ----------------------------------------------------------------------------
# One run of the top-level bench
# ----------------------------------------------------------------------------

# BENCH_TEST picks the run of the grade's design description with that
# +test=, and BENCH_ARGS, where given, stands instead of its plusargs. The
# first clock's period of that description is added last, as sign-off does.
BENCH_TEST    ?=
BENCH_ARGS    ?=
BENCH_DIR     := $(CHECKS_DIR)/bench/$(or $(BENCH_TEST),args)
BENCH_FILES   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))")
BENCH_PERIOD  = $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['clocks'][0]['period_ns'])")

bench-run: $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)
	@args='$(BENCH_ARGS)'; \
	if [ -z "$$args" ]; then \
	    args=$$(python3 -c "import json; runs = [run for run in json.load(open('$(DESIGN)'))['bench']['plusargs'] if '+test=$(BENCH_TEST)' in run.split()]; print(runs[0] if len(runs) == 1 else '')"); \
	fi; \
	if [ -z "$$args" ]; then \
	    echo "BENCH FAIL no single run +test=$(BENCH_TEST) in $(DESIGN), and no BENCH_ARGS"; \
	    exit 1; \
	fi; \
	echo "plusargs $$args +period_ns=$(BENCH_PERIOD)"; \
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) $(CLOCK_GATE) $(TIE_CELLS) > $(BENCH_DIR)/files.f; \
	$(call simulate,$(BENCH_DIR),amphibole_acq_tb,BENCH,$$args +period_ns=$(BENCH_PERIOD))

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

.PHONY: reset-check-rtl reset-check-netlist scan-shift clear-dump-check bench-run macro-gate-check
