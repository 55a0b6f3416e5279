# ============================================================================
# outline.mk
# Die and core polygons of the notched outline
# ============================================================================

# Written by flow/outline.py from 9119 um2 of synthesized cells and 31802 um2 of macros.
# Notched core 64966 um2, utilization 63.0%.

export DIE_AREA  = 0.000 0.000 291.384 0.000 291.384 174.690 174.744 174.690 174.744 268.920 0.000 268.920
export CORE_AREA = 2.160 2.160 289.224 2.160 289.224 172.530 172.584 172.530 172.584 266.760 2.160 266.760
