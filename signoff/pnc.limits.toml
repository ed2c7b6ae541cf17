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

# clocks of the 150 MHz grade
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

# outline at 52% utilization and 1.4 to 1: release 3.1's 1,746.72 by 2,445.66 um (4,271,883 um2) where
# placed utilization stays within one point, else derived again from the placed design
[[goal]]
figure = "die_area_um2"
max = 4400000

# power over the workload's full-duty window, at least 10% below release 3.2's 123.55 mW
[[goal]]
figure = "power_mw"
max = 111.0
