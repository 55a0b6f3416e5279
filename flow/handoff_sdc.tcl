# ============================================================================
# handoff_sdc.tcl
# Constraints of the func mode, resolved on the final layout
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
set macros   {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}

# ----------------------------------------------------------------------------
# Slow corner, layout and parasitics
# ----------------------------------------------------------------------------

define_corners slow
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] end]
    }
}
foreach macro $macros {
    read_liberty $library/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets resolve to a reference register at the mean clock
# arrival, as in sign-off's session of the func mode at SS. ACQ_GRADE names
# the grade whose period the constraints take, and the written file.
set grade $::env(ACQ_GRADE)
if {$grade ni {fast base}} {
    error "handoff_sdc.tcl: unknown grade $grade"
}
set ::env(ACQ_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts [format "handoff_sdc.tcl: %s grade, clk_core period %.2f ps" $grade [get_property [get_clocks clk_core] period]]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/amphibole_acq_${grade}.sdc
