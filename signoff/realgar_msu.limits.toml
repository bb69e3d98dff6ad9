# Realgar-MSU: the specification's limits for the one, flat level realgar_msu.
# Times in ns. Modes: func, bist, shift. Clocks: clk (core), rclk (register).

kind = "block"
kit = "asap7"
cells = 100000                 # twice the estimated 50,000 cells; signoff allows 1.5 times this at synthesis

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]               # at one access per cycle
fakeram7_256x32 = 3.0
fakeram7_64x21 = 1.0

# Clocks. Setup uncertainty 3% of each period, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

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

# Input and output delays in every mode, counted from the mean clock arrival at the registers.
[[timing.port]]
name = "be_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "l2_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "cmd_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# Throughput, BIST and latency, from FIGURE lines of the bench.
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

# Outline at RTL freeze: S = 179.28 um gives 52% utilization over the L; the bounding box is S x S.
[[goal]]
figure = "die_area_um2"
max = 32142
