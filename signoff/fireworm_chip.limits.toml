# Fireworm-DPP chip: pad ring and hardened core, IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# Own cells of the chip level (67 pads, corners, the I/O fillers that the pad
# rules need, pad-side glue); ceiling of twice the estimate of 256
cells = 512

[limits]
# 2% at 1.25 times the workload's power is 1.6% at its power; the chip level takes 0.6 of it, the core 1.0
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"

[decks]
density = true

# Core clock: 117.5 MHz in func and bist, 20 MHz scan shift on the same pad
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

# Forwarded link clock in, and its copy forwarded out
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

# Configuration ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.255]

# Input bus to link_clk
[[timing.port]]
name = ["link_data*", "link_valid", "link_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 5000

# Output bus to the forwarded out_clk
[[timing.port]]
name = ["out_data*", "out_valid", "out_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 5000

# Ring in and out to ring_clk
[[timing.port]]
name = ["ring_din", "ring_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "ring_dout"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 5000

# Reset to core_clk
[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 3.4]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 5000

# Board driver and load on every other port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 5000

# Sustained last subframe at full link rate: one depth beat per link cycle
[[goal]]
figure = "bench_depth_beats_per_link_cycle"
min = 1.0

# Pad-to-pad latency of a last-subframe beat, constant and at most 32 link cycles
[[goal]]
figure = "bench_latency_link_cycles"
max = 32

[[goal]]
figure = "bench_latency_spread_link_cycles"
max = 0

# Outline fixed at RTL freeze: a 3:2 die of 2,310 x 3,465 um around the core
# that 52% utilization gives
[[goal]]
figure = "die_area_um2"
max = 8004150
