# ============================================================================
# write_def.tcl
# DEF of one saved stage
# ============================================================================

read_db $::env(FLOW_RESULTS)/$::env(STAGE).odb
write_def $::env(FLOW_RESULTS)/$::env(STAGE).def
