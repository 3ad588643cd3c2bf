name,figure,value
arosa,bench_bist_cycles,5142
arosa,bench_idle_end_ns,779267
arosa,bench_idle_start_ns,21457
arosa,bench_partial_pass_cycles,19866
arosa,bench_pass_cycles,33972
arosa,bench_workload_end_ns,2.862e+06
arosa,bench_workload_start_ns,498924
arosa,cell_area_um2,793796
arosa,core_area_um2,2.8428e+06
arosa,die_area_um2,7.29e+06
arosa,excepted_endpoints,1814
arosa,exceptions,21
arosa,hold_slack_ns,0.133735
arosa,max_delays_ns,28.695
arosa,period_ns,8.695
arosa,power_mw,47.9338
arosa,setup_slack_ns,0.952074
arosa,synth_cells,42727
arosa,timed_endpoints,34725
arosa,wire_length_um,2.76767e+06
arosa_130,bench_bist_cycles,5142
arosa_130,bench_idle_end_ns,779267
arosa_130,bench_idle_start_ns,21457
arosa_130,bench_partial_pass_cycles,19868
arosa_130,bench_pass_cycles,33978
arosa_130,bench_workload_end_ns,2.58934e+06
arosa_130,bench_workload_start_ns,498904
arosa_130,cell_area_um2,792795
arosa_130,core_area_um2,2.85566e+06
arosa_130,die_area_um2,7.29e+06
arosa_130,excepted_endpoints,1810
arosa_130,exceptions,21
arosa_130,hold_slack_ns,0.134821
arosa_130,max_delays_ns,27.692
arosa_130,period_ns,7.692
arosa_130,power_mw,54.0406
arosa_130,setup_slack_ns,0.118757
arosa_130,synth_cells,43068
arosa_130,timed_endpoints,34723
arosa_130,wire_length_um,2.80059e+06
arosa_eco1,bench_bist_cycles,5142
arosa_eco1,bench_idle_end_ns,779267
arosa_eco1,bench_idle_start_ns,21457
arosa_eco1,bench_partial_pass_cycles,19866
arosa_eco1,bench_pass_cycles,33972
arosa_eco1,bench_workload_end_ns,2.862e+06
arosa_eco1,bench_workload_start_ns,498924
arosa_eco1,cell_area_um2,793796
arosa_eco1,core_area_um2,2.8428e+06
arosa_eco1,die_area_um2,7.29e+06
arosa_eco1,excepted_endpoints,1814
arosa_eco1,exceptions,21
arosa_eco1,hold_slack_ns,0.133735
arosa_eco1,max_delays_ns,28.695
arosa_eco1,period_ns,8.695
arosa_eco1,power_mw,47.9372
arosa_eco1,setup_slack_ns,0.952158
arosa_eco1,synth_cells,42851
arosa_eco1,timed_endpoints,34725
arosa_eco1,wire_length_um,2.77583e+06
arosa_lanes3,bench_bist_cycles,5142
arosa_lanes3,bench_idle_end_ns,779267
arosa_lanes3,bench_idle_start_ns,21457
arosa_lanes3,bench_partial_pass_cycles,15770
arosa_lanes3,bench_pass_cycles,25780
arosa_lanes3,bench_workload_end_ns,2.29208e+06
arosa_lanes3,bench_workload_start_ns,498924
arosa_lanes3,cell_area_um2,996824
arosa_lanes3,core_area_um2,3.36154e+06
arosa_lanes3,die_area_um2,7.29e+06
arosa_lanes3,excepted_endpoints,1810
arosa_lanes3,exceptions,21
arosa_lanes3,hold_slack_ns,0.123823
arosa_lanes3,max_delays_ns,28.695
arosa_lanes3,period_ns,8.695
arosa_lanes3,power_mw,65.3558
arosa_lanes3,setup_slack_ns,0.788082
arosa_lanes3,synth_cells,55603
arosa_lanes3,timed_endpoints,41281
arosa_lanes3,wire_length_um,3.62656e+06
