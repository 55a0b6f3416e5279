# ============================================================================
# handoff.mk
# Hand-off views for chip integration
# ============================================================================

# Included by the top Makefile after flow/flow.mk, whose ECO_RESULTS and
# FLOW_DIR it uses. The views come from the ECO stage's final database, the
# one that sign-off reads. LAYOUT_EXE comes from tools/tools.mk.

HANDOFF_DIR     ?= $(ROOT_DIR)/build/handoff
HANDOFF_DB      ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_THREADS ?= 4
HANDOFF_DIE      = $(shell sed -n 's/^export DIE_AREA *= *//p' $(FLOW_DIR)/outline.mk)

HANDOFF_FILES = amphibole_acq.gds amphibole_acq.lef amphibole_acq.v amphibole_acq.sdc \
	amphibole_acq_slow.lib amphibole_acq_fast.lib \
	amphibole_acq_slow.spef amphibole_acq_fast.spef amphibole_acq.pins

HANDOFF_SESSION = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	$(LAYOUT_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(FLOW_DIR)/handoff.tcl

.PHONY: handoff

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each timing model is written in a session of its own, from constraints
# without set_driving_cell, because the model would otherwise count the input
# driver into every arc and take the slow corner's clock-to-output at both.
handoff:
	@test -f $(HANDOFF_DB) || { echo "HANDOFF FAIL missing $(HANDOFF_DB)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	grep -v '^[[:space:]]*set_driving_cell' $(ROOT_DIR)/constraints/amphibole_acq.sdc \
		> $(HANDOFF_DIR)/logs/views.sdc

	HANDOFF_STEP=design HANDOFF_SDC=$(ROOT_DIR)/constraints/amphibole_acq.sdc \
		$(HANDOFF_SESSION) > $(HANDOFF_DIR)/logs/design.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/logs/design.log; exit 1; }
	python3 $(FLOW_DIR)/notch_abstract.py --lef $(HANDOFF_DIR)/amphibole_acq.raw.lef \
		--die "$(HANDOFF_DIE)" --output $(HANDOFF_DIR)/amphibole_acq.lef
	rm -f $(HANDOFF_DIR)/amphibole_acq.raw.lef

	pids=""; \
	for corner in slow fast; do \
		HANDOFF_STEP=views HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/logs/views.sdc \
			$(HANDOFF_SESSION) > $(HANDOFF_DIR)/logs/views_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 20 $(HANDOFF_DIR)/logs/views_*.log; exit 1; fi

	cp $(FLOW_DIR)/pin_order.cfg $(HANDOFF_DIR)/amphibole_acq.pins
	if [ -f $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/amphibole_acq.gds; fi

	@missing=""; \
	for file in $(HANDOFF_FILES); do \
		test -s $(HANDOFF_DIR)/$$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "HANDOFF FAIL missing$$missing"; exit 1; fi; \
	echo "HANDOFF PASS $(HANDOFF_DIR) from $(HANDOFF_DB)"
