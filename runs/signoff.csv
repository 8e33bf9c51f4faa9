name,figure,value
vlsu,bench_gather_excess_cycles,0
vlsu,bench_load_latency_cycles,7
vlsu,bench_unit_stride_per_kcycle,1000
vlsu,cell_area_um2,7092.97
vlsu,core_area_um2,143581
vlsu,die_area_um2,145353
vlsu,excepted_endpoints,383
vlsu,exceptions,17
vlsu,hold_slack_ns,0.004617
vlsu,max_delays_ns,11.25
vlsu,period_ns,1.25
vlsu,power_mw,135.798
vlsu,setup_slack_ns,0.020422
vlsu,synth_cells,32771
vlsu,timed_endpoints,48671
vlsu,wire_length_um,1.08193e+06
vlsu_bank,bench_gather_excess_cycles,0
vlsu_bank,bench_load_latency_cycles,7
vlsu_bank,bench_unit_stride_per_kcycle,1000
vlsu_bank,cell_area_um2,2783.58
vlsu_bank,core_area_um2,10452.6
vlsu_bank,die_area_um2,11358.2
vlsu_bank,excepted_endpoints,0
vlsu_bank,exceptions,2
vlsu_bank,hold_slack_ns,0.008841
vlsu_bank,period_ns,1.25
vlsu_bank,power_mw,14.3252
vlsu_bank,setup_slack_ns,0.003685
vlsu_bank,synth_cells,15966
vlsu_bank,timed_endpoints,16760
vlsu_bank,wire_length_um,186536
