name,figure,value
arosa,bench_bist_cycles,5142
arosa,bench_idle_end_ns,779267
arosa,bench_idle_start_ns,21457
arosa,bench_partial_pass_cycles,19839
arosa,bench_pass_cycles,33940
arosa,bench_workload_end_ns,2.92302e+06
arosa,bench_workload_start_ns,498924
arosa,cell_area_um2,790790
arosa,core_area_um2,2.85566e+06
arosa,die_area_um2,7.29e+06
arosa,excepted_endpoints,1802
arosa,exceptions,21
arosa,hold_slack_ns,0.134977
arosa,max_delays_ns,28.695
arosa,period_ns,8.695
arosa,power_mw,45.9925
arosa,setup_slack_ns,1.05233
arosa,synth_cells,42792
arosa,timed_endpoints,34723
arosa,wire_length_um,2.71639e+06
arosa_130,bench_bist_cycles,5142
arosa_130,bench_idle_end_ns,779267
arosa_130,bench_idle_start_ns,21457
arosa_130,bench_partial_pass_cycles,19839
arosa_130,bench_pass_cycles,33940
arosa_130,bench_workload_end_ns,2.6503e+06
arosa_130,bench_workload_start_ns,498904
arosa_130,cell_area_um2,795074
arosa_130,core_area_um2,2.85566e+06
arosa_130,die_area_um2,7.29e+06
arosa_130,excepted_endpoints,1802
arosa_130,exceptions,21
arosa_130,hold_slack_ns,0.139537
arosa_130,max_delays_ns,27.692
arosa_130,period_ns,7.692
arosa_130,power_mw,51.8187
arosa_130,setup_slack_ns,0.024661
arosa_130,synth_cells,43016
arosa_130,timed_endpoints,34723
arosa_130,wire_length_um,2.74381e+06
arosa_eco1,bench_bist_cycles,5142
arosa_eco1,bench_idle_end_ns,779267
arosa_eco1,bench_idle_start_ns,21457
arosa_eco1,bench_partial_pass_cycles,19839
arosa_eco1,bench_pass_cycles,33940
arosa_eco1,bench_workload_end_ns,2.92302e+06
arosa_eco1,bench_workload_start_ns,498924
arosa_eco1,cell_area_um2,793359
arosa_eco1,core_area_um2,2.85566e+06
arosa_eco1,die_area_um2,7.29e+06
arosa_eco1,excepted_endpoints,1802
arosa_eco1,exceptions,21
arosa_eco1,hold_slack_ns,0.118523
arosa_eco1,max_delays_ns,28.695
arosa_eco1,period_ns,8.695
arosa_eco1,power_mw,46.2964
arosa_eco1,setup_slack_ns,1.15054
arosa_eco1,synth_cells,42811
arosa_eco1,timed_endpoints,34723
arosa_eco1,wire_length_um,2.78962e+06
arosa_lanes3,bench_bist_cycles,5142
arosa_lanes3,bench_idle_end_ns,779267
arosa_lanes3,bench_idle_start_ns,21457
arosa_lanes3,bench_partial_pass_cycles,15743
arosa_lanes3,bench_pass_cycles,25748
arosa_lanes3,bench_workload_end_ns,2.35312e+06
arosa_lanes3,bench_workload_start_ns,498924
arosa_lanes3,cell_area_um2,1.01111e+06
arosa_lanes3,core_area_um2,3.36154e+06
arosa_lanes3,die_area_um2,7.29e+06
arosa_lanes3,excepted_endpoints,1798
arosa_lanes3,exceptions,21
arosa_lanes3,hold_slack_ns,0.129011
arosa_lanes3,max_delays_ns,28.695
arosa_lanes3,period_ns,8.695
arosa_lanes3,power_mw,63.0186
arosa_lanes3,setup_slack_ns,0.965164
arosa_lanes3,synth_cells,55620
arosa_lanes3,timed_endpoints,41279
arosa_lanes3,wire_length_um,3.60925e+06
