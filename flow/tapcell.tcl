# ============================================================================
# tapcell.tcl
# Taps and endcaps, with short rows removed
# ============================================================================

# Row pieces narrower than ROW_MIN_WIDTH are dropped, because rows under 14 um
# beside a macro get no tap. The macro channels hold no cells as a result.
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width  $::env(ROW_MIN_WIDTH)
