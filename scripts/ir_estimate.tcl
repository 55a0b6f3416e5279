# ============================================================================
# ir_estimate.tcl
# Vectorless power and static IR estimate at placement
# ============================================================================

# Reads a placed DEF (IR_DEF) at the typical corner, applies a flat activity
# (IR_ACTIVITY, default 0.25) and feeds each rail at bump footprints 50 um
# apart. Before the clock tree each clock gate carries the switching power of
# all its sinks, so the worst drop lands on the gate cells and overstates the
# routed figure.

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM
set activity 0.25
if {[info exists ::env(IR_ACTIVITY)]} {
    set activity $::env(IR_ACTIVITY)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set macros {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

foreach flavour {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $libdir/$macro.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_def $::env(IR_DEF)
read_sdc constraints/amphibole_acq.sdc

# The platform gives M8 and M9 no resistance.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
report_power

set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
analyze_power_grid -net VDD -source_type BUMPS
analyze_power_grid -net VSS -source_type BUMPS
