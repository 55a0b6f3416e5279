name,figure,value
amphibole_acq,bench_pass_cycles,82266
amphibole_acq,cell_area_um2,12294.7
amphibole_acq,core_area_um2,77328.8
amphibole_acq,die_area_um2,79753.1
amphibole_acq,excepted_endpoints,404
amphibole_acq,exceptions,8
amphibole_acq,hold_slack_ns,0.008896
amphibole_acq,max_delays_ns,0.67883
amphibole_acq,period_ns,0.67883
amphibole_acq,power_mw,63.7751
amphibole_acq,setup_slack_ns,0.084986
amphibole_acq,synth_cells,76041
amphibole_acq,timed_endpoints,66914
amphibole_acq,wire_length_um,1.01033e+06
amphibole_acq_fast,bench_pass_cycles,82262
amphibole_acq_fast,cell_area_um2,12294.7
amphibole_acq_fast,core_area_um2,77328.8
amphibole_acq_fast,die_area_um2,79753.1
amphibole_acq_fast,excepted_endpoints,404
amphibole_acq_fast,exceptions,8
amphibole_acq_fast,hold_slack_ns,0.008896
amphibole_acq_fast,max_delays_ns,0.61094
amphibole_acq_fast,period_ns,0.61094
amphibole_acq_fast,power_mw,68.4696
amphibole_acq_fast,setup_slack_ns,0.017096
amphibole_acq_fast,synth_cells,76041
amphibole_acq_fast,timed_endpoints,66914
amphibole_acq_fast,wire_length_um,1.01033e+06
