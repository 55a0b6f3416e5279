# ============================================================================
# synth.tcl
# gatesyn script for amphibole_acq
# ============================================================================

# Words: output folder, SDC file, then the RTL files in order. LANES keeps
# the default of the top, which is the one that sign-off compares against.
lassign $argv out sdc
set sources [lrange $argv 2 end]

set top      amphibole_acq
set library  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out $out/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the base flavour and is read first, so it also sets ps and fF. SLVT
# is offered beside it, and the fakeram views (ns and pF) come last.
foreach flavour {LVT SLVT} {
    read_liberty [list \
        $library/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $library/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $library/$macro.lib
}

# DFFHQx4 has no scan twin. The small x1p and xp cells are barred as the
# platform bars them. Scan flops come in at layout, and clock gates only
# through acq_clock_gate, which instantiates its cell.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and number, so that the sign-off rtl
# check can pair every RTL register with a flip-flop of the netlist. Without
# this, constant and equal registers from reset on are dropped or joined.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count 8

# For the cell count by unit only, each unit may be kept as a module.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy {
        acq_capture acq_snapshot acq_reader acq_wipe acq_code_l1 acq_code_l5
        acq_lanes acq_seq acq_grid_l5 acq_grid_l1 acq_combine acq_cfar
        acq_peaks acq_ring acq_cdc
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis alone times data paths 5% later than the constraints ask, as room
# for what placement and the clock tree take.
set_timing_derate -late 1.10

# Port budgets count from the mean clock arrival at the registers, so no tree
# latency is counted against the ports here.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Sums are given carry networks by their timing, and no adder map is read.
synthesize -effort medium -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv

report_results                    > $out/reports/results.txt
report_cell_usage -flat           > $out/reports/cells.txt
report_cell_usage                 > $out/reports/cells_by_module.txt
report_design_area                > $out/reports/area.txt
report_checks -path_count 20      > $out/reports/paths.txt
report_checks -path_count 20 -format end > $out/reports/endpoints.txt
report_estimate -path_count 4     > $out/reports/estimate.txt
report_check_types -violators     > $out/reports/electrical.txt
report_memories                   > $out/reports/memories.txt
report_self_check                 > $out/reports/self_check.txt

write_reference -findings $out/reference.found $out/reference.v
