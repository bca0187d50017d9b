name,figure,value
ctr_bank,cell_area_um2,1748.99
ctr_bank,core_area_um2,7511.62
ctr_bank,die_area_um2,7558.27
ctr_bank,excepted_endpoints,0
ctr_bank,exceptions,4
ctr_bank,hold_slack_ns,0.001995
ctr_bank,period_ns,1
ctr_bank,power_mw,57.8772
ctr_bank,setup_slack_ns,0.048976
ctr_bank,synth_cells,9056
ctr_bank,timed_endpoints,9634
ctr_bank,wire_length_um,93834.7
ctr_index-a,bench_heavy_conflict_lost_cycles,15
ctr_index-a,bench_measure_end_ns,7706
ctr_index-a,bench_measure_start_ns,1706
ctr_index-a,bench_peak_updates_per_cycle,16
ctr_index-a,bench_updates_per_kcycle,16000
ctr_index-a,cell_area_um2,3391.21
ctr_index-a,core_area_um2,22404.2
ctr_index-a,die_area_um2,22469.5
ctr_index-a,excepted_endpoints,0
ctr_index-a,exceptions,4
ctr_index-a,hold_slack_ns,0.004838
ctr_index-a,period_ns,1
ctr_index-a,power_mw,23.972
ctr_index-a,setup_slack_ns,0.002818
ctr_index-a,synth_cells,22794
ctr_index-a,timed_endpoints,10964
ctr_index-a,wire_length_um,390929
ctr_index-b,bench_heavy_conflict_lost_cycles,15
ctr_index-b,bench_measure_end_ns,7706
ctr_index-b,bench_measure_start_ns,1706
ctr_index-b,bench_peak_updates_per_cycle,16
ctr_index-b,bench_updates_per_kcycle,16000
ctr_index-b,cell_area_um2,3418.59
ctr_index-b,core_area_um2,20803.9
ctr_index-b,die_area_um2,20864.6
ctr_index-b,excepted_endpoints,0
ctr_index-b,exceptions,4
ctr_index-b,hold_slack_ns,0.0031
ctr_index-b,period_ns,1
ctr_index-b,power_mw,24.2807
ctr_index-b,setup_slack_ns,0.005265
ctr_index-b,synth_cells,22794
ctr_index-b,timed_endpoints,10964
ctr_index-b,wire_length_um,383796
ctr_pool-a,bench_heavy_conflict_lost_cycles,15
ctr_pool-a,bench_measure_end_ns,7706
ctr_pool-a,bench_measure_start_ns,1706
ctr_pool-a,bench_peak_updates_per_cycle,16
ctr_pool-a,bench_updates_per_kcycle,16000
ctr_pool-a,cell_area_um2,4428.41
ctr_pool-a,core_area_um2,66445.6
ctr_pool-a,die_area_um2,66617.3
ctr_pool-a,excepted_endpoints,832
ctr_pool-a,exceptions,18
ctr_pool-a,hold_slack_ns,0.009491
ctr_pool-a,max_delays_ns,1
ctr_pool-a,period_ns,1
ctr_pool-a,power_mw,262.74
ctr_pool-a,setup_slack_ns,0.005962
ctr_pool-a,sustained_throughput_pct,100
ctr_pool-a,synth_cells,21327
ctr_pool-a,timed_endpoints,22872
ctr_pool-a,wire_length_um,426336
ctr_pool-b,bench_heavy_conflict_lost_cycles,15
ctr_pool-b,bench_measure_end_ns,7706
ctr_pool-b,bench_measure_start_ns,1706
ctr_pool-b,bench_peak_updates_per_cycle,16
ctr_pool-b,bench_updates_per_kcycle,16000
ctr_pool-b,cell_area_um2,4449.86
ctr_pool-b,core_area_um2,64640
ctr_pool-b,die_area_um2,64807.1
ctr_pool-b,excepted_endpoints,832
ctr_pool-b,exceptions,18
ctr_pool-b,hold_slack_ns,0.005845
ctr_pool-b,max_delays_ns,1
ctr_pool-b,period_ns,1
ctr_pool-b,power_mw,263.244
ctr_pool-b,setup_slack_ns,0.000607
ctr_pool-b,sustained_throughput_pct,100
ctr_pool-b,synth_cells,21327
ctr_pool-b,timed_endpoints,22872
ctr_pool-b,wire_length_um,429734
