# Fireworm-DPP

Fireworm-DPP is the depth pixel processor of an indirect time-of-flight
safety scanner. It sits beside an 80 x 64 SPAD array, receives four tap
counts per pixel over a source-synchronous link, accumulates them over the
subframes of a frame under a pseudo-noise phase code, removes ambient and
foreign-sensor light region by region, and sends a 12-bit depth and an 8-bit
log amplitude for every pixel. It is built in IHP SG13G2 at a core clock of
117.5 MHz, with about 31,000 standard cells and 12 SRAM macros, as a
hardened core (`fireworm_core`) inside a ring of 67 pads (`fireworm_chip`).

| `fireworm_core`, seventh routed pass (pass F4, ced9705) | `fireworm_chip`, around the second core pass (74642cc) |
|---|---|
| ![Routed fireworm_core](runs/fireworm_core_layout.png) | ![fireworm_chip](runs/fireworm_chip_layout.png) |

The design is not signed off. The RTL is frozen, and the outline that the
52% rule gives is fixed: core 1,051.68 x 2,551.50 um (51.96% at freeze),
locked as a goal at both levels. The sixth pass (runs
`core_sixth_pass.rst`) found that the weight lanes' miss was a wire, not
logic depth: the product registers stood 1.15 mm from their multiply.
Global placement now sets them beside it, the setup repair at global route
no longer rebuffers (it strung chains of buf_1 cells), and the spare flops
stay sinks of the clock tree. Its pass E5 (fc57ca4) is routed in detail to
29 router markers (892 on the third pass) and signed off as SIGNOFF FAIL
with 21 checks passing: DRC is clean, and routing (34 Metal4 shorts at the
banks' edges), LVS (2 shorts through them), antennas (74 nets), setup
(-1.92 ns), hold (-0.088 ns in shift), clocks, electrical and the core
reset's crossing entry stay open. The chip was last built around the
second pass. The seventh pass (`runs/core_seventh_pass.rst`) traced pass
E5's 202 slew and 75 capacitance misses to the antenna jumpers and diodes
at global route, which rerouted nets after their last repair; without them
pass F4 (ced9705) has 41 and 33, and its clock checks pass but for the link
port skew (0.72 ns). It routed worse (158 markers from 138 overflowed
edges), its antennas are not yet repaired (240 nets), and its setup is
-2.94 ns on weight lane 1, so pass E5 stays the last full sign-off. A
macro grid that keeps its straps 9 um clear of the SRAMs' pin edge, and
diodes after the detailed route, then routed pass E5's flow (pass E6) with
no router marker and no antenna, and sign-off's routing, antenna, LVS and
DRC checks pass on it; they are now in the flow (e7a7c1d) but not yet run
together with pass F4's changes. Every miss stands in `signoff/pending`
with its figure.

## Targets and results

Figures come from the run and commit named in each row. Timing before
routing uses placement-estimated wires or the global route's estimate, as
each row says. The routed core's figures come from pass E5's layout
(fc57ca4), which still has 29 router markers.

| Target | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| depth beats per link cycle | at least 1.0 | 1.0 | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`), bench `test=workload` | fc57ca4 |
| pad-to-pad latency | at most 32 link cycles | 30 | same; `make latency` measures the same from a pin trace (`runs/latency.rst`, 74642cc) | fc57ca4 |
| latency spread | 0 | 0 | same | fc57ca4 |
| testbench runs | all pass | every run on the RTL, the synthesized and the final netlist (bench, gatesim) | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`) | fc57ca4 |
| coverage | 90% of lines and branches | lines 99.74%, branches 99.64% | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`): coverage; also in CI (`runs/coverage.rst`) | fc57ca4 |
| mutants | 85% of 30, 70% of 20 in control | pass; survivors 2, 9, 16 and others answered in `runs/mutants.rst` | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`); earlier figures `runs/mutants.rst` (cacd3ac) | fc57ca4 |
| equivalence, final netlist to synthesis and RTL | proved | pass | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`): equiv, rtl | fc57ca4 |
| clock-domain crossings | every crossing listed and structured | pass, all 15 items, once u_core_reset_sync.q left the reset crossing's sources (it matched no crossing in any mode) | `signoff run signoff/fireworm_core.toml --only clocks,crossings` on pass E5's layout (`runs/core_seventh_pass.rst`) | 5104bf5 |
| standard cells | about 31,000 | 27,422 at 16 CORDIC iterations; 31,003 before the pair sum chain, which no longer lets ABC buffer one net into all five pairs (`runs/pair_sum_chain.rst`) | `make synth` | b3e6685 |
| utilization of the free core area | 52% | 52.47% at the scan stage (51.96% at freeze; the three changes after it add the rest) | `make check-utilization` on pass B4 | b3e6685 |
| outline | fixed | core 1,051.68 x 2,551.50 um (partition 1,071.84 x 2,574.18 um, 2,759,109 um2), chip die 2,310 x 3,465 um (8,004,150 um2) | floorplan, `runs/core_second_pass.rst` | a50ed50 |
| global route of the core | no overflow | 138 edges on the first route (pass F4); 43 on pass E5 (fc57ca4); 1,625 in pass B4 | `make global_route` (`runs/core_seventh_pass.rst`) | ced9705 |
| detailed route of the core | no marker | pass F4 (ced9705): 158 markers after 17 passes; pass E5: 29 router markers after 17 passes, all Metal4 shorts to the supplies at the banks' edges; sign-off counts 34 (14 shorts by net); 892 on the third pass | `make detail_route`; `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`): routing | fc57ca4 |
| antennas of the core | none | 240 nets with no repair (pass F4, ced9705); 74 nets after jumpers and diodes at global route on pass E5 (fc57ca4), which broke the slew and capacitance limits | `signoff run --only routing,antenna,slack,clocks,electrical` on pass F4 (`runs/core_seventh_pass.rst`); `--record` on pass E5 | ced9705 |
| DRC and LVS of the core | clean | DRC clean; LVS 2 shorts, supplies to signals through the Metal4 shorts | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`): drc, lvs | fc57ca4 |
| setup, slow corner | met | pass F4 (ced9705): -2.94 ns at sign-off (weight lane 1), -2.602 ns in the flow's own timing; pass E5: -1.92 ns (TNS -171 ns, BIST data to the banks) at sign-off; -1.128 ns in the flow's own timing of each corner alone; -1.023 ns on the routed estimate after repair, the CORDIC stages worst; third pass -4.72 ns | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`); `make core`, `make global_route` | fc57ca4 |
| hold, every corner | met | pass F4 (ced9705): met at sign-off in every mode and corner; pass E5: -0.088 ns on link_data[15] in shift at the slow corner, met elsewhere; -0.059 ns worst in the flow's own timing; third pass -1.519 ns | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`); `make core` | fc57ca4 |
| SRAM clock lead | 0.6 to 1.0 ns | 11 of 12 inside; pair 3's even bank leads by up to 1.005 ns at the slow corner (global route database of pass F4, placement wires); all 12 inside on pass E5 (fc57ca4) | `make check-clock-tree` on pass F4's global route | ced9705 |
| decap | 4% in every 100 um window | 21 of 641 windows under 4%, those at x = 110 um (27 to 31 um2 of the west strip's last site column, 0%) | `make check-decap-spares` on pass F4's global route | ced9705 |
| spare groups | 2% of cell area, every cell within 150 um | 2.49%, every cell within 150 um, every spare input tied or on a design clock leaf | `make check-decap-spares` on pass F4's global route | ced9705 |
| power of the core | from the workload | 64.71 mW | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`): power | fc57ca4 |
| IR drop | 1.0% in the core, 0.6% at the chip | core VDD 0.48% (5.8 mV), VSS 0.32% on pass E5, fed where the chip's TopMetal2 straps cross its TopMetal1; chip 0.27% from the real pads (74642cc) | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`): ir; `signoff run` (chip) | fc57ca4 |
| memory BIST on the final netlist | all 12 SRAMs pass | all 12 pass after 14,195 core cycles | `make bist-netlist` (`runs/gate_sims.rst`) | 74642cc |
| scan shift through every chain | every chain exact | all 8 chains | `make scan-sim` (`runs/gate_sims.rst`) | 74642cc |
| no unknown control output after reset | none | none | `make reset-x` (`runs/reset_x.rst`) | 75846b3 |
| flat timing, every mode and corner | met | setup -7.68 ns inside the core; hold -3.29 ns (func), -5.01 ns on the ring inputs in shift | `make flat-timing` | 74642cc |
| sign-off of `fireworm_core` | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass (drc among them, which fails only on its stale pending row, now removed); crossings fails; routing, antenna, lvs, slack, clocks and electrical are open, each on its pending row; figures in `runs/signoff.csv` (`--record`) | `signoff run signoff/fireworm_core.toml --record` on pass E5 (`runs/core_sixth_pass.rst`) | fc57ca4 |
| partial sign-off of `fireworm_core`, pass E6 | SIGNOFF PASS | SIGNOFF PARTIAL, not recorded: routing (0 router violations), antenna, LVS, DRC (0), grid, macros, power (64.48 mW) and IR drop (0.44%) pass, each of routing, antenna and LVS failing only on its pending row; slack, clocks and electrical not run | `signoff run signoff/fireworm_core.toml --only ...` in three runs on pass E6 (`runs/core_seventh_pass.rst`) | bee48f6 with 52a6049 and e7a7c1d |
| partial sign-off of `fireworm_core`, pass F4 | SIGNOFF PASS | SIGNOFF PARTIAL, not recorded: slew 41 and capacitance 33 pins at the slow corner (202 and 75 on pass E5), clock checks pass but for the link port skew (0.72 ns), setup -2.94 ns (weight lane 1), recovery -0.328 ns (rst_n synchronizer), hold met, 158 router markers (67 shorts by net), 240 antenna nets | `signoff run signoff/fireworm_core.toml --only routing,antenna,slack,clocks,electrical -j 10` on pass F4 (`runs/core_seventh_pass.rst`) | ced9705 |
| sign-off of `fireworm_chip` | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass (routing, antenna, grid, IR drop 0.27%, power 99.59 mW, bench, coverage, mutants, goals among them); drc (12,084 markers), lvs, slack, clocks, electrical, constrained and levels are open | `signoff run signoff/fireworm_chip.toml` | 74642cc |

The CI script (`.ci/run` on a clean clone with an empty HOME) passed, 14 checks of 14, in about 15 minutes at 30d4ce2, run on this machine.

## What is closed and what is open

Closed: the specification, interface description, integration notes and
design review (`doc/`), the reference model (`model/`), the RTL (`rtl/`,
frozen, with five changes after freeze, each named in the specification
with its report line), the top-level testbench (`tb/`) with coverage and
mutants in CI, proofs of the survivors and of the copy hold in CI, the
constraints of every mode at both levels, the core flow from synthesis to
GDS and abstract views (`flow/`, `Makefile`), the chip flow to a sealed,
filled GDS (`flow/chip/`, `mk/chip.mk`), the hand-off views and their
manifest (`make handoff`, not yet run on routed databases), the project's
own checks (reset, latency, scan shift, BIST on the netlist, decap and
spares, utilization, SRAM clock lead, flat timing), and `make signoff`,
which rebuilds and signs off both levels.

Open, each with its row in `signoff/pending`:
- Routing of the core: pass F4 routes to 158 router markers (pass E5 to
  29), mostly Metal4 shorts to the supplies where signals cross the banks'
  edges, and has 240 antenna nets. Pass E6, with the new SRAM grid and the
  diodes after the route, passes routing, antenna, LVS and DRC, but the
  present flow has not yet routed a layout.
- Timing: setup -2.94 ns at sign-off on pass F4 (weight lane 1, which the
  setup and hold repair at global route made 1 ns worse), -1.92 ns on pass
  E5 (BIST data to the banks); the CORDIC stages' two adders in series are
  near the limit. Recovery from rst_n to the core reset synchronizer misses
  by 0.328 ns through the test-mode reset distribution. Slew and
  capacitance miss at 41 and 33 pins. The ECO stage on the routed database
  (`make eco`, `flow/scripts/eco.tcl`) is written but not yet in the chain,
  so the final views are built from the detailed route.
- Clocks: the link port registers spread 0.72 ns behind their clock gate.
- Decap: the windows at x = 110 um see only the west strip's last site
  column, which logic fills.
- At the chip level: the chip is not yet rebuilt around a routed core
  after the second pass, so its rows are the second pass's. Shift mode
  reads the core's functional timing view (tool row); flat timing stands in
  and was not rerun.

## Using the repository

You need the installed EDA tools of the machine (Yosys, OpenROAD and ORFS,
Verilator, Icarus Verilog, KLayout), the IHP SG13G2 PDK in `$PDK_ROOT`, and
the installed sign-off command `signoff`, which is the project's sign-off
and is not part of this repository.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: model checks, survivor proofs, the BIST pin-fault bench, `signoff --only lock,design,bench,coverage,mutants` on the chip, the reset and latency checks, the core flow through placement, the mode and floorplan checks, and early sign-off at both levels |
| `make signoff` | rebuilds both levels from the RTL to GDS, runs `signoff` on the core and then the chip, and runs the project's own checks; it takes hours and runs outside CI |
| `make place` | synthesis, floorplan, scan flops, power grid and placement of `fireworm_core` into `build/fireworm_core/` |
| `make cts_repair` | scan chains, clock trees and post-tree repair of the core |
| `make core` | global and detailed routing, the final database, netlist and parasitics, GDS, abstract views (LEF and a Liberty file for each corner) and timing of every mode and corner |
| `make eco` | the ECO stage on the routed core: repair, legalization among the routed cells and a route of the touched nets (not yet in the chain to the final views; it stops in its repair) |
| `make chip-gds` | the chip from its pad ring to a sealed, filled GDS around the core's views |
| `make handoff` | the hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty and SPEF at each corner, netlists, SDC of each mode) and their manifest, from each level's routed database; it fails by name where the chip's database is missing or older than the core's |
| `make handoff-core` | the core's views and their manifest alone |
| `make final-figures`, `final-figures-missing` | the final figures page (`doc/final_figures.rst`) from both levels' sign-off reports and the own checks' logs, and the list of rows that lack an input |
| `make pin-table` | the pin table of the integration notes, from the pad ring's table |
| `make chip_ir` | static IR drop of the chip from the real supply pads |
| `make chip_drc_split` | the markers of the chip's sign-off DRC, rule by rule, inside the core's outline and outside it |
| `make core-sources` | the core's supply feed points where the chip's TopMetal2 straps cross its TopMetal1 (`signoff/fireworm_core.sources.toml`, generated and committed) |
| `make core_placed_picture`, `core_layout_picture` | the pictures of the placed core by area and of the routed core's GDS under `runs/` |
| `make scan-sim`, `make bist-netlist` | scan shift through every chain, and memory BIST, on the core's final netlist |
| `make verif-checks` | the four-state reset check and the latency check from a trace of the pins, each with its faulty input |
| `make reset-x-netlist` | the four-state reset check on the chip's netlist around the core's final netlist, with the kit's cell, pad and SRAM models |
| `make check-decap-spares`, `check-utilization`, `check-clock-tree`, `flat-timing` | decap and spare coverage, the 52% rule, SRAM clock lead and skew, and flat timing across the hierarchy |
| `make bench-long` | the full 4,095-subframe frame, outside the sign-off bench |
| `python3 model/check_model.py` | the reference model's checks |

Each own check has a `-bad` target that must fail on a faulty input.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, model, testbench, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its reference model |
| `model/` | Python reference model, its checks, the vector generator |
| `constraints/` | SDC for modes `func`, `shift` and `bist` at each level |
| `flow/`, `Makefile`, `mk/` | ORFS synthesis settings, the core's own Tcl stages, the chip flow, and the make rules of each part |
| `scripts/` | the checks script, the floorplan check and the physical checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout pictures, the sign-off figures |
| `tests/cases/` | model vectors and faulty inputs for the own checks |
| `tests/sim/`, `tests/gates/` | the reset, latency, scan and BIST benches |
| `tests/formal/`, `tests/units/` | survivor proofs and the BIST pin-fault bench |
