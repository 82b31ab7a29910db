# Fireworm-DPP

Fireworm-DPP is the depth pixel processor of an indirect time-of-flight
safety scanner. It sits beside an 80 x 64 SPAD array, receives four tap
counts per pixel over a source-synchronous link, accumulates them over the
subframes of a frame under a pseudo-noise phase code, removes ambient and
foreign-sensor light region by region, and sends a 12-bit depth and an 8-bit
log amplitude for every pixel. It is built in IHP SG13G2 at a core clock of
117.5 MHz, with about 31,000 standard cells and 12 SRAM macros, as a
hardened core (`fireworm_core`) inside a ring of 67 pads (`fireworm_chip`).

| `fireworm_core`, pass F15 (a69926b) | `fireworm_chip` around it (a69926b) |
|---|---|
| ![Routed fireworm_core](runs/fireworm_core_layout.png) | ![fireworm_chip](runs/fireworm_chip_layout.png) |

**Neither level is signed off.** The latest layout is pass F15
(`runs/core_fifteenth_pass.rst`): the RTL of 4752dee, the placement and
routes of pass F14 (7def3d6, `runs/core_fourteenth_pass.rst`) and the ECO
stage of a69926b. `fireworm_core` ends SIGNOFF OPEN with 27 checks passing. The one check
open is slack, on setup at the slow corner: -0.910 ns at sign-off in `func` and
`bist` (CORDIC stage 7, `y_out[21]` to `x_out[21]`, 51 endpoints). That is
better than the best figure listed before the output FIFO mends (-1.248 ns,
pass F12). `fireworm_chip` ends SIGNOFF OPEN with 26 checks passing, its own setup
(+0.662 ns) and hold (+0.144 ns), DRC, LVS, power (89.34 mW) and IR drop
among them. It stays open on the core (levels) and on the two 'tool:' rows
(clocks, constrained), where the sign-off command reads one timing view of
the core for every mode. Every miss stands in
`signoff/pending` with its figure, and the table below gives each target
with its measured result.

The ECO stage works on sign-off's own parasitics of the detailed route. It
sizes up the drivers of pins over a limit and the weak gates on failing
setup paths, clocks the registers that still miss setup later where their
own outgoing paths have time to spare (a delay cell between the leaf net
and the clock pin, and the same cell on the scan input), repairs hold,
routes the touched nets, and repairs antennas by diodes and then by larger
gates. It keeps its layout where no figure is worse than the detailed
route's, allowing setup up to 10 ps worse where another figure is mended. On pass F15
it took setup in the flow's timing from -1.807 to -1.287 ns and left no
router marker, no net over the antenna ratio, no pin over a limit and hold
met in every mode and corner.

Pass F15 was built in pass F14's clone (6ebc0d3 with the flow scripts of
3a6ee21 copied in), with the ECO script of a69926b. Its databases up to the
detailed route are pass F14's. The scripts of that clone and of the current
commit differ in comments only: 8d775ab and a69926b rewrote the flow
scripts' comments. A clean clone of 7def3d6 gives pass F14's placement byte
for byte.

Release 1.0 (8949a61, `doc/release.rst`) is the last release, built and
judged by one `make signoff SIGNOFF_FLAGS=--record` on a clean clone with
`build/` empty (pass F9). The RTL has changed since: the output FIFO's
resets and the BIST status were mended (0ad45fc to 1e77e7c), with their tests. Every
layout pass has its run record in `runs/`, and `runs/table.rst` lists them
with their figures. The final figures page (`doc/final_figures.rst`) is
the release run's.

## Targets and results

Figures come from the run and commit named in each row. Pass F15 means
the steps of `make signoff SIGNOFF_FLAGS=--record` from the ECO stage on,
in the pass's clone (`runs/core_fifteenth_pass.rst`): `make eco` and `make
core` from pass F14's detailed route, the core's sign-off, `make chip-gds`,
the chip's sign-off after the core's run had ended, and the own checks.
Timing before routing uses the global route's estimate, as each row says.

| Target | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| depth beats per link cycle | at least 1.0 | 1.0 | pass F15: core sign-off, bench `test=workload` | a69926b |
| pad-to-pad latency | at most 32 link cycles | 30 | same; `make latency` in the same run measures 30 for all 5,120 beats from a pin trace | a69926b |
| latency spread | 0 | 0 | same | a69926b |
| testbench runs | all pass | every run on the RTL (12 runs holding 16 tests), the synthesized and the final netlist (bench 17 of 17, gatesim 24 of 24) at both levels | pass F15: core and chip sign-off; CI on a clean clone of 3911242 | a69926b |
| coverage | 90% of lines and branches | lines 99.75%, branches 99.66% | pass F15: coverage; also in CI on 3911242 (`runs/coverage.rst`) | a69926b |
| mutants | 85% of 30, 70% of 20 in control | core draw 86.7% of 30 and 100% of 20 in control; chip draw 86.7% of 30 and 85% of 20 in control; every survivor but the core draw's three BIST mutants answered in `runs/mutants.rst` | pass F15: mutants; CI on 3911242 | a69926b |
| equivalence, final netlist to synthesis and RTL | proved | pass: 4,292 registers and 24 outputs equal to the synthesized netlist, 4,389 registers and 24 outputs equal to the RTL | pass F15: equiv, rtl | a69926b |
| clock-domain crossings | every crossing listed and structured | pass, all 14 items, the output FIFO's clear request and drained acknowledge among the synchronizers | pass F15: crossings | a69926b |
| standard cells | about 31,000 | 27,228 at 16 CORDIC iterations (25,811 logic cells at sign-off); 31,003 before the pair sum chain, which no longer lets ABC buffer one net into all five pairs (`runs/pair_sum_chain.rst`) | pass F15: size | a69926b |
| utilization of the free core area | 52% | 52.39% at the scan stage (51.96% at freeze; the changes after it add the rest; 52.47% before the mends) | `make check-utilization` in pass F15 | a69926b |
| outline | fixed | core 1,051.68 x 2,551.50 um (partition 1,071.84 x 2,574.18 um, 2,759,109 um2), chip die 2,310 x 3,465 um (8,004,150 um2) | floorplan of the release run | 8949a61 |
| global route of the core | no overflow | no overflowed edge on the first route (pass F13: 31; pass F11: 1) | pass F14 (`runs/core_fourteenth_pass.rst`): global route stage, reused by pass F15 | 7def3d6 |
| detailed route of the core | no marker | no router marker after 12 passes and the diode rounds (pass F14), none after the ECO; sign-off routing passes | pass F15: routing | a69926b |
| antennas of the core | none | 3 nets after the detailed route's diode rounds (pass F14), 0 after the ECO's diode rounds and gate sizing; sign-off: 0 | pass F15: antenna | a69926b |
| DRC and LVS of the core | clean | both clean | pass F15: drc, lvs | a69926b |
| setup, slow corner | met | -0.910 ns at sign-off in func and bist (CORDIC stage 7, `g_cordic[6]` `y_out[21]` to `g_cordic[7]` `x_out[21]`; 51 endpoints, -14.64 ns in all), -1.287 ns in the flow's own timing; the best figure, listed after five attempts (pass F12, before the output FIFO mends: -1.248 ns; pass F14: -1.503 ns) | pass F15: slack | a69926b |
| hold, every corner | met | met in every mode and corner at sign-off, worst +0.046 ns (func, bist and shift, fast); recovery and removal met | pass F15: slack | a69926b |
| link port registers' spread | 0.5 ns | 0.381 ns at the slow corner, 0.252 ns at typical (`u_link_rx.capture_data[2]`); every clocks item passes, clock pin slew 99 ps at typical (150 allowed) at the late-clocked registers | pass F15: clocks | a69926b |
| slew and capacitance | within the limits | no pin over a limit (closest: `u_cm_mem` `A_DOUT[16]` 63.96 fF of 64) | pass F15: electrical | a69926b |
| SRAM clock lead | 0.6 to 1.0 ns | all 12 inside at the slow corner, 0.643 to 0.944 ns | `make check-clock-tree` in pass F15 | a69926b |
| decap | 4% in every 100 um window | every one of 641 windows, the lowest 4.82% | `make check-decap-spares` in pass F15 | a69926b |
| spare groups | 2% of cell area, every cell within 150 um | 2.58% of the cell area on the final database (2.12% without ties), every cell within 150 um (farthest 116.6 um) | `make check-decap-spares` in pass F15 | a69926b |
| power of the core | from the workload | 65.41 mW, of it 37.11 mW in the clock tree | pass F15: power (`runs/signoff.csv`) | a69926b |
| IR drop | 1.0% in the core, 0.6% at the chip | core 0.279% (3.34 mV), fed where the chip's TopMetal2 straps cross its TopMetal1; chip VDD 0.199% (2.39 mV), VSS 0.230% (2.75 mV), at 89.34 mW with the core's 65.41 mW | pass F15: ir at both levels | a69926b |
| memory BIST on the final netlist | all 12 SRAMs pass | all 12 pass, and each injected miscompare is reported | `make bist-netlist` in pass F15 | a69926b |
| scan shift through every chain | every chain exact | every chain shifts its own length on the final netlist | `make scan-sim` in pass F15 | a69926b |
| no unknown control output after reset | none | none on the RTL and none on the chip's netlist around the core's final netlist (17,410 link, 20,458 core and 1,741 ring samples each) | `make reset-x` and `make reset-x-netlist` in pass F15 | a69926b |
| flat timing, every mode and corner | met | setup -1.287 ns inside the core (func and bist, slow), the core's own miss on the flow's extraction (pass F14: -1.813 ns; pass F12: -1.527 ns); hold met in every mode and corner; the output bus +0.763 ns in setup at the slow corner | `make flat-timing` in pass F15 | a69926b |
| sign-off of `fireworm_core` | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass (every function, logic and crossing check, routing, DRC, LVS, antenna, electrical, hold, clocks, power, IR drop among them); slack open on setup | pass F15 (`signoff run --record`) | a69926b |
| sign-off of `fireworm_chip` | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass (setup +0.662 ns and hold +0.144 ns, electrical, routing, antenna, grid, DRC and LVS with the core black-boxed on its passing run, power 89.34 mW, IR drop, equivalence, crossings, bench, gatesim, coverage, mutants among them); open: levels on the core, and the two 'tool:' rows (clocks, constrained) | pass F15 (`signoff run --record`, after the core's run) | a69926b |

The CI script (`.ci/run` on a clean clone with an empty HOME) passed, 15 checks of 15, at b890f72 (the release commit), at e6d43f2, at 3d99e0e (pass F12's commit), at 9f71010, at 3911242 (the mended RTL with its tests and the testbench's dropped-frame rule), at 4752dee (the last change to the RTL) at 3a0643a (the seeded placement of pass F14) and at dd4a155 (pass F15's figures, in 20.5 minutes), on this machine. `make handoff` wrote all 19 views of both levels and their manifest from the release run's databases (8949a61; the manifest is copied to `runs/release_manifest.txt`). `signoff run --release` at each level, on the same layouts, ends as `doc/release.rst` quotes.

## What is closed and what is open

Closed: the specification, interface description, integration notes and
design review (`doc/`), the reference model (`model/`), the RTL (`rtl/`,
frozen, with seven changes after freeze, each named in the specification
with its report line or failing test), the top-level testbench (`tb/`) with coverage and
mutants in CI, proofs of the survivors and of the copy hold in CI, the
constraints of every mode at both levels, the core flow from synthesis to
GDS and abstract views (`flow/`, `Makefile`), the chip flow to a sealed,
filled GDS (`flow/chip/`, `mk/chip.mk`), the hand-off views and their
manifest (`make handoff`), the project's own checks (reset, latency, scan
shift, BIST on the netlist, decap and spares, utilization, SRAM clock
lead, flat timing), `make signoff`, which rebuilds and signs off both
levels, and release 1.0 (`doc/release.rst`).

Open, each with its row in `signoff/pending` (figures from pass F15):
- Setup of the core at the slow corner: -0.910 ns at sign-off in CORDIC
  stage 7 (51 endpoints; the flow's own timing reads -1.287 ns). It is the
  best figure so far, and the target is listed with it after five
  attempts. The remaining paths are CORDIC and multiply adders whose XOR
  and XNOR gates the kit makes in one drive strength only, and their
  registers' hold limits how much later they can be clocked.
- Flat timing (own check): the core's setup alone; hold is met across the
  hierarchy.
- At the chip level: the levels row, since the core is not signed off, and
  the two tool rows (clocks, constrained), retried in each run.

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
| `make eco` | the ECO stage on the routed core, on sign-off's own parasitics: drivers of pins over a limit and weak gates on failing setup paths sized up, registers that still miss setup clocked later where their outgoing paths have room, hold repair, legalization among the routed cells, a route of the touched nets, diode rounds and then larger gates for antennas. It keeps its layout where no figure is worse than the detailed route's, allowing setup up to 10 ps worse where another figure is mended; the final views are built from its result |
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
