# Realgar-MSU, 1,100 MHz grade: the specification's limits for the one, flat level realgar_msu
# signed off at a core clock of 1.1 GHz. The same layout also signs off at 1.0 GHz under
# realgar_msu.limits.toml, which is unchanged.
# Times in ns. Modes: func, bist, shift. Clocks: clk (core), rclk (register, clk divided by two).

kind = "block"
kit = "asap7"
cells = 100000                 # twice the estimated 50,000 cells; signoff allows 1.5 times this at synthesis

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]               # at one access per cycle of the 1.1 GHz clock (the 1.0 GHz figures times 1.1)
fakeram7_256x32 = 3.3
fakeram7_64x21 = 1.1

# Clocks. Setup uncertainty 3% of each period, exactly; hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.02727]

[[timing.clock]]
name = "rclk"
modes = ["func", "bist"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.05454]

# Scan shift stays at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "rclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports. Every port, clocks included, is driven by a x4 buffer and loaded by 10 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Input and output delays in every mode, counted from the mean clock arrival at the registers:
# the 1.0 GHz budgets as the same share of the period, exactly (35%, 50%, 45% of clk; 45% of rclk).
[[timing.port]]
name = "be_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.31815]
output_ns = [0.0, 0.31815]

[[timing.port]]
name = "l2_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

[[timing.port]]
name = "cmd_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.40905]
output_ns = [0.0, 0.40905]

[[timing.port]]
name = "axi_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.8181]
output_ns = [0.0, 0.8181]

# Throughput, BIST and latency in cycles, from FIGURE lines of the bench, as at 1.0 GHz.
[[goal]]
figure = "bench_refill_excess_cycles"      # worst refill: cycles - floor(1024/P + F/8 + 32)
max = 0

[[goal]]
figure = "bench_spill_excess_cycles"       # sustained workload: sum of spill cycles - bounds
max = 0

[[goal]]
figure = "bench_march_cycles"              # March over all 24 macros
max = 6000

[[goal]]
figure = "bench_read_latency_cycles"       # back-end read, handshake to response
max = 5

# The outline of the 1.0 GHz release: S = 179.28 um; the bounding box is S x S.
[[goal]]
figure = "die_area_um2"
max = 32142
