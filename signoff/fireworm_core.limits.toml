# Fireworm-DPP core partition: all logic and the twelve SRAMs, IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# Planned 31,000 cells at 16 CORDIC iterations; ceiling of twice the estimate
cells = 62000

[limits]
# The core's share of the 1.6% at workload power (2% at 1.25 times it)
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.255]

# Outline fixed at RTL freeze: the core partition of 1,071.84 x 2,574.18 um
# that 52% utilization of the area left by macros and halos gives
[[goal]]
figure = "die_area_um2"
max = 2759110
