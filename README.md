# Fireworm-DPP

Fireworm-DPP is the depth pixel processor of an indirect time-of-flight
safety scanner. It sits beside an 80 x 64 SPAD array, receives four tap
counts per pixel over a source-synchronous link, accumulates them over the
subframes of a frame under a pseudo-noise phase code, removes ambient and
foreign-sensor light region by region, and sends a 12-bit depth and an 8-bit
log amplitude for every pixel. It is built in IHP SG13G2 at a core clock of
117.5 MHz, with about 31,000 standard cells and 12 SRAM macros, as a
hardened core (`fireworm_core`) inside a ring of 67 pads (`fireworm_chip`).

| `fireworm_core`, third routed pass (007924e) | `fireworm_chip`, around the second core pass (74642cc) |
|---|---|
| ![Routed fireworm_core](runs/fireworm_core_layout.png) | ![fireworm_chip](runs/fireworm_chip_layout.png) |

The design is not signed off. The RTL is frozen, and the outline that the
52% rule gives is fixed: core 1,051.68 x 2,551.50 um (51.96% at freeze),
locked as a goal at both levels. Both levels have a GDS, and the sign-off
command has run on both in every mode: the core on its third routing pass
(007924e), the chip around the second. The fourth pass (runs
`core_fourth_pass.rst`) changed the RTL after freeze three more times, each
for a report line: the pair sums are selected by a chain through the pairs,
the copy into staging waits on registered busy flags, and the core reset is
released through a stage in each unit. The flow now repairs on the routed
estimate and stops on any electrical violation, repairs hold in shift
against the core_clk pin, hangs the test clock muxes on the core trunk,
places diodes at global route and keeps spares in the channels, and the
core's pins stand opposite their pads. The fourth pass stopped at global
route (1,625 overflowed edges over pair 4's upper bank). The fifth pass
(runs `core_fifth_pass.rst`) moved the link tree's test mux to its top, kept
the shift hold delay off rst_n's way to the root synchronizers, built the
BIST clock branch early, set the output bus's delay cells per port at each
corner alone, and moved the code generator out of the crowded west strip:
its global route (passes D2 to D4, 50a4716 to adb9343) overflows 42 to 47
edges on the first route and 55 to 64 after repair, with no electrical
violation and the SRAM lead inside for every macro (D4), but setup stands
at -1.62 to -1.67 ns on the routed estimate, on the weight lanes' multiply,
so it was not routed in detail. Every miss
stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the run and commit named in each row. Timing before
routing uses placement-estimated wires, and every figure of the routed core
rests on a layout that still has 892 router markers, so it will move once
the routing is clean.

| Target | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| depth beats per link cycle | at least 1.0 | 1.0 | `signoff run` (core), bench `test=workload` | 74642cc |
| pad-to-pad latency | at most 32 link cycles | 30 | same; `make latency` measures the same from a pin trace (`runs/latency.rst`) | 74642cc |
| latency spread | 0 | 0 | same | 74642cc |
| testbench runs | all pass | every run on the RTL, the synthesized and the final netlist | `signoff run` (core): bench, gatesim | 74642cc |
| coverage | 90% of lines and branches | lines 99.74%, branches 99.64% | `signoff run --only lock,design,bench,coverage,mutants` (core), also in CI (`runs/coverage.rst`) | cacd3ac |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 100% in control; survivors 2, 9, 16, 20 (`runs/mutants.rst`) | same run | cacd3ac |
| equivalence, final netlist to synthesis and RTL | proved | pass | `signoff run` (core): equiv, rtl | 74642cc |
| clock-domain crossings | every crossing listed and structured | pass | `signoff run` (core): crossings | 74642cc |
| standard cells | about 31,000 | 27,422 at 16 CORDIC iterations; 31,003 before the pair sum chain, which no longer lets ABC buffer one net into all five pairs (`runs/pair_sum_chain.rst`) | `make synth` | b3e6685 |
| utilization of the free core area | 52% | 52.47% at the scan stage (51.96% at freeze; the three changes after it add the rest) | `make check-utilization` on pass B4 | b3e6685 |
| outline | fixed | core 1,051.68 x 2,551.50 um (partition 1,071.84 x 2,574.18 um, 2,759,109 um2), chip die 2,310 x 3,465 um (8,004,150 um2) | floorplan, `runs/core_second_pass.rst` | a50ed50 |
| global route of the core | no overflow | 46 edges on the first route, 55 in the last report after repair (pass D2); 1,625 in pass B4 | `make global_route` (`runs/core_fifth_pass.rst`) | 50a4716 |
| detailed route of the core | no marker | 892 after 17 passes (826 Metal4 and Metal5 shorts to the grid); 9,261 in the second pass | `signoff run` (core): routing | 007924e |
| antennas of the core | none | 206 nets; jumpers only, a round of diodes broke the route (`runs/core_third_pass.rst`) | `signoff run` (core) | 007924e |
| DRC and LVS of the core | clean | DRC 40 spacing faults of the unfinished route; LVS 1 short | `signoff run` (core) | 007924e |
| setup, slow corner | met | fifth pass: -0.956 ns after the trees, -1.619 ns (TNS -41.2 ns) on the routed estimate after repair (pass D3; -1.631 ns, TNS -65.8 ns in pass D2), at the estimator's weight multiply and a CORDIC stage; output bus -0.015 ns, each corner alone; third pass -4.719 ns routed | `make cts_repair`, `make global_route`; `signoff run` (core) on the third pass | d7b21b8, 50a4716, 007924e |
| hold, every corner | met | met on the fifth pass's routed estimate (both corners in one session; output bus 0.106 ns at the fast corner alone); -1.519 ns routed on the third pass | `make global_route`; `signoff run` (core) on the third pass | 50a4716, 007924e |
| SRAM clock lead | 0.6 to 1.0 ns | all 12 inside on pass D4's global route database: region memories 0.884 to 0.916 ns on a branch of their own, tap banks 0.654 to 0.834 ns (stand-in database, placement wires) | `make check-clock-tree` on pass D4 | adb9343 |
| decap | 4% in every 100 um window | 22 of 641 windows under 4%, all at x = 110 um where a window holds 28 to 31 um2 of the west strip's edge cells (pass D2); a change of the grid's row-end cells fixed them on a placement trial but stopped the scan stage's legalization and was reverted | `make check-decap-spares` on pass D2's global route | 50a4716 |
| spare groups | 2% of cell area, every cell within 150 um | 2.61%, every cell within 150 um; 8 spare flops clocked on a leaf that clocks no register (pass D2), joined to design leaves since (spare_inputs passes on a tree trial) | `make check-decap-spares` on pass D2's global route and on the trial's trees | 50a4716, 8f32675 |
| power of the core | from the workload | 63.99 mW | `signoff run` (core): power | 007924e |
| IR drop | 1.0% in the core, 0.6% at the chip | core 0.17% (2.02 mV) on the third pass, fed where the chip's TopMetal2 straps cross its TopMetal1; chip 0.27% from the real pads | `signoff run` at each level: ir | 74642cc |
| memory BIST on the final netlist | all 12 SRAMs pass | all 12 pass after 14,195 core cycles | `make bist-netlist` (`runs/gate_sims.rst`) | 74642cc |
| scan shift through every chain | every chain exact | all 8 chains | `make scan-sim` (`runs/gate_sims.rst`) | 74642cc |
| no unknown control output after reset | none | none | `make reset-x` (`runs/reset_x.rst`) | 75846b3 |
| flat timing, every mode and corner | met | setup -7.68 ns inside the core; hold -3.29 ns (func), -5.01 ns on the ring inputs in shift | `make flat-timing` | 74642cc |
| sign-off of `fireworm_core` | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass (sdc among them now); routing, antenna, drc, lvs, slack, clocks and electrical are open, each on its pending row; figures in `runs/signoff.csv` (`--record`) | `signoff run signoff/fireworm_core.toml --record` on the third-pass layout | 007924e |
| sign-off of `fireworm_chip` | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass (routing, antenna, grid, IR drop 0.27%, power 99.59 mW, bench, coverage, mutants, goals among them); drc (12,084 markers), lvs, slack, clocks, electrical, constrained and levels are open | `signoff run signoff/fireworm_chip.toml` | 74642cc |

The CI script (`.ci/run` on a clean clone with an empty HOME) passed in 12 minutes at de5f6cc (13 checks), run on this machine; the last CI landing before it passed in 738 s.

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
- Routing of the core: the fifth pass's global route is nearly clear (55
  overflow left after repair) but not routed in detail, since setup is not
  yet met; the detailed route, DRC, LVS and antennas stand at the third
  pass's figures.
- Timing: the third pass's misses (recovery -2.44 ns, BIST hold -1.52 ns,
  the copy hold and the shift hold crowding) are fixed at their causes on
  the routed estimate; setup stands at -1.631 ns on the estimator's weight
  multiply and a CORDIC stage, long two-input gate chains with 0.3 to
  0.5 ns of clock skew against them.
- Clocks: the link tree spreads 1.05 to 1.12 ns, since the link pins stand
  along the whole west edge; the SRAM lead passes on pass D4's trees.
- At the chip level: the chip is not yet rebuilt around a fourth-pass core,
  so its rows are the second pass's, with figures from a stand-in for the
  pins opposite their pads. Shift mode reads the core's functional timing
  view (tool row); flat timing stands in and was not rerun.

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
| `make chip-gds` | the chip from its pad ring to a sealed, filled GDS around the core's views |
| `make handoff` | the hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty and SPEF at each corner, netlists, SDC of each mode) and their manifest, built from the RTL when nothing is built yet |
| `make chip_ir` | static IR drop of the chip from the real supply pads |
| `make chip_drc_split` | the markers of the chip's sign-off DRC, rule by rule, inside the core's outline and outside it |
| `make core-sources` | the core's supply feed points where the chip's TopMetal2 straps cross its TopMetal1 (`signoff/fireworm_core.sources.toml`, generated and committed) |
| `make core_placed_picture`, `core_layout_picture` | the pictures of the placed core by area and of the routed core's GDS under `runs/` |
| `make scan-sim`, `make bist-netlist` | scan shift through every chain, and memory BIST, on the core's final netlist |
| `make verif-checks` | the four-state reset check and the latency check from a trace of the pins, each with its faulty input |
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
