name,figure,value
realgar_msu,bench_march_cycles,2565
realgar_msu,bench_read_latency_cycles,5
realgar_msu,bench_refill_excess_cycles,-23
realgar_msu,bench_spill_excess_cycles,-43
realgar_msu,cell_area_um2,9868.12
realgar_msu,core_area_um2,31371.5
realgar_msu,die_area_um2,32141.3
realgar_msu,excepted_endpoints,2748
realgar_msu,exceptions,12
realgar_msu,hold_slack_ns,0.000244
realgar_msu,max_delays_ns,13
realgar_msu,period_ns,1
realgar_msu,power_mw,126.736
realgar_msu,setup_slack_ns,0.000542
realgar_msu,synth_cells,59563
realgar_msu,timed_endpoints,73615
realgar_msu,wire_length_um,555715
