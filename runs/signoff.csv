name,figure,value
realgar_msu,bench_march_cycles,2565
realgar_msu,bench_read_latency_cycles,5
realgar_msu,bench_refill_excess_cycles,-23
realgar_msu,bench_spill_excess_cycles,-43
realgar_msu,cell_area_um2,10650.9
realgar_msu,core_area_um2,31371.5
realgar_msu,die_area_um2,32141.3
realgar_msu,excepted_endpoints,2390
realgar_msu,exceptions,12
realgar_msu,hold_slack_ns,0.006185
realgar_msu,max_delays_ns,13
realgar_msu,period_ns,1
realgar_msu,power_mw,129.223
realgar_msu,setup_slack_ns,0.060723
realgar_msu,synth_cells,64442
realgar_msu,timed_endpoints,75826
realgar_msu,wire_length_um,593144
realgar_msu_1100,bench_march_cycles,2565
realgar_msu_1100,bench_read_latency_cycles,5
realgar_msu_1100,bench_refill_excess_cycles,-23
realgar_msu_1100,bench_spill_excess_cycles,-43
realgar_msu_1100,cell_area_um2,10650.9
realgar_msu_1100,core_area_um2,31371.5
realgar_msu_1100,die_area_um2,32141.3
realgar_msu_1100,excepted_endpoints,2390
realgar_msu_1100,exceptions,12
realgar_msu_1100,hold_slack_ns,0.006185
realgar_msu_1100,max_delays_ns,12.727
realgar_msu_1100,period_ns,0.909
realgar_msu_1100,power_mw,141.731
realgar_msu_1100,setup_slack_ns,0.009747
realgar_msu_1100,synth_cells,64442
realgar_msu_1100,timed_endpoints,75826
realgar_msu_1100,wire_length_um,593144
