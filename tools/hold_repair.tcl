# ============================================================================
# hold_repair.tcl
# Hold repair of the ECO on the routed block
# ============================================================================

# The router's hold repair also pads ends that meet the margin narrowly.
# With a 10 ps margin on the routed block it added about 3,500 buffers for
# 118 ends that missed, so only the ends that miss are mended.
proc eco_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
