# ============================================================================
# Makefile
# Build and check targets of amphibole_acq
# ============================================================================

TOP       := amphibole_acq
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILE  := constraints/amphibole_acq.sdc
MACROS    := fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32

all: synth

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# GRADE sets the functional period that the constraints read (ACQ_GRADE),
# the design description that gives the bench its clock, and the sign-off
# configuration. The layout is closed at the fast grade and signed off at
# both, so the build steps of make signoff take LAYOUT_GRADE.
GRADE        ?= fast
LAYOUT_GRADE := fast
GRADES       := fast base
ifeq ($(filter $(GRADES),$(GRADE)),)
$(error GRADE must be fast or base, not '$(GRADE)')
endif

GRADE_SUFFIX      = $(if $(filter fast,$(1)),_fast)
DESIGN           := design$(call GRADE_SUFFIX,$(GRADE)).json
SIGNOFF_NAME     := $(TOP)$(call GRADE_SUFFIX,$(GRADE))
SIGNOFF          := signoff/$(SIGNOFF_NAME).toml
export ACQ_GRADE := $(GRADE)

# ----------------------------------------------------------------------------
# Tool command lines and layout flow
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/checks.mk
include scripts/checks.mk
-include flow/flow.mk
include flow/rehearsal.mk
include flow/handoff.mk
include scripts/power.mk
include scripts/power_layout.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each run empties its own out folder, so every partial run gets its own.
SIGNOFF_CONFIGS := signoff/$(TOP).toml signoff/$(TOP)_fast.toml signoff/rehearsal.toml signoff/rehearsal_fast.toml

check-config:
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff validate $$config || exit 1; \
	done

# The design descriptions and configurations of the two grades agree.
grade-check:
	python3 scripts/check_grades.py

check-design:
	signoff run $(SIGNOFF) --only lock,design --out build/signoff_design

check-bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff_bench

check-early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF) --early $(SYNTH_NETLIST) --out build/signoff_early_synth

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------

# Runs make on each step in turn, each with its own log under the folder, and
# prints one line a step. Arguments: folder, steps, stop (1 stops at the first
# failure, 0 runs every step and fails at the end).
define run_steps
	@mkdir -p $(1); rm -f $(1)/steps.txt; \
	failed=0; \
	for step in $(2); do \
		if [ $$failed -ne 0 ] && [ $(3) -eq 1 ]; then \
			echo "STEP $$step NOT_RUN" | tee -a $(1)/steps.txt; continue; \
		fi; \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step > $(1)/$$step.log 2>&1; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		grep -hE '^(SIGNOFF|FLOW_CHECK|RESET_CHECK|CLEAR_DUMP|BENCH|SCAN_SHIFT|SPARE_CHECK|HANDOFF|EQUIVALENCE|VT_SHARE|CLOCK_SKEW|STALL_SLACK|WORST_PATHS|ROW_ORIGIN|ABSTRACT|MODEL|GRADE_CHECK)|Verdict|^[0-9]+ passed|FAIL' $(1)/$$step.log | tail -n 8; \
		if [ $$status -eq 0 ]; then \
			echo "STEP $$step PASS $$seconds s" | tee -a $(1)/steps.txt; \
		else \
			tail -n 30 $(1)/$$step.log; \
			echo "STEP $$step FAIL $$seconds s, log $(1)/$$step.log" | tee -a $(1)/steps.txt; \
			failed=1; \
		fi; \
	done; \
	echo "$$(grep -c ' PASS ' $(1)/steps.txt) passed, $$(grep -vc ' PASS ' $(1)/steps.txt) failed"; \
	exit $$failed
endef

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Steps that need only the sources come first, so that a layout miss does not
# hide them. The flow runs through detailed routing, fill and the ECO stage,
# and the flow check reads the ECO stage's database.
CI_DIR         := build/ci
CI_FLOW_STAGES ?= flow-place flow-cts flow-route flow-finish flow-eco
CI_DATABASE    ?= $(ECO_RESULTS)/6_final.odb
CI_PLACED      ?= $(FLOW_RESULTS)/3_6_place_repair_timing
CI_STEPS       := ci-model ci-grade ci-reset ci-clear-dump ci-macro-gate ci-function ci-synth ci-flow ci-early \
                  ci-floorplan ci-flow-check ci-equivalence

ci:
	$(call run_steps,$(CI_DIR),$(CI_STEPS),1)

ci-steps:
	@echo $(CI_STEPS)

ci-model:
	python3 model/test_model.py

ci-grade:
	$(MAKE) grade-check

ci-reset:
	$(MAKE) reset-check-rtl

ci-macro-gate:
	$(MAKE) macro-gate-check

ci-clear-dump:
	$(MAKE) clear-dump-check

ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/signoff_function

ci-synth:
	$(MAKE) synth

ci-flow:
	if grep -q '^flow-route:' flow/flow.mk; then \
		for stage in $(CI_FLOW_STAGES); do $(MAKE) $$stage || exit 1; done; \
	else \
		echo "no target flow-route, so the flow runs to placement"; \
		$(MAKE) flow-place; \
	fi

ci-early:
	@test -f $(CI_PLACED).odb || { echo "SIGNOFF FAIL missing $(CI_PLACED).odb"; exit 1; }
	FLOW_RESULTS=$(FLOW_RESULTS) STAGE=$(notdir $(CI_PLACED)) \
		$(LAYOUT_EXE) -exit -no_init flow/write_def.tcl
	signoff run $(SIGNOFF) --early $(CI_PLACED).def --out $(CI_DIR)/signoff_early

ci-floorplan:
	$(MAKE) flow-check

# Both modes are read in sessions of their own, side by side.
ci-flow-check:
	@test -f $(CI_DATABASE) || { echo "FLOW_CHECK FAIL missing $(CI_DATABASE)"; exit 1; }
	rm -rf $(CI_DIR)/flow_check
	mkdir -p $(CI_DIR)/flow_check
	-pids=""; \
	for mode in func shift; do \
		env ROOT_DIR=$(CURDIR) CI_DB=$(CI_DATABASE) CI_SDC=$(CURDIR)/$(SDC_FILE) CI_MODE=$$mode \
			CI_REPORT=$(CURDIR)/$(CI_DIR)/flow_check/report_$$mode.txt \
			$$( [ $$mode = func ] && echo CI_NETLIST=$(CURDIR)/$(CI_DIR)/flow_check/final.v ) \
			$(LAYOUT_EXE) -exit -no_init -threads 4 scripts/ci_flow_report.tcl \
			> $(CI_DIR)/flow_check/$$mode.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done
	python3 scripts/ci_flow_check.py --reports $(CI_DIR)/flow_check \
		--flow-logs $(FLOW_WORK)/logs/asap7/$(TOP)/base \
		--flow-reports $(FLOW_WORK)/reports/asap7/$(TOP)/base \
		--eco-report $(FLOW_WORK)/reports/asap7/$(TOP)/$(ECO_VARIANT)/6_eco_drc.rpt

# The flow stitches the scan chains, so the scan outputs are taken off a copy
# of the netlist and of the reference, and scan_en is held at 0.
CI_EQ_DIR := $(CI_DIR)/equivalence
CI_NETLIST = $(CI_DIR)/flow_check/final.v

ci-equivalence:
	@test -f $(CI_NETLIST) || { echo "EQUIVALENCE FAIL missing $(CI_NETLIST)"; exit 1; }
	mkdir -p $(CI_EQ_DIR)
	python3 scripts/ci_strip_ports.py --top $(TOP) --port scan_out \
		$(CI_NETLIST) $(CI_EQ_DIR)/netlist.v
	python3 scripts/ci_strip_ports.py --top $(TOP) --port scan_out \
		$(SYNTH_REFERENCE) $(CI_EQ_DIR)/reference.v
	cp $(SYNTH_REFERENCE).boxes $(CI_EQ_DIR)/reference.v.boxes
	$(MAKE) equivalence EQ_NETLIST=$(CI_EQ_DIR)/netlist.v SYNTH_REFERENCE=$(CI_EQ_DIR)/reference.v \
		EQ_DIR=$$(readlink -f build)/ci/equivalence/run

.PHONY: ci ci-steps $(CI_STEPS)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# The build steps stop at the first failure. After them every check runs, and
# the target fails at the end if any did. The own checks read the final DEF
# and the netlist that sign-off writes from it.
SIGNOFF_DIR         := build/signoff_full
SIGNOFF_FLOW_TARGET ?= flow
SIGNOFF_ECO_TARGET  ?= $(if $(shell grep -s '^flow-eco:' flow/flow.mk),flow-eco)
SIGNOFF_SETTINGS    := FINAL_DEF=$(ECO_RESULTS)/6_final.def \
                       RESET_NETLIST=build/signoff/$(TOP)/layout/final.v

# Checks that read the period run at each grade, into folders of their own.
# The others do not depend on the grade and run once.
SIGNOFF_GRADED_CHECKS := clock-skew stall-slack worst-paths
SIGNOFF_CHECKS        := vt-share reset-check-rtl reset-check-netlist clear-dump-check macro-gate-check \
                         scan-shift flow-check spare-check row-origin-proof grade-check
SIGNOFF_STEPS         := $(addprefix signoff-run-,$(GRADES)) \
                         $(foreach check,$(SIGNOFF_GRADED_CHECKS),$(addprefix signoff-$(check)-,$(GRADES))) \
                         $(addprefix signoff-,$(SIGNOFF_CHECKS))

signoff:
	mkdir -p build
	$(call run_steps,$(SIGNOFF_DIR)/build,signoff-synth signoff-flow $(SIGNOFF_ECO_TARGET),1)
	$(call run_steps,$(SIGNOFF_DIR)/checks,$(SIGNOFF_STEPS) handoff,0)

signoff-synth:
	$(MAKE) synth GRADE=$(LAYOUT_GRADE)

signoff-flow:
	$(MAKE) $(SIGNOFF_FLOW_TARGET) GRADE=$(LAYOUT_GRADE)

# Both configurations judge the same layout one after the other, fast grade
# first, each with 12 jobs. A whole run takes about an hour and up to 36 GB,
# so two side by side could together pass the machine's 48 GB and lose a
# check to the memory limit. SIGNOFF_ARGS=--record renews the rows of each
# configuration in runs/signoff.csv after a change that moves the figures.
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

$(addprefix signoff-run-,$(GRADES)):
	$(MAKE) signoff-run GRADE=$(patsubst signoff-run-%,%,$@)

$(foreach check,$(SIGNOFF_GRADED_CHECKS),$(addprefix signoff-$(check)-,$(GRADES))):
	$(MAKE) $(SIGNOFF_SETTINGS) GRADE=$(lastword $(subst -, ,$@)) \
	    $(patsubst signoff-%-$(lastword $(subst -, ,$@)),%,$@)

$(addprefix signoff-,$(SIGNOFF_CHECKS)):
	$(MAKE) $(SIGNOFF_SETTINGS) $(patsubst signoff-%,%,$@)

# ----------------------------------------------------------------------------
# Power and drop study
# ----------------------------------------------------------------------------

# Tables of where the power and the static drop go, on the layout of a build
# folder with a full sign-off run (STUDY_BUILD, by default this one), and of
# the drop against a second build where COMPARE_BUILD names it.
power-study: power-classes power-gating power-tree power-flavors power-drop

.PHONY: power-study

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

clean:
	rm -rf build/*

.PHONY: signoff signoff-synth signoff-flow signoff-run $(SIGNOFF_STEPS) check-config grade-check clean
