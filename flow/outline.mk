# ============================================================================
# outline.mk
# Die and core polygons of the notched outline
# ============================================================================

# Written by flow/outline.py from 9718 um2 of synthesized cells and 31802 um2 of macros.
# Notched core 66155 um2, utilization 63.0% with 134 um2 of taps.

export DIE_AREA  = 0.000 0.000 296.568 0.000 296.568 174.690 177.984 174.690 177.984 268.920 0.000 268.920
export CORE_AREA = 2.160 2.160 294.408 2.160 294.408 172.530 175.824 172.530 175.824 266.760 2.160 266.760
