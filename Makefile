# ============================================================================
# Makefile
# Build and check targets of amphibole_acq
# ============================================================================

TOP       := amphibole_acq
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILE  := constraints/amphibole_acq.sdc
MACROS    := fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32
SIGNOFF   := signoff/$(TOP).toml

all: synth

# ----------------------------------------------------------------------------
# Tool command lines and layout flow
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/checks.mk
include scripts/checks.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each run empties its own out folder, so every partial run gets its own.
check-config:
	signoff validate $(SIGNOFF)

check-design:
	signoff run $(SIGNOFF) --only lock,design --out build/signoff_design

check-bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff_bench

check-early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF) --early $(SYNTH_NETLIST) --out build/signoff_early_synth

signoff:
	signoff run $(SIGNOFF) -j 4

.PHONY: all synth check-config check-design check-bench check-early-synth signoff
