name,figure,value
ptu,bench_cycles,9445
ptu,bench_hit_latency_cycles,7
ptu,bench_hit_translations_per_cycle,4
ptu,bench_peak_end_ns,6903
ptu,bench_peak_fills,4
ptu,bench_peak_hits_per_cycle,3.461
ptu,bench_peak_start_ns,6788
ptu,bench_peak_write_beats_per_cycle,1
ptu,cell_area_um2,18122.3
ptu,core_area_um2,73419.2
ptu,die_area_um2,74618.9
ptu,excepted_endpoints,18
ptu,exceptions,11
ptu,hold_slack_ns,0.008491
ptu,max_delays_ns,2.727
ptu,period_ns,0.909
ptu,power_mw,140.58
ptu,setup_slack_ns,0.024726
ptu,synth_cells,78037
ptu,timed_endpoints,161337
ptu,wire_length_um,1.99102e+06
ptu_eco1,bench_cycles,9067
ptu_eco1,bench_hit_latency_cycles,7
ptu_eco1,bench_hit_translations_per_cycle,4
ptu_eco1,bench_peak_end_ns,6560
ptu_eco1,bench_peak_fills,7
ptu_eco1,bench_peak_hits_per_cycle,3.5
ptu_eco1,bench_peak_start_ns,6446
ptu_eco1,bench_peak_write_beats_per_cycle,1
ptu_eco1,cell_area_um2,18134.1
ptu_eco1,core_area_um2,73419.2
ptu_eco1,die_area_um2,74618.9
ptu_eco1,excepted_endpoints,18
ptu_eco1,exceptions,11
ptu_eco1,hold_slack_ns,0.008467
ptu_eco1,max_delays_ns,2.727
ptu_eco1,period_ns,0.909
ptu_eco1,power_mw,141.52
ptu_eco1,setup_slack_ns,0.027731
ptu_eco1,synth_cells,77895
ptu_eco1,timed_endpoints,160947
ptu_eco1,wire_length_um,1.92794e+06
ptu_eco2,bench_cycles,9067
ptu_eco2,bench_hit_latency_cycles,7
ptu_eco2,bench_hit_translations_per_cycle,4
ptu_eco2,bench_peak_end_ns,6560
ptu_eco2,bench_peak_fills,7
ptu_eco2,bench_peak_hits_per_cycle,3.5
ptu_eco2,bench_peak_start_ns,6446
ptu_eco2,bench_peak_write_beats_per_cycle,1
ptu_eco2,cell_area_um2,18437.2
ptu_eco2,core_area_um2,73419.2
ptu_eco2,die_area_um2,74618.9
ptu_eco2,excepted_endpoints,18
ptu_eco2,exceptions,11
ptu_eco2,hold_slack_ns,0.00795
ptu_eco2,max_delays_ns,2.727
ptu_eco2,period_ns,0.909
ptu_eco2,power_mw,141.957
ptu_eco2,setup_slack_ns,0.027002
ptu_eco2,synth_cells,77895
ptu_eco2,timed_endpoints,160947
ptu_eco2,wire_length_um,1.92996e+06
