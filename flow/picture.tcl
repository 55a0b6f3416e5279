# ============================================================================
# picture.tcl
# Layout picture of one stage from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_RESULTS)/$::env(STAGE).def

# Supply wiring hides the cells at this scale, so it is left out.
save_image -width $::env(PICTURE_WIDTH) -display_option {{Nets/Power} false} $::env(PICTURE)
