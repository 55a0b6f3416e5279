# ============================================================================
# report_place.tcl
# Placed timing at SS, with the stall paths
# ============================================================================

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach file [glob $library/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
        read_liberty $file
    }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $library/$macro.lib
}

read_db  $::env(FLOW_RESULTS)/$::env(STAGE).odb
read_sdc $::env(FLOW_RESULTS)/3_place.sdc
source   $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
report_tns
report_wns
report_checks -path_delay max -group_path_count 200 -format end  > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 20               > $reports/place_paths.txt
report_checks -path_delay max -through [get_nets stall_trunk_root] > $reports/place_stall.txt
