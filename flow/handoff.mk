# ============================================================================
# handoff.mk
# Hand-off views for chip integration
# ============================================================================

# Included by the top Makefile after flow/flow.mk, whose ECO_RESULTS and
# FLOW_DIR it uses. The views come from the ECO stage's final database, the
# one that sign-off reads. LAYOUT_EXE comes from tools/tools.mk.

HANDOFF_DIR     ?= $(ROOT_DIR)/build/handoff
HANDOFF_DB      ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_DEF     ?= $(ECO_RESULTS)/6_final.def
HANDOFF_GDS     ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_REPORT  ?= $(ROOT_DIR)/build/signoff/$(TOP)_fast/report.json
HANDOFF_REPORTS ?= $(HANDOFF_REPORT) $(ROOT_DIR)/build/signoff/$(TOP)/report.json
HANDOFF_THREADS ?= 4
HANDOFF_DIE      = $(shell sed -n 's/^export DIE_AREA *= *//p' $(FLOW_DIR)/outline.mk)

# One SDC for each speed grade. The timing models are written once, from
# the grade that the layout is closed at: their arcs and checks count from
# the clock pins and ports and do not depend on the period, which reaches
# a model only through the SDC's create_clock.
HANDOFF_GRADES      := fast base
HANDOFF_MODEL_GRADE := fast

HANDOFF_FILES = amphibole_acq.gds amphibole_acq.lef amphibole_acq.v \
	$(foreach grade,$(HANDOFF_GRADES),amphibole_acq_$(grade).sdc) \
	amphibole_acq_slow.lib amphibole_acq_fast.lib \
	amphibole_acq_slow.spef amphibole_acq_fast.spef amphibole_acq.pins

HANDOFF_SESSION = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) ACQ_GRADE=$(HANDOFF_MODEL_GRADE) \
	$(LAYOUT_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(FLOW_DIR)/handoff.tcl

HANDOFF_SIGNOFF_SPEF = python3 $(FLOW_DIR)/handoff_manifest.py parasitics \
	--report $(HANDOFF_REPORT) --layout $(HANDOFF_DEF) --corner

.PHONY: handoff handoff-views handoff-abstract-check handoff-model-check

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each timing model is written in a session of its own, from constraints
# without set_driving_cell, because the model would otherwise count the input
# driver into every arc and take the slow corner's clock-to-output at both.
# The sign-off run's SPEF of each corner is used where that run judged the
# same DEF, and the database is extracted otherwise. The SDC is resolved by
# OpenROAD's timer, which sign-off runs. The layout program chose another
# reference register at the mean clock arrival, whose late edge at SS lay a
# few ps off sign-off's, and so wrote budgets that sign-off did not read.
handoff-views:
	@test -f $(HANDOFF_DB) || { echo "HANDOFF FAIL missing $(HANDOFF_DB)"; exit 1; }
	@test -f $(HANDOFF_DEF) || { echo "HANDOFF FAIL missing $(HANDOFF_DEF)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	grep -v '^[[:space:]]*set_driving_cell' $(ROOT_DIR)/constraints/amphibole_acq.sdc \
		> $(HANDOFF_DIR)/logs/views.sdc
	for corner in slow fast; do \
		$(HANDOFF_SIGNOFF_SPEF) $$corner > $(HANDOFF_DIR)/logs/spef_$$corner.txt || exit 1; \
	done

	HANDOFF_STEP=design $(HANDOFF_SESSION) > $(HANDOFF_DIR)/logs/design.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/logs/design.log; exit 1; }
	python3 $(FLOW_DIR)/notch_abstract.py --lef $(HANDOFF_DIR)/amphibole_acq.raw.lef \
		--die "$(HANDOFF_DIE)" --output $(HANDOFF_DIR)/amphibole_acq.lef
	rm -f $(HANDOFF_DIR)/amphibole_acq.raw.lef

	pids=""; \
	for corner in slow fast; do \
		HANDOFF_STEP=views HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/logs/views.sdc \
			HANDOFF_SPEF="$$(cat $(HANDOFF_DIR)/logs/spef_$$corner.txt)" \
			$(HANDOFF_SESSION) > $(HANDOFF_DIR)/logs/views_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 20 $(HANDOFF_DIR)/logs/views_*.log; exit 1; fi

	for grade in $(HANDOFF_GRADES); do \
		ACQ_GRADE=$$grade HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/amphibole_acq_slow.spef \
			HANDOFF_SDC=$(ROOT_DIR)/constraints/amphibole_acq.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
			openroad -no_init -exit -threads $(HANDOFF_THREADS) $(FLOW_DIR)/handoff_sdc.tcl \
			> $(HANDOFF_DIR)/logs/sdc_$$grade.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_DIR)/logs/sdc_$$grade.log; exit 1; }; \
	done
	@for grade in $(HANDOFF_GRADES); do \
		if grep -nE '^[[:space:]]*source|env\(|getenv' $(HANDOFF_DIR)/amphibole_acq_$$grade.sdc; then \
			echo "HANDOFF FAIL amphibole_acq_$$grade.sdc sources a script or reads the environment"; exit 1; \
		fi; \
	done

	cp $(FLOW_DIR)/pin_order.cfg $(HANDOFF_DIR)/amphibole_acq.pins
	if [ -f $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/amphibole_acq.gds; fi

# The checks run on the views just written, and the manifest records their
# verdicts beside the verdicts of both grades' sign-off runs. A check without
# a verdict line fails.
handoff: handoff-views
	status=0; \
	for check in abstract model; do \
		$(MAKE) --no-print-directory handoff-$$check-check HANDOFF_DIR=$(HANDOFF_DIR) \
			> $(HANDOFF_DIR)/logs/$$check.log 2>&1 || status=1; \
	done; \
	abstract=$$(grep -hE '^ABSTRACT (PASS|FAIL)' $(HANDOFF_DIR)/logs/abstract.log | tail -n 1); \
	model=$$(grep -hE '^MODEL (PASS|FAIL)' $(HANDOFF_DIR)/logs/model.log | tail -n 1); \
	echo "$${abstract:-ABSTRACT FAIL no verdict, see $(HANDOFF_DIR)/logs/abstract.log}"; \
	echo "$${model:-MODEL FAIL no verdict, see $(HANDOFF_DIR)/logs/model.log}"; \
	spef=""; \
	if [ -s $(HANDOFF_DIR)/logs/spef_slow.txt ] && [ -s $(HANDOFF_DIR)/logs/spef_fast.txt ]; then \
		spef=--signoff-spef; \
	fi; \
	python3 $(FLOW_DIR)/handoff_manifest.py manifest --root $(ROOT_DIR) --handoff $(HANDOFF_DIR) \
		--database $(HANDOFF_DB) --layout $(HANDOFF_DEF) $(addprefix --report ,$(HANDOFF_REPORTS)) $$spef \
		--check "$${abstract:-ABSTRACT FAIL no verdict}" --check "$${model:-MODEL FAIL no verdict}" \
		$(HANDOFF_FILES) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Abstract read-back
# ----------------------------------------------------------------------------

# The abstract is read as a macro into an empty layout session and compared
# with the outline, the pin order and the pins of the DEF.
ABSTRACT_LEF  ?= $(HANDOFF_DIR)/amphibole_acq.lef
ABSTRACT_WORK ?= $(HANDOFF_DIR)/logs

handoff-abstract-check:
	@mkdir -p $(ABSTRACT_WORK)
	ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_DIE="$(HANDOFF_DIE)" ABSTRACT_DUMP=$(ABSTRACT_WORK)/abstract_readback.txt \
		$(LAYOUT_EXE) -exit -no_init $(FLOW_DIR)/abstract_readback.tcl \
		> $(ABSTRACT_WORK)/abstract_readback.log 2>&1 \
		|| { tail -n 20 $(ABSTRACT_WORK)/abstract_readback.log; echo "ABSTRACT FAIL read-back session"; exit 1; }
	python3 $(FLOW_DIR)/abstract_check.py --dump $(ABSTRACT_WORK)/abstract_readback.txt \
		--die "$(HANDOFF_DIE)" --pin-order $(FLOW_DIR)/pin_order.cfg --def $(HANDOFF_DEF)

# ----------------------------------------------------------------------------
# Timing model against the block
# ----------------------------------------------------------------------------

# Each Liberty model is read as the only cell of a one-instance netlist and
# timed at sample ports against the block's netlist, SPEF and SDC at the
# same corner.
MODEL_DIR  ?= $(HANDOFF_DIR)
MODEL_WORK ?= $(HANDOFF_DIR)/logs/model_check

handoff-model-check:
	python3 $(FLOW_DIR)/model_check.py --views $(HANDOFF_DIR) --models $(MODEL_DIR) \
		--sdc amphibole_acq_$(HANDOFF_MODEL_GRADE).sdc \
		--work $(MODEL_WORK) --timer $(LAYOUT_EXE) --script $(FLOW_DIR)/model_check.tcl
