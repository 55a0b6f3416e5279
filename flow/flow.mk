# ============================================================================
# flow.mk
# Layout targets, included by the top-level Makefile
# ============================================================================

# LAYOUT_EXE names the place-and-route program and comes from tools/tools.mk.
FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR     := $(abspath $(FLOW_DIR)/..)
FLOW_WORK    ?= $(ROOT_DIR)/build/flow/orfs
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/amphibole_acq/base
FLOW_THREADS ?= 8
ACQ_NETLIST  ?= $(ROOT_DIR)/build/synth/amphibole_acq.v

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and scan flops and clock gates come only by script.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Synthesis happens outside the stock flow, so its netlist step is taken as done.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	ACQ_NETLIST=$(ACQ_NETLIST) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing \
	4_1_cts 5_1_grt 5_2_route

.PHONY: flow-netlist flow-floorplan flow-place flow-cts flow-route flow-finish flow flow-eco \
	flow-timing flow-defs flow-picture doc-picture flow-check flow-sources flow-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

flow-netlist:
	mkdir -p $(FLOW_RESULTS)
	cp -p $(ACQ_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(ROOT_DIR)/constraints/amphibole_acq.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

flow-floorplan: flow-netlist
	$(FLOW_MAKE) floorplan

# The stock flow hands the legalized placement (3_5) to the clock tree. The
# repaired one (3_6) is handed on in its place.
flow-place: flow-floorplan
	$(FLOW_MAKE) do-place
	$(FLOW_MAKE) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	FLOW_RESULTS=$(FLOW_RESULTS) STAGE=3_6_place_repair_timing \
		$(LAYOUT_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl

flow-cts:
	$(FLOW_MAKE) cts

flow-route:
	$(FLOW_MAKE) route

# Fill, the final report and the merged GDS
flow-finish:
	$(FLOW_MAKE) finish

# The whole layout in order, ECO included
THIS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
flow:
	$(MAKE) -f $(THIS_MAKEFILE) flow-place
	$(MAKE) -f $(THIS_MAKEFILE) flow-cts
	$(MAKE) -f $(THIS_MAKEFILE) flow-route
	$(MAKE) -f $(THIS_MAKEFILE) flow-finish
	$(MAKE) -f $(THIS_MAKEFILE) flow-eco

# ECO on the routed database: flow/eco.tcl repairs timing on extracted
# parasitics and routes the changed nets again, in a variant of its own,
# whose fill, final report and GDS are those of the stock flow.
ECO_VARIANT ?= eco
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/amphibole_acq/$(ECO_VARIANT)
flow-eco:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_input.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_input.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_eco run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# One stage again from the database of the stage before it, for example
# make flow-stage STAGE=3_3_place_gp
flow-stage:
	$(FLOW_MAKE) do-$(STAGE)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

flow-defs:
	for stage in $(FLOW_STAGES); do \
		if [ -f $(FLOW_RESULTS)/$$stage.odb ]; then \
			FLOW_RESULTS=$(FLOW_RESULTS) STAGE=$$stage \
			$(LAYOUT_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl || exit 1; \
		fi; \
	done

flow-timing:
	mkdir -p $(ROOT_DIR)/build/flow/reports
	FLOW_RESULTS=$(FLOW_RESULTS) STAGE=3_6_place_repair_timing FLOW_REPORTS=$(ROOT_DIR)/build/flow/reports \
		$(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/report_place.tcl

# Picture of one stage's DEF, for example
# make flow-picture PICTURE_STAGE=6_final PICTURE_WIDTH=800
PICTURE_STAGE   ?= 3_6_place_repair_timing
PICTURE_WIDTH   ?= 1400
PICTURE_RESULTS ?= $(FLOW_RESULTS)
flow-picture:
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(PICTURE_RESULTS) STAGE=$(PICTURE_STAGE) \
		PICTURE=$(ROOT_DIR)/build/flow/amphibole_acq_$(PICTURE_STAGE).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
		openroad -exit -no_init $(FLOW_DIR)/picture.tcl

# The final block for the README, 800 px wide in 64 colours
doc-picture:
	$(MAKE) -f $(THIS_MAKEFILE) flow-picture PICTURE_STAGE=6_final PICTURE_WIDTH=800 \
		PICTURE_RESULTS=$(ECO_RESULTS)
	magick $(ROOT_DIR)/build/flow/amphibole_acq_6_final.png -colors 64 -strip $(ROOT_DIR)/doc/layout.png

flow-check:
	python3 $(ROOT_DIR)/scripts/check_floorplan.py \
		--def $(FLOW_RESULTS)/3_6_place_repair_timing.def --config $(FLOW_DIR)/config.mk

flow-sources:
	python3 $(FLOW_DIR)/bump_sources.py --def $(FLOW_RESULTS)/3_6_place_repair_timing.def \
		--output $(ROOT_DIR)/signoff/power_sources.toml

flow-clean:
	rm -rf $(FLOW_WORK)
