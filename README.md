# Fireworm-DPP

Fireworm-DPP is the depth pixel processor of an indirect time-of-flight
safety scanner. It sits beside an 80 x 64 SPAD array, receives four tap
counts per pixel over a source-synchronous link, accumulates them over the
subframes of a frame under a pseudo-noise phase code, removes ambient and
foreign-sensor light region by region, and sends a 12-bit depth and an 8-bit
log amplitude for every pixel. It is built in IHP SG13G2 at a core clock of
117.5 MHz, with about 31,000 standard cells and 12 SRAM macros, as a
hardened core (`fireworm_core`) inside a ring of 67 pads (`fireworm_chip`).

| `fireworm_core`, eighth routed pass (pass F6, c598158) | `fireworm_chip`, around pass F6 (9d853d5) |
|---|---|
| ![Routed fireworm_core](runs/fireworm_core_layout.png) | ![fireworm_chip](runs/fireworm_chip_layout.png) |

The design is not signed off. The RTL is frozen, and the outline that the
52% rule gives is fixed: core 1,051.68 x 2,551.50 um (51.96% at freeze),
locked as a goal at both levels. Pass E5 (fc57ca4) is the last full
sign-off of the core (SIGNOFF FAIL, 21 checks passing, setup -1.92 ns).
Pass E6 showed that the SRAM macro grid and diodes after the route give a
layout with no router marker and no antenna, and pass F4 (ced9705) that
the electrical misses came from the antenna repair at global route.

The eighth pass (`runs/core_eighth_pass.rst`) feeds the rst_n
synchronizers from the pin (recovery from -0.18 to +2.98 ns on the routed
estimate), buffers the kit's one-size gates where they drive long nets on
failing paths, pads the SRAM leaves to 0.90 ns (all 12 macros inside 0.6 to
1.0 ns on the global route of pass F6), and mends the decap grid at the west
strip's edge. Pass F6 (c598158) first routed globally with 18 overflowed edges (74 on
pass F5) and was signed off as SIGNOFF FAIL with 20 checks passing: the
rst_n recovery now passes, setup is -2.096 ns (CORDIC stage 7), and the
route's remaining faults (25 shorts by net, 6 DRC markers, 10 LVS shorts,
7 antenna nets) all lie at the east mouth of pair 2's channel, where the
three diode rounds after the route rerouted nets into the sum chain. The
deepest paths are logic: two dependent 22-bit additions in each CORDIC
stage and the weight lanes' 16 by 12 product in one stage, each spread
along a strip 100 to 120 um wide. The RTL check fails on pass F6's final
netlist, where it pairs 115 RTL registers with none, while it proves the
synthesized netlist equal to the RTL and equiv proves the final netlist
equal to the synthesized one (a tool row in `signoff/pending`).

The chip was rebuilt around pass F6: its slack (setup +0.210 ns, hold
+0.215 ns), electrical, crossings, routing, antenna and IR drop pass, and
around pass F4 its DRC markers (11,268) all lay inside the core
(`runs/chip_second_build.rst`). The final figures of both levels are on
one page (`doc/final_figures.rst`, 55 of 56 rows, the chip's DRC missing). The ECO stage on the
routed database (`runs/core_eco_stage.rst`) repairs on sign-off's own
parasitics and keeps its layout only where it is no worse than the
detailed route's; on pass E5 each reroute added router markers, so it kept
the detailed route. Every miss stands in `signoff/pending` with its
figure.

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
| global route of the core | no overflow | 18 edges on the first route (pass F6); 74 on pass F5, 138 on pass F4, 1,625 in pass B4 | `make core` (`runs/core_eighth_pass.rst`) | c598158 |
| detailed route of the core | no marker | pass F6: 6 router markers after 17 passes, 101 after three diode rounds; sign-off counts 25 shorts by net and 60 rule hits, at pair 2's east mouth; pass E6: none | `make core`; `signoff run signoff/fireworm_core.toml --record` on pass F6 (`runs/core_eighth_pass.rst`): routing | c598158 |
| antennas of the core | none | 7 nets after three diode rounds (613 diodes) on pass F6, 232 before them; pass E6: none | `signoff run signoff/fireworm_core.toml --record` on pass F6 (`runs/core_eighth_pass.rst`): antenna | c598158 |
| DRC and LVS of the core | clean | pass F6: 6 spacing markers and 10 LVS shorts, all at pair 2's east mouth; passes E5 (DRC) and E6 (both) were clean | `signoff run signoff/fireworm_core.toml --record` on pass F6 (`runs/core_eighth_pass.rst`): drc, lvs | c598158 |
| setup, slow corner | met | pass F6: -2.096 ns at sign-off (CORDIC stage 7, TNS -249.6 ns), -1.924 ns in the flow's own timing of each corner alone, -1.611 ns on the routed estimate after repair; pass F4 -2.94 ns (weight lane 1); pass E5 -1.92 ns | `signoff run signoff/fireworm_core.toml --record` on pass F6 (`runs/core_eighth_pass.rst`); `make core` | c598158 |
| hold, every corner | met | pass F6: hold met at sign-off in every mode and corner; removal -0.463 ns in shift at the slow corner (rst_n to u_ring_reset_sync); recovery from rst_n met (-0.328 ns on pass F4) | `signoff run signoff/fireworm_core.toml --record` on pass F6 (`runs/core_eighth_pass.rst`) | c598158 |
| SRAM clock lead | 0.6 to 1.0 ns | all 12 inside, 0.704 to 0.993 ns at the slow corner (global route database of pass F6, placement wires); pair 3's even bank led by up to 1.063 ns on pass F4's final database with its extraction | `make check-clock-tree` on pass F6's global route (`runs/core_eighth_pass.rst`); on pass F4's final (`runs/release_tests.rst`) | c598158 |
| decap | 4% in every 100 um window | 19 of 641 windows under 4%, at 3.50 to 3.72% (each holding 340 to 380 um2 of cells); the 21 windows at x = 110 um of pass F4 now pass; total 35.23% | `make check-decap-spares` on pass F6's global route (`runs/core_eighth_pass.rst`) | c598158 |
| spare groups | 2% of cell area, every cell within 150 um | 2.53%, every cell within 150 um (farthest 116 um), every spare input tied or on a design clock leaf | `make check-decap-spares` on pass F6's global route | c598158 |
| power of the core | from the workload | 74.95 mW on pass F6 (64.71 mW on pass E5) | `signoff run signoff/fireworm_core.toml --record` on pass F6: power (`runs/signoff.csv`) | c598158 |
| IR drop | 1.0% in the core, 0.6% at the chip | core VDD 0.34% (4.05 mV), VSS 0.37% (4.49 mV) on pass F6, fed where the chip's TopMetal2 straps cross its TopMetal1; chip VDD 0.23%, VSS 0.26% from the real pads around pass F6 at sign-off's workload power (98.84 mW) | `signoff run signoff/fireworm_core.toml --record` on pass F6: ir; `signoff run signoff/fireworm_chip.toml --only ...` around pass F6 | c598158 |
| memory BIST on the final netlist | all 12 SRAMs pass | all 12 pass after 14,195 core cycles on pass F6's final netlist, and the two injected faults report 020 and 800 | `make bist-netlist` (`runs/core_eighth_pass.rst`) | c598158 |
| scan shift through every chain | every chain exact | all 8 chains (536 and 537 flops) on pass F6's final netlist | `make scan-sim` (`runs/core_eighth_pass.rst`) | c598158 |
| no unknown control output after reset | none | none on the RTL and on the chip's netlist around pass F6's final netlist (5,120 depth beats, the ring read back) | `make reset-x`, `make reset-x-netlist` (`runs/core_eighth_pass.rst`) | c598158 |
| flat timing, every mode and corner | met | chip around pass F6: setup -1.924 ns and hold -0.048 ns inside the core (func and bist, slow), hold -0.684 ns in shift at the slow corner from rst_n to u_ring_reset_sync.q; every other path through the core's pins meets (boundary setup +0.412 ns, hold +0.085 ns) | `make flat-timing` (`runs/core_eighth_pass.rst`) | c598158 |
| sign-off of `fireworm_core` | SIGNOFF PASS | pass F6: SIGNOFF FAIL, 20 checks pass (power, ir, grid, macros, crossings, equiv, bench, gatesim, coverage and mutants among them); rtl, drc and parasitics fail; routing, antenna, lvs, slack, clocks and electrical are open, each on its pending row; figures in `runs/signoff.csv` (`--record`) | `signoff run signoff/fireworm_core.toml -j 9 --record` on pass F6 (`runs/core_eighth_pass.rst`) | c598158 |
| partial sign-off of `fireworm_core`, pass E6 | SIGNOFF PASS | SIGNOFF PARTIAL, not recorded: routing (0 router violations), antenna, LVS, DRC (0), grid, macros, power (64.48 mW) and IR drop (0.44%) pass, each of routing, antenna and LVS failing only on its pending row; slack, clocks and electrical not run | `signoff run signoff/fireworm_core.toml --only ...` in three runs on pass E6 (`runs/core_seventh_pass.rst`) | bee48f6 with 52a6049 and e7a7c1d |
| partial sign-off of `fireworm_core`, pass F4 | SIGNOFF PASS | SIGNOFF PARTIAL, not recorded: slew 41 and capacitance 33 pins at the slow corner (202 and 75 on pass E5), clock checks pass but for the link port skew (0.72 ns), setup -2.94 ns (weight lane 1), recovery -0.328 ns (rst_n synchronizer), hold met, 158 router markers (67 shorts by net), 240 antenna nets | `signoff run signoff/fireworm_core.toml --only routing,antenna,slack,clocks,electrical -j 10` on pass F4 (`runs/core_seventh_pass.rst`) | ced9705 |
| sign-off of `fireworm_chip` | SIGNOFF PASS | around pass F6, every check but bench, coverage, mutants, gatesim and drc: 20 pass, slack (setup +0.210 ns, hold +0.215 ns), electrical, crossings, routing, antenna, power (98.84 mW) and IR drop (VDD 0.23%, VSS 0.26%) among them; lvs, clocks, constrained and levels open; goals fails only on the bench figures left out; drc around pass F4: 11,268 markers, all inside the core | `signoff run signoff/fireworm_chip.toml --only ...` (`runs/core_eighth_pass.rst`); `runs/chip_second_build.rst` | 9d853d5 |

The CI script (`.ci/run` on a clean clone with an empty HOME) passed, 14 checks of 14, in about 15 minutes at 496277e, run on this machine. `make handoff` wrote all 19 views of both levels and their manifest from pass F6 and its chip at 508ed09 (`runs/core_eighth_pass.rst`).

## What is closed and what is open

Closed: the specification, interface description, integration notes and
design review (`doc/`), the reference model (`model/`), the RTL (`rtl/`,
frozen, with five changes after freeze, each named in the specification
with its report line), the top-level testbench (`tb/`) with coverage and
mutants in CI, proofs of the survivors and of the copy hold in CI, the
constraints of every mode at both levels, the core flow from synthesis to
GDS and abstract views (`flow/`, `Makefile`), the chip flow to a sealed,
filled GDS (`flow/chip/`, `mk/chip.mk`), the hand-off views and their
manifest (`make handoff`, run on pass F6 and its chip), the project's
own checks (reset, latency, scan shift, BIST on the netlist, decap and
spares, utilization, SRAM clock lead, flat timing), and `make signoff`,
which rebuilds and signs off both levels.

Open, each with its row in `signoff/pending`:
- Timing of the core: setup -2.096 ns at sign-off on pass F6 (CORDIC stage
  7; weight lane 1 on pass F4). The CORDIC stages and the weight lanes'
  product are deep logic in strips 100 to 120 um wide, and the flow's
  repairs have not closed them. Removal misses by 0.463 ns in shift at the
  link and ring reset synchronizers.
- Routing, DRC, LVS and antennas of the core: pass F6's faults all lie at
  the east mouth of pair 2's channel, left by the diode rounds after the
  route; pass E6 passed all four with an earlier flow.
- Electrical: 38 slew and 39 capacitance pins at the slow corner on pass
  F6; out_clk and ring_dout get port buffers from f9433b8 on, after pass F6
  was placed.
- Clocks: the link capture registers clock 0.85 ns after the link mean,
  behind their gate's chain of repeaters.
- Decap: 20 windows over the banks read 3.50 to 3.72% (4% required); the
  windows at x = 110 um now pass.
- Parasitics: one spare tie net has no wire in the extraction.
- Tool rows: the RTL check's pairing on pass F6's final netlist, and at the
  chip the core's single functional timing view in shift.
- At the chip level: DRC (not run around pass F6) and LVS stay open on the
  core.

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
| `make eco` | the ECO stage on the routed core: repair on sign-off's own parasitics, legalization among the routed cells, a route of the touched nets and diode rounds; it keeps its layout only where it is no worse than the detailed route's, and the final views are built from its result |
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
