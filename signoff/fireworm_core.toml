include = ["signoff/fireworm_core.limits.toml", "signoff/fireworm_core.sources.toml"]
design = "designs/fireworm_core.json"
patience = 4

# The routed database to judge. The ECO stage reads the parasitics of its
# own input and output layouts with -D layout_odb.
[vars]
layout_odb = "build/fireworm_core/6_final.odb"

[files]
synth = "build/fireworm_core/1_synth.v"
odb = "$layout_odb"
gds = "build/fireworm_core/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fireworm_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fireworm_core/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fireworm_core/bist.sdc"]

# Core port budgets: the chip's budgets moved through the pads, as the
# functional constraints derive them
[[timing.port]]
name = ["link_data*", "link_valid", "link_frame"]
modes = ["func", "bist"]
input_ns = [0.89, 5.21]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 100

[[timing.port]]
name = ["out_data*", "out_valid", "out_frame"]
modes = ["func", "bist"]
output_ns = [-0.66, 6.45]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 100

[[timing.port]]
name = "out_clk"
modes = ["func", "bist"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_8"
load_ff = 100

[[timing.port]]
name = ["ring_din", "ring_cs_n"]
modes = ["func", "bist"]
input_ns = [-0.11, 40.71]
driver = "sg13g2_buf_8"
load_ff = 100

[[timing.port]]
name = "ring_dout"
modes = ["func", "bist"]
output_ns = [0.0, 65.65]
driver = "sg13g2_buf_8"
load_ff = 100

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [-0.11, 4.11]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 100

# The rst_n synchronizers hang on the core root, next to the pin, so that
# rst_n meets its window at the chip without a chain of hold buffers
[[timing.offset]]
name = ["u_core_reset_sync.stage1$_DFF_PN0_", "u_core_reset_sync.q$_DFF_PN0_", "u_staging_reset_sync.stage1$_DFF_PN0_", "u_staging_reset_sync.q$_DFF_PN0_"]
reason = "rst_n is timed against the core's clock pin, as the chip's pad sees it, so its synchronizers are clocked from the root buffer beside the pin, about 0.1 ns after it; their outputs are timed to the rest of the core like any register's, for recovery and removal"

# Tester budgets in scan shift
[[timing.port]]
name = "out_clk"
modes = ["shift"]
output_ns = [0.0, 46.0]
driver = "sg13g2_buf_8"
load_ff = 100

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 100

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 100

# The grid is fed where the chip's TopMetal2 straps cross the core's
# TopMetal1 pins (power.sources, generated into the included file)
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Scan stitching, lockup latches, spare groups and the channel-mouth buffers
# are added to the placed netlist, and the chains shift only under test_mode
[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "scan chains, lockup latches, spare groups and channel buffers are added after synthesis"

# The testbench runs the core inside fireworm_chip, whose pad cells need
# their own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan lockup latches, where a chain leaves the link or the core domain
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "scan lockup latches; each output passes an AND with test_mode, so outside test mode the hop is a constant"

# Clock-domain crossings
# In test_mode rst_n drives every register's reset directly, past the
# synchronisers, and the scan muxes sit between their stages.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in test mode rst_n resets every register directly and is held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.ack_pipe[2]", "u_cfg_ring.link_lost", "u_cfg_ring.request", "u_link_rx.u_input_fifo.read_binary[3]", "u_link_rx.u_input_fifo.read_gray", "u_link_rx.u_input_fifo.write_binary[3]", "u_link_rx.u_input_fifo.write_gray", "u_mbist.bist_done", "u_out_framer.u_output_fifo.read_binary[4]", "u_out_framer.u_output_fifo.read_gray", "u_out_framer.u_output_fifo.write_binary[4]", "u_out_framer.u_output_fifo.write_gray", "u_out_framer.u_output_fifo.clear_pending", "u_out_framer.u_output_fifo.drained"]
reason = "Gray pointers and wrap bits of the input and output FIFOs, the output FIFO's clear request and drained acknowledge, the ring's request and acknowledge, the link-lost flag and BIST done, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_link_reset_sync.q", "u_link_reset_sync.stage1", "u_ring_reset_sync.q", "u_ring_reset_sync.stage1"]
reason = "the reset pin, asserted asynchronously and released through each domain's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_link_reset_sync.q", "u_link_rx.u_reset_stage.released", "u_link_rx.u_input_fifo.u_read_reset_sync.q"]
reason = "the input FIFO's halves reset each other: the reset asserts at once into the other half's reset synchroniser and releases through it. The assertion clears only that half's pointers, synchronisers and write enable, whose words are then discarded, and no register outside the FIFO takes them. The output FIFO takes no reset from the core: it is emptied through its synchronised clear request, so its reader, the head and the output registers change only at link_clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_out_framer.u_output_fifo.memory"]
to = ["u_out_framer.head_beat", "u_out_framer.head_frame", "u_out_framer.head_release"]
reason = "output FIFO words, read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.u_input_fifo.memory"]
to = ["u_link_rx.fetch_data", "u_link_rx.fetch_frame", "u_link_rx.fetch_stamp", "u_link_rx.fs_busy_link"]
reason = "input FIFO words, read only below the synchronised write pointer; the head word's frame bit is flagged only with read_valid"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.held"]
to = ["u_cfg_ring.staging"]
reason = "ring settings held still until the synchronised request loads them into staging"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_fail"]
to = ["u_cfg_ring.shift"]
reason = "BIST fail bits, read into the ring only under the synchronised bist_done. They are still from before bist_done rises until setup of the next run ends, 40 core cycles after bist_done falls, which is longer than the ring's synchroniser takes to show it; a core reset leaves them alone"
