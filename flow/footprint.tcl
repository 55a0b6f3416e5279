# ============================================================================
# footprint.tcl
# Pins and revision ties before the tie repair
# ============================================================================

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/revision_ties.tcl
