# ============================================================================
# skew_lane_clock.tcl
# Deliberate test bug: one lane flop clocked late
# ============================================================================

# Four buffers are put in front of the clock pin of one accumulator flop that
# the stall reaches, so the clock skew and the stall's hold check must fail.
# Usage: FAULT_DEF_IN=routed.def FAULT_DEF_OUT=bad.def openroad -exit THIS

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
    read_liberty $library
}
read_def $::env(FAULT_DEF_IN)

set victim [lindex [get_cells -filter {full_name =~ u_lanes_l5.g_lane*accumulator_i*}] 0]
set load [get_pins [get_full_name $victim]/CLK]
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load \
        -buffer_name skew_fault_buffer_$stage -net_name skew_fault_net_$stage
}
remove_fillers
detailed_placement
puts "late clock at [get_full_name $victim]"
write_def $::env(FAULT_DEF_OUT)
