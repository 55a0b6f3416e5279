name,figure,value
amphibole_acq,bench_pass_cycles,82266
amphibole_acq,cell_area_um2,12236.7
amphibole_acq,core_area_um2,77328.8
amphibole_acq,die_area_um2,79753.1
amphibole_acq,excepted_endpoints,404
amphibole_acq,exceptions,8
amphibole_acq,hold_slack_ns,0.009088
amphibole_acq,max_delays_ns,0.67883
amphibole_acq,period_ns,0.67883
amphibole_acq,power_mw,63.3839
amphibole_acq,setup_slack_ns,0.044498
amphibole_acq,synth_cells,75045
amphibole_acq,timed_endpoints,66914
amphibole_acq,wire_length_um,978898
