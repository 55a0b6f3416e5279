# ============================================================================
# power.mk
# Power study of a signed-off build on the workload
# ============================================================================

# STUDY_BUILD is a build folder with its flow and sign-off results. Both
# targets share one OpenROAD run, which is repeated when the build folder,
# its inputs or the script change.
STUDY_BUILD   ?= build
STUDY_DIR     ?= build/power_study
STUDY_TOP     ?= $(or $(TOP),amphibole_acq)
STUDY_LIMITS  ?= signoff/$(STUDY_TOP).limits.toml
STUDY_THREADS ?= 4

STUDY_SIGNOFF := $(STUDY_BUILD)/signoff/$(STUDY_TOP)
STUDY_INPUTS  := $(STUDY_BUILD)/flow/orfs/results/asap7/$(STUDY_TOP)/eco/6_final.def \
                 $(STUDY_SIGNOFF)/parasitics/TT.spef \
                 $(STUDY_SIGNOFF)/activity/activity.tcl \
                 $(wildcard $(STUDY_SIGNOFF)/power/macro*.lib)

# Rewritten only when STUDY_BUILD changes, so that a new build reruns the study.
$(STUDY_DIR)/source.txt: power-study-force
	@mkdir -p $(@D)
	@echo "$(abspath $(STUDY_BUILD))" | cmp -s - $@ || echo "$(abspath $(STUDY_BUILD))" > $@

# A missing input drops out of the prerequisites here and fails the run itself.
$(STUDY_DIR)/openroad.done: $(STUDY_DIR)/source.txt scripts/power_study.tcl $(wildcard $(STUDY_INPUTS))
	@rm -f $@
	@echo "POWER_STUDY running OpenROAD on $(STUDY_BUILD), log in $(STUDY_DIR)/openroad.log"
	@STUDY_BUILD=$(STUDY_BUILD) STUDY_DIR=$(STUDY_DIR) STUDY_TOP=$(STUDY_TOP) \
		openroad -no_init -no_splash -threads $(STUDY_THREADS) -exit scripts/power_study.tcl \
		> $(STUDY_DIR)/openroad.log 2>&1; \
	if grep -q "^POWER_STUDY DONE" $(STUDY_DIR)/openroad.log; then \
		grep "^POWER_STUDY DONE" $(STUDY_DIR)/openroad.log; touch $@; \
	elif grep -q "^POWER_STUDY FAIL" $(STUDY_DIR)/openroad.log; then \
		grep "^POWER_STUDY FAIL" $(STUDY_DIR)/openroad.log; exit 1; \
	else \
		tail -n 5 $(STUDY_DIR)/openroad.log; \
		echo "POWER_STUDY FAIL OpenROAD ended without a result, see $(STUDY_DIR)/openroad.log"; exit 1; \
	fi

power-classes: $(STUDY_DIR)/openroad.done
	python3 scripts/power_study.py classes --dir $(STUDY_DIR) --build $(STUDY_BUILD) \
		--top $(STUDY_TOP) --limits $(STUDY_LIMITS)

power-gating: $(STUDY_DIR)/openroad.done
	python3 scripts/power_study.py gating --dir $(STUDY_DIR) --build $(STUDY_BUILD) \
		--top $(STUDY_TOP) --limits $(STUDY_LIMITS)

power-study-force:

.PHONY: power-classes power-gating power-study-force
