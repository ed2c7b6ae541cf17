kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
# 2% at 1.25 times the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.667

# clocks of the 150 MHz grade, unchanged by the ECO
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.200]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.200]

# interfaces, in ns as the neighbours give them
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.96]

[[timing.port]]
name = "wd_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.70]
output_ns = [0.0, 3.70]

[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.33]
output_ns = [0.0, 3.33]

[[timing.port]]
name = "rp_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
input_pct = [0, 40]
output_pct = [0, 40]

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_cycles_per_sample"
max = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 1200

# outline of the 256-point design, derived from its first placement at 52% utilization and 1.4 to 1:
# 1,746.72 by 2,445.66 um
[[goal]]
figure = "die_area_um2"
max = 4272000
