include = "signoff/fireworm_chip.limits.toml"
design = "design.json"
patience = 4

# The core's views. The chip reads its own copy of the core's abstract,
# which adds the gate area behind each input. A trial on the chip's
# stand-in views sets all three with -D.
[vars]
core_lef = "build/chip/core_final/fireworm_core.lef"
core_gds = "build/fireworm_core/6_final.gds"
core_views = "build/fireworm_core"

[files]
synth = "build/fireworm_core/fireworm_chip.v"
odb = "build/chip/4_detail_route.odb"
gds = "build/chip/fireworm_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/fireworm_chip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fireworm_chip/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fireworm_chip/bist.sdc"]

# Reset into the core
# rst_n is bounded, not timed, into the core's link and ring domains. Its
# synchronizers lie inside the core, whose own run checks them as scheme
# reset, while the chip sees only the core's pin, so the entry here is other.
[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core.rst_n"]
reason = "the reset pin, asserted asynchronously and released inside the core through each domain's reset synchroniser, which the core's own run checks as scheme reset"

# Tester budgets in scan shift
[[timing.port]]
name = ["rst_n", "link_*", "ring_clk", "ring_cs_n", "ring_din"]
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = ["out_data*", "out_valid", "out_frame", "ring_dout"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Output pads into the board load
# The specification's 5 pF board load lies past the output pads' own
# capacitance and slew limits (0.66 pF on the 4 mA pad, 2.1 pF on the
# 16 mA pad, 1.2 ns), which no pad of the kit meets at 5 pF. Their delay and
# slew tables reach 10 and 15 pF, so the pads are timed within them.
[[timing.macro_pin]]
name = ["u_pad_e_out_*/pad", "u_pad_n_ring_dout/pad"]
reason = "The board's 5 pF load passes the output pads' own capacitance and slew limits; their tables reach 10 pF (4 mA) and 15 pF (16 mA)."

# The hardened core
[[macro]]
name = "fireworm_core"
lef = "$core_lef"
gds = "$core_gds"
lib = { slow = "$core_views/fireworm_core_slow.lib", typical = "$core_views/fireworm_core_typ.lib", fast = "$core_views/fireworm_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The core's power is its own sign-off run's, and the pads feed the grid
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Pad cells need their own Liberty at each corner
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
