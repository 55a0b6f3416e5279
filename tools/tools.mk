# ============================================================================
# tools.mk
# Command lines of synthesis and equivalence
# ============================================================================

# The top Makefile sets TOP, RTL_FILES, SDC_FILE and MACROS.

LIBERTY_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LAYOUT_EXE      := /usr/local/bin/laypnr
SYNTH_DIR       := build/synth
SYNTH_NETLIST   := $(SYNTH_DIR)/$(TOP).v
SYNTH_REFERENCE := $(SYNTH_DIR)/reference.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

$(SYNTH_REFERENCE): $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below. Where
# the reference holds an x, the netlist may take any value there.
EQ_DIR      = $(shell readlink -f build)/equivalence
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_LIBERTY := $(foreach flavour,LVT SLVT, \
                  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
              $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)

empty :=
comma := ,
space := $(empty) $(empty)

equivalence-job: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	cp $(SYNTH_REFERENCE) $(SYNTH_REFERENCE).boxes $(EQ_DIR)/inputs/
	cp $(EQ_NETLIST) $(EQ_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/inputs/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBERTY)))]" \
	    "mode: replace" \
	    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/reference.found && echo dont_care || echo free)" \
	    "coarse_cells: true" \
	    "clock: [clk_core, clk_ring]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/stages']" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    "budget_wall_s: 1800" \
	    "threads: 8" \
	    > $(EQ_DIR)/job.yaml

equivalence: equivalence-job
	cd $(EQ_DIR) && eqcheck --config job.yaml

.PHONY: equivalence-job equivalence

# The netlist against an earlier commit's RTL that carries this RTL's
# revision number, which proves that a change kept the function outside
# REV. The earlier RTL is synthesized in its own folder for its reference.
PREVIOUS_COMMIT ?= 6c7e470
PREVIOUS_DIR    := build/previous

equivalence-previous: $(SYNTH_NETLIST)
	rm -rf $(PREVIOUS_DIR)
	python3 scripts/previous_rtl.py $(PREVIOUS_COMMIT) $(PREVIOUS_DIR)/source
	cd $(PREVIOUS_DIR)/source && gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(PREVIOUS_DIR)/synth \
	    $(CURDIR)/$(SDC_FILE) $$(cat files.txt) > $(CURDIR)/$(PREVIOUS_DIR)/synth.log 2>&1 \
	    || (tail -n 30 $(CURDIR)/$(PREVIOUS_DIR)/synth.log; exit 1)
	$(MAKE) equivalence SYNTH_REFERENCE=$(PREVIOUS_DIR)/synth/reference.v \
	    EQ_DIR=$$(readlink -f build)/previous/equivalence

.PHONY: equivalence-previous

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------

synth-by-unit: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/by_unit
	SYNTH_BY_UNIT=1 gatesyn tools/synth.tcl $(SYNTH_DIR)/by_unit $(SDC_FILE) $(RTL_FILES) \
	    > $(SYNTH_DIR)/by_unit/synth.log 2>&1 || (tail -n 30 $(SYNTH_DIR)/by_unit/synth.log; exit 1)

.PHONY: synth-by-unit
