# ============================================================================
# power_layout.mk
# Clock tree, flavour and drop study targets
# ============================================================================

# STUDY_BUILD is a build folder that holds the flow's results and a full
# sign-off run. COMPARE_BUILD, where set, is a second one for the drop
# comparison. Nothing in either is written. The sign-off run is the one of
# the grade's configuration (POWER_NAME).

STUDY_BUILD       ?= build
STUDY_DIR         ?= build/power_study
COMPARE_BUILD     ?=
POWER_TOP         ?= amphibole_acq
POWER_NAME        ?= $(or $(SIGNOFF_NAME),$(POWER_TOP))
POWER_THREADS     ?= 4
POWER_SOURCES     ?= signoff/power_sources.toml
COMPARE_SOURCES   ?= $(POWER_SOURCES)
POWER_LIMITS      ?= signoff/$(POWER_NAME).limits.toml
POWER_HOTSPOT     ?=
POWER_RADIUS      ?= 20
POWER_SWAP_TRIALS ?= SL:100 SL:50 L:100 L:50
POWER_SWAP_MARGIN ?= 15

study_def     = $(1)/flow/orfs/results/asap7/$(POWER_TOP)/eco/6_final.def
study_signoff = $(1)/signoff/$(POWER_NAME)

POWER_PLATFORM = $(FLOW_HOME)/platforms/asap7
POWER_LEFS     = $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,L SL R,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(POWER_PLATFORM)/lef/$(macro).lef)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

power-tree:
	@test -n "$(FLOW_HOME)" || { echo "POWER_TREE FAIL FLOW_HOME is not set"; exit 1; }
	mkdir -p $(STUDY_DIR)
	python3 scripts/power_layout.py tree \
	    --def $(call study_def,$(STUDY_BUILD)) \
	    --lef $(POWER_LEFS) \
	    --instances $(call study_signoff,$(STUDY_BUILD))/power/instances.tsv \
	    --parasitics $(call study_signoff,$(STUDY_BUILD))/parasitics/SS.spef \
	    --activity $(call study_signoff,$(STUDY_BUILD))/activity/activity.tcl \
	    --output $(STUDY_DIR)/tree.txt

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# The timing session reads the layout at SS in func mode with sign-off's SPEF,
# writes each cell's slack, slews and loads, and then tries the swaps in the
# timer alone. Swaps that leave a cell under POWER_SWAP_MARGIN ps are undone,
# the margin that the ECO stage keeps for setup.
power-flavors:
	@test -n "$(FLOW_HOME)" || { echo "POWER_FLAVORS FAIL FLOW_HOME is not set"; exit 1; }
	mkdir -p $(STUDY_DIR)
	@CHECK_DEF=$(call study_def,$(STUDY_BUILD)) CHECK_CORNER=SS CHECK_MODE=func \
	    CHECK_PARASITICS=$(call study_signoff,$(STUDY_BUILD))/parasitics/SS.spef CHECK_WORK=$(STUDY_DIR) \
	    POWER_CELLS=$(STUDY_DIR)/flavors_cells.tsv POWER_KEPT=$(STUDY_DIR)/flavors_kept.tsv \
	    POWER_SWAP_TRIALS="$(POWER_SWAP_TRIALS)" POWER_SWAP_MARGIN=$(POWER_SWAP_MARGIN) \
	    openroad -no_init -exit -threads $(POWER_THREADS) scripts/power_layout.tcl \
	    > $(STUDY_DIR)/flavors_timing.log 2>&1; \
	status=$$?; \
	grep -h "^POWER_FLAVORS" $(STUDY_DIR)/flavors_timing.log; \
	if [ $$status -ne 0 ] || ! grep -q "^POWER_FLAVORS DONE" $(STUDY_DIR)/flavors_timing.log; then \
	    tail -n 5 $(STUDY_DIR)/flavors_timing.log | grep -v "^POWER_FLAVORS"; \
	    echo "POWER_FLAVORS FAIL timing session, exit $$status, see $(STUDY_DIR)/flavors_timing.log"; exit 1; \
	fi
	python3 scripts/power_layout.py flavors \
	    --cells $(STUDY_DIR)/flavors_cells.tsv \
	    --log $(STUDY_DIR)/flavors_timing.log \
	    --kept $(STUDY_DIR)/flavors_kept.tsv \
	    --instances $(call study_signoff,$(STUDY_BUILD))/power/instances.tsv \
	    --liberty $(POWER_PLATFORM)/lib/NLDM \
	    --output $(STUDY_DIR)/flavors.txt

# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------

POWER_COMPARE_ARGS = $(if $(COMPARE_BUILD), \
    --compare-def $(call study_def,$(COMPARE_BUILD)) \
    --compare-ir $(call study_signoff,$(COMPARE_BUILD))/ir \
    --compare-instances $(call study_signoff,$(COMPARE_BUILD))/power/instances.tsv \
    --compare-sources $(COMPARE_SOURCES))

power-drop:
	@test -n "$(FLOW_HOME)" || { echo "POWER_DROP FAIL FLOW_HOME is not set"; exit 1; }
	mkdir -p $(STUDY_DIR)
	python3 scripts/power_layout.py drop \
	    --def $(call study_def,$(STUDY_BUILD)) \
	    --lef $(POWER_LEFS) \
	    --instances $(call study_signoff,$(STUDY_BUILD))/power/instances.tsv \
	    --ir $(call study_signoff,$(STUDY_BUILD))/ir \
	    --sources $(POWER_SOURCES) \
	    --limits $(POWER_LIMITS) \
	    $(if $(POWER_HOTSPOT),--hotspot $(POWER_HOTSPOT)) --radius $(POWER_RADIUS) \
	    $(POWER_COMPARE_ARGS) \
	    --output $(STUDY_DIR)/$(if $(COMPARE_BUILD),drop_compare,drop).txt

.PHONY: power-tree power-flavors power-drop
