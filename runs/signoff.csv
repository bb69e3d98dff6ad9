name,figure,value
realgar_msu,bench_march_cycles,2565
realgar_msu,bench_read_latency_cycles,5
realgar_msu,bench_refill_excess_cycles,-23
realgar_msu,bench_spill_excess_cycles,-43
