# Fireworm-DPP

Fireworm-DPP is the depth pixel processor of an indirect time-of-flight
safety scanner. It sits beside an 80 x 64 SPAD array, receives four tap
counts per pixel over a source-synchronous link, accumulates them over the
subframes of a frame under a pseudo-noise phase code, removes ambient and
foreign-sensor light region by region, and sends a 12-bit depth and an 8-bit
log amplitude for every pixel. It is built in IHP SG13G2 at a core clock of
117.5 MHz, with about 31,000 standard cells and 12 SRAM macros, as a
hardened core (`fireworm_core`) inside a ring of 67 pads (`fireworm_chip`).

| `fireworm_core`, ninth routed pass (pass F8, bb3d84e) | `fireworm_chip`, around pass F8 (fad6fd1) |
|---|---|
| ![Routed fireworm_core](runs/fireworm_core_layout.png) | ![fireworm_chip](runs/fireworm_chip_layout.png) |

The design is not signed off. The RTL is frozen, and the outline that the
52% rule gives is fixed: core 1,051.68 x 2,551.50 um (51.96% at freeze),
locked as a goal at both levels. The core's last sign-off is pass F8
(`signoff run signoff/fireworm_core.toml -j 12 --record` at fb4c991,
flow of bb3d84e, recorded in fad6fd1): SIGNOFF OPEN, 26 checks pass, among them
routing (no marker), antenna, DRC, LVS, parasitics, the RTL check,
crossings, equivalence, the bench on the RTL and the final netlist,
coverage, mutants, power (76.39 mW) and IR drop. Three checks stay open,
each on its row in `signoff/pending`: setup at the slow corner (-1.363 ns,
the release compare in link_clk, then weight lane 0's product and the
CORDIC stages), the link port registers' spread (0.914 ns, 0.5 allowed),
and 78 slew and 27 capacitance pins at the slow corner.

The ninth pass (`runs/core_ninth_pass.rst`) found that the router markers
of every earlier pass sat where the global route overflowed: sum chain
nets that the route sent over the banks and down through an SRAM's pin
band, where the bank's power pins and obstructions leave no Metal4 track.
With the pair sum chain's gates moved from the pairs' channels to the
sums strip (bb3d84e), pass F8 routed globally without overflow, its
detailed route and its three diode rounds left no marker and no antenna,
and setup after the global route's repairs read -0.967 ns (pass F7, the
same flow before the move: -1.620 ns). A delay cell at the later reset
synchronizers (57338a7) closed the removal miss in shift. The ECO stage on
pass F8 took setup to -1.046 ns and the electrical misses to 11 pins, but
its own global route overflowed at pair 2's east mouth, where its new
buffers joined the mouth buffers, and its reroute left 36 markers, so it
kept the detailed route. Synthesis cannot speed the CORDIC
stages within the 52% rule: ABC's speed script on them alone fills 57.6%
of the outline's rows.

The chip was rebuilt around pass F8 (`make chip-gds CHIP_CORE_FROM=...` at
fad6fd1): its slack (setup +0.173 ns, hold +0.161 ns), electrical,
crossings, routing, antenna, LVS, DRC and IR drop pass. The final figures
of both levels are on one page (`doc/final_figures.rst`, all 56 rows from
pass F8 and its chip). Every miss stands in `signoff/pending` with its
figure. Release 1.0 has not been made: its run (`make signoff` from a
clean checkout with `build/` empty) is still to come.

## Targets and results

Figures come from the run and commit named in each row. Timing before
routing uses placement-estimated wires or the global route's estimate, as
each row says. The routed core's figures come from pass F8's layout (flow
of bb3d84e), which has no router marker.

| Target | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| depth beats per link cycle | at least 1.0 | 1.0 | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`), bench `test=workload` | bb3d84e |
| pad-to-pad latency | at most 32 link cycles | 30 | same; `make latency` measures the same from a pin trace (`runs/latency.rst`, 74642cc) | bb3d84e |
| latency spread | 0 | 0 | same | bb3d84e |
| testbench runs | all pass | every run on the RTL, the synthesized and the final netlist (bench, gatesim) | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`) | bb3d84e |
| coverage | 90% of lines and branches | lines 99.74%, branches 99.64% | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`): coverage; also in CI (`runs/coverage.rst`) | bb3d84e |
| mutants | 85% of 30, 70% of 20 in control | 86.7% of 30 (26 caught, 1 proved equivalent, 1 set aside), 100% of 20 in control; survivors answered in `runs/mutants.rst` | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`) | bb3d84e |
| equivalence, final netlist to synthesis and RTL | proved | pass: 4,292 registers and 24 outputs equal to the synthesized netlist, 4,389 registers and 24 outputs equal to the RTL | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`): equiv, rtl | bb3d84e |
| clock-domain crossings | every crossing listed and structured | pass, all 14 items | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`): crossings | bb3d84e |
| standard cells | about 31,000 | 27,422 at 16 CORDIC iterations; 31,003 before the pair sum chain, which no longer lets ABC buffer one net into all five pairs (`runs/pair_sum_chain.rst`) | `make synth` | b3e6685 |
| utilization of the free core area | 52% | 52.47% at the scan stage (51.96% at freeze; the three changes after it add the rest) | `make check-utilization` on pass B4 | b3e6685 |
| outline | fixed | core 1,051.68 x 2,551.50 um (partition 1,071.84 x 2,574.18 um, 2,759,109 um2), chip die 2,310 x 3,465 um (8,004,150 um2) | floorplan, `runs/core_second_pass.rst` | a50ed50 |
| global route of the core | no overflow | none on pass F8's first route; pass F7 (the same flow with the chain's gates in the channels) 24, pass F6 18 | `make global_route` (`runs/core_ninth_pass.rst`) | bb3d84e |
| detailed route of the core | no marker | pass F8: 0 router markers after 17 passes and after each of three diode rounds; sign-off: 0 shorts, 0 opens, 0 rule hits | `make detail_route`; `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`): routing | bb3d84e |
| antennas of the core | none | pass F8: 205 nets after the route, 0 after three diode rounds (457 diodes); sign-off: 0 | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`): antenna | bb3d84e |
| DRC and LVS of the core | clean | pass F8: DRC clean (862 KLayout rules) and LVS clean (77,467 instances, 41,429 nets, 51 ports compared) | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`): drc, lvs | bb3d84e |
| setup, slow corner | met | pass F8: -1.363 ns at sign-off (link_clk, u_link_rx.link_count[2] to u_out_framer.out_data[16]; 336 endpoints, TNS -129.3 ns), -1.550 ns in the flow's own timing of each corner alone, -0.967 ns on the routed estimate after repair; pass F6 -2.096 ns | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`); `make core` | bb3d84e |
| hold, every corner | met | pass F8: hold, recovery and removal met in every mode and corner at sign-off (worst +0.042 ns); pass F6's removal miss in shift (-0.463 ns) is closed by a delay cell at the later reset synchronizers | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`) | bb3d84e |
| SRAM clock lead | 0.6 to 1.0 ns | all 12 inside, 0.644 to 0.996 ns at the slow corner on pass F8's final database with its extraction | `make check-clock-tree` on pass F8's final (`runs/core_ninth_pass.rst`) | bb3d84e |
| decap | 4% in every 100 um window | 11 of 641 windows under 4%, at 3.48 to 3.57% (each holding 324 to 367 um2 of cells at a bank's edge); total 34.16% | `make check-decap-spares` on pass F8's final (`runs/core_ninth_pass.rst`) | bb3d84e |
| spare groups | 2% of cell area, every cell within 150 um | 2.51%, every cell within 150 um (farthest 118.4 um), every spare input tied or on a design clock leaf | `make check-decap-spares` on pass F8's final | bb3d84e |
| power of the core | from the workload | 76.39 mW on pass F8 (74.95 mW on pass F6) | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`): power (`runs/signoff.csv`) | bb3d84e |
| IR drop | 1.0% in the core, 0.6% at the chip | core VDD 0.46% (5.48 mV), VSS 0.29% (3.48 mV) on pass F8, fed where the chip's TopMetal2 straps cross its TopMetal1; chip VDD 0.23% (2.79 mV), VSS 0.27% (3.22 mV) from the real pads around pass F8 at sign-off's workload power (100.29 mW) | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`): ir; `signoff run signoff/fireworm_chip.toml --only ...` around pass F8 (`runs/core_ninth_pass.rst`): ir | bb3d84e; chip fad6fd1 |
| memory BIST on the final netlist | all 12 SRAMs pass | all 12 pass after 14,195 core cycles on pass F8's final netlist, and the two injected faults report 020 and 800 | `make bist-netlist` (`runs/core_ninth_pass.rst`) | bb3d84e |
| scan shift through every chain | every chain exact | all 8 chains (536 and 537 flops) on pass F8's final netlist | `make scan-sim` (`runs/core_ninth_pass.rst`) | bb3d84e |
| no unknown control output after reset | none | none on the RTL and on the chip's netlist around pass F8's final netlist (5,120 depth beats, the ring read back) | `make reset-x`, `make reset-x-netlist` (`runs/core_ninth_pass.rst`) | bb3d84e |
| flat timing, every mode and corner | met | chip around pass F8: setup -1.550 ns inside the core (func and bist, slow); hold met in every mode and corner, shift included; every path through the core's pins meets (boundary setup +0.359 ns, hold +0.019 ns) | `make flat-timing` (`runs/core_ninth_pass.rst`) | bb3d84e; chip fad6fd1 |
| sign-off of `fireworm_core` | SIGNOFF PASS | pass F8: SIGNOFF OPEN, 26 checks pass (routing, antenna, drc, lvs, parasitics, rtl, crossings, equiv, bench, gatesim, coverage, mutants, power and ir among them); slack, clocks and electrical open, each on its pending row; figures in `runs/signoff.csv` (`--record`) | `signoff run signoff/fireworm_core.toml -j 12 --record` on pass F8 (`runs/core_ninth_pass.rst`), run at fb4c991 | bb3d84e |
| sign-off of `fireworm_chip` | SIGNOFF PASS | around pass F8, every check but bench, coverage, mutants and gatesim: 22 pass, slack (setup +0.173 ns, hold +0.161 ns), electrical, crossings, routing, antenna, LVS, DRC (the core a black box, since its own run passes DRC), power (100.29 mW) and IR drop among them; clocks and constrained open on their tool rows, levels open on the core; goals fails only on the bench figures left out | `signoff run signoff/fireworm_chip.toml --only ...` around pass F8 at e2fc735 (`runs/core_ninth_pass.rst`) | fad6fd1 |

The CI script (`.ci/run` on a clean clone with an empty HOME) passed, 14 checks of 14, at 9647d39 (the last change to code or flow; later commits are documents), run on this machine. `make handoff` wrote all 19 views of both levels and their manifest from pass F8 and its chip at 1b975e8, once pass F8's final SPEF copies were dated as the final stage now dates them (`runs/core_ninth_pass.rst`). `make handoff` wrote all 19 views of both levels and their manifest from pass F6 and its chip at 508ed09 (`runs/core_eighth_pass.rst`).

## What is closed and what is open

Closed: the specification, interface description, integration notes and
design review (`doc/`), the reference model (`model/`), the RTL (`rtl/`,
frozen, with five changes after freeze, each named in the specification
with its report line), the top-level testbench (`tb/`) with coverage and
mutants in CI, proofs of the survivors and of the copy hold in CI, the
constraints of every mode at both levels, the core flow from synthesis to
GDS and abstract views (`flow/`, `Makefile`), the chip flow to a sealed,
filled GDS (`flow/chip/`, `mk/chip.mk`), the hand-off views and their
manifest (`make handoff`), the project's
own checks (reset, latency, scan shift, BIST on the netlist, decap and
spares, utilization, SRAM clock lead, flat timing), and `make signoff`,
which rebuilds and signs off both levels.

Open, each with its row in `signoff/pending`:
- Setup of the core at the slow corner: -1.363 ns at sign-off on pass F8
  (the release compare in link_clk, whose first nets a buf_1 and an inv_1
  drive; then weight lane 0's product and the CORDIC stages, two dependent
  22-bit additions a stage). The ECO stage's sizing reached -1.046 ns but
  its reroute left router markers, so it kept the detailed route.
- Electrical: 78 slew and 27 capacitance pins at the slow corner on pass
  F8; the ECO stage took them to 11 in the layout that it did not keep.
- Clocks: the link capture registers clock 0.91 ns after the link mean
  (0.5 ns allowed), behind their gate's chain of repeaters.
- Decap: 11 windows at the banks' edges read 3.48 to 3.57% (4% required).
- Tool rows: at the chip, the core's single functional timing view in
  shift (clocks, constrained).
- At the chip level: the levels row, since the core is not signed off.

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
