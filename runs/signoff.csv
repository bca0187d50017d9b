name,figure,value
ctr_bank,bench_measure_end_ns,7706
ctr_bank,bench_measure_start_ns,1706
ctr_bank,bench_peak_updates_per_cycle,16
ctr_bank,bench_updates_per_kcycle,16000
ctr_bank,cell_area_um2,1746.87
ctr_bank,core_area_um2,7511.62
ctr_bank,die_area_um2,7558.27
ctr_bank,excepted_endpoints,0
ctr_bank,exceptions,4
ctr_bank,hold_slack_ns,0.006695
ctr_bank,period_ns,1
ctr_bank,power_mw,56.4653
ctr_bank,setup_slack_ns,0.029979
ctr_bank,synth_cells,9056
ctr_bank,timed_endpoints,9634
ctr_bank,wire_length_um,93671.9
