# Fireworm-DPP

Fireworm-DPP is the depth pixel processor of an indirect time-of-flight
safety scanner. It sits beside an 80 x 64 SPAD array, receives four tap
counts per pixel over a source-synchronous link, accumulates them over the
subframes of a frame under a pseudo-noise phase code, removes ambient and
foreign-sensor light region by region, and sends a 12-bit depth and an 8-bit
log amplitude for every pixel. It is built in IHP SG13G2 at a core clock of
117.5 MHz, with about 31,000 standard cells and 12 SRAM macros, as a
hardened core (`fireworm_core`) inside a ring of 67 pads (`fireworm_chip`).

| `fireworm_core`, pass F16 (63e859d) | `fireworm_chip` around it (63e859d) |
|---|---|
| ![Routed fireworm_core](runs/fireworm_core_layout.png) | ![fireworm_chip](runs/fireworm_chip_layout.png) |

**Neither level is signed off.** The latest layout is pass F16
(`runs/core_sixteenth_pass.rst`): a clean build of 63e859d, every stage
from synthesis in a clone with `build/` empty, then the steps of `make
signoff SIGNOFF_FLAGS=--record`. `fireworm_core` misses two items, each on
its row in `signoff/pending`: setup at the slow corner, -0.761 ns in `func`
and `bist` (CORDIC stage 7, `y_out[21]` to `x_out[21]`, 50 endpoints), and
one SRAM output pin, `u_cm_mem` `A_DOUT[17]`, at 64.55 fF against its
64 fF limit. Every other check of the core passes, routing, DRC, LVS,
antenna and hold among them. `fireworm_chip` ends SIGNOFF OPEN with 26 checks passing, its own setup (+0.675 ns) and hold (+0.120 ns), DRC and LVS with the core black-boxed on its run, power (89.32 mW) and IR drop among them; it stays open on the core (levels) and on the two 'tool:' rows (clocks, constrained), where the sign-off command reads one timing view of the core for every mode. Every miss stands in
`signoff/pending` with its figure, and the table below gives each target
with its measured result.

The commits after 46c4f1e change the flow, and their layout, pass F17
(`runs/core_seventeenth_pass.rst`), is a trial, not a record. It runs
pass F16's detailed route through the new ECO, views and chip. The figures
below therefore stay pass F16's. In that trial:

- the core's capacitance pins all pass;
- the setup figure is unchanged (-0.761 ns at sign-off);
- the flat timing meets hold in every mode and corner (worst +0.220 ns,
  through `ring_din`);
- one clock pin, of a register that the ECO clocks late, reads 159.43 ps
  of slew at the typical corner, against 150 ps, which fails the core's
  clocks check.

The ECO stage works on sign-off's own parasitics of the detailed route. It
sizes up the drivers of pins over a slew or capacitance limit or within 2%
of it, and the weak gates on failing setup paths. It buffers an SRAM output
over or near its limit at the pin. Its listing of those pins reads
OpenSTA's report without the violator filter, which leaves out a pin less
than about 1 fF over (`flow/scripts/limits.tcl`, `make limits-check`).
It clocks the
registers that still miss setup later where their own outgoing paths have
time to spare (a delay cell between the leaf net and the clock pin, and
the same cell on the scan input), repairs hold, routes the touched nets
and the nets on the detailed route's markers anew, and repairs antennas by
diodes and then by larger gates. On pass F16 it took setup in the flow's
timing from -1.723 to -1.120 ns, removed the detailed route's one Metal5
short and its four nets over the antenna ratio, and met hold in every mode
and corner.

Release 1.0 (8949a61, `doc/release.rst`) is the last release, built and
judged by one `make signoff SIGNOFF_FLAGS=--record` on a clean clone with
`build/` empty (pass F9). The RTL has changed since: the output FIFO's
resets and the BIST status were mended (0ad45fc to 1e77e7c), with their tests. Every
layout pass has its run record in `runs/`, and `runs/table.rst` lists them
with their figures. The final figures page (`doc/final_figures.rst`) is
the release run's.

## Targets and results

Figures come from the run and commit named in each row. Pass F16 means
one clean build of 63e859d (`runs/core_sixteenth_pass.rst`): every stage
from synthesis in a clone with `build/` empty, at the pinned thread counts,
then `make core-sources`, the core's sign-off (`--record`), `make
chip-gds`, the chip's sign-off (`--record`) after the core's run had
written its report, and the own checks. Timing before routing uses the
global route's estimate, as each row says.

| Target | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| depth beats per link cycle | at least 1.0 | 1.0 | pass F16: core sign-off, bench `test=workload` | 63e859d |
| pad-to-pad latency | at most 32 link cycles | 30 | same; `make latency` in the same clone measures 30 for all 5,120 beats from a pin trace | 63e859d |
| latency spread | 0 | 0 | same | 63e859d |
| testbench runs | all pass | every run on the RTL (12 runs holding 16 tests), the synthesized and the final netlist (bench 17 of 17, gatesim 24 of 24) at both levels | pass F16: core and chip sign-off | 63e859d |
| coverage | 90% of lines and branches | lines 99.75%, branches 99.66% | pass F16: coverage (`runs/coverage.rst`) | 63e859d |
| mutants | 85% of 30, 70% of 20 in control | core draw 86.7% of 30 and 100% of 20 in control; chip draw 86.7% of 30 and 85% of 20 in control; every survivor but the core draw's three BIST mutants answered in `runs/mutants.rst` | pass F16: mutants | 63e859d |
| equivalence, final netlist to synthesis and RTL | proved | pass: 4,292 registers and 24 outputs equal to the synthesized netlist, and equal to the RTL | pass F16: equiv, rtl | 63e859d |
| clock-domain crossings | every crossing listed and structured | pass, all 14 items, the output FIFO's clear request and drained acknowledge among the synchronizers | pass F16: crossings | 63e859d |
| standard cells | about 31,000 | 27,228 at 16 CORDIC iterations (25,811 logic cells at sign-off); 31,003 before the pair sum chain, which no longer lets ABC buffer one net into all five pairs (`runs/pair_sum_chain.rst`) | pass F16: size | 63e859d |
| utilization of the free core area | 52% | 52.39% at the scan stage (51.96% at freeze; the changes after it add the rest) | `make check-utilization` in pass F16 | 63e859d |
| outline | fixed | core 1,051.68 x 2,551.50 um (partition 1,071.84 x 2,574.18 um, 2,759,109 um2), chip die 2,310 x 3,465 um (8,004,150 um2) | floorplan of the release run | 8949a61 |
| global route of the core | no overflow | no overflowed edge on the first route | pass F16: global route stage | 63e859d |
| detailed route of the core | no marker | one Metal5 short after the route and the diode rounds, which the ECO's route of its two nets removes; sign-off routing passes | pass F16: routing | 63e859d |
| antennas of the core | none | 184 nets after the route, 4 after the detailed route's diode rounds, 0 after the ECO's diode rounds and gate sizing; sign-off: 0 | pass F16: antenna | 63e859d |
| DRC and LVS of the core | clean | both clean | pass F16: drc, lvs | 63e859d |
| setup, slow corner | met | **missed**: -0.761 ns at sign-off in func and bist (CORDIC stage 7, `g_cordic[6]` `y_out[21]` to `g_cordic[7]` `x_out[21]`; 50 endpoints, -12.39 ns in all), -1.120 ns in the flow's own timing; listed after five attempts | pass F16: slack | 63e859d |
| hold, every corner | met | met in every mode and corner at sign-off, worst +0.049 ns (fast); recovery and removal met | pass F16: slack | 63e859d |
| link port registers' spread | 0.5 ns | 0.361 ns at the slow corner, 0.238 ns at typical (`u_link_rx.capture_data[2]`); every clocks item passes, clock pin slew 99.5 ps (150 allowed) | pass F16: clocks | 63e859d |
| slew and capacitance | within the limits | **missed** on one pin: `u_cm_mem` `A_DOUT[17]` 64.55 fF of 64 at the slow corner (58.1 fF at typical); every other pin within its limit | pass F16: electrical | 63e859d |
| SRAM clock lead | 0.6 to 1.0 ns | all 12 inside at the slow corner, 0.660 to 0.944 ns | `make check-clock-tree` in pass F16 | 63e859d |
| decap | 4% in every 100 um window | every one of 641 windows, the lowest 4.82% | `make check-decap-spares` in pass F16 | 63e859d |
| spare groups | 2% of cell area, every cell within 150 um | 2.58% of the cell area on the final database (2.13% without ties), every cell within 150 um (farthest 116.6 um) | `make check-decap-spares` in pass F16 | 63e859d |
| power of the core | from the workload | 65.39 mW, of it 37.09 mW in the clock tree | pass F16: power (`runs/signoff.csv`) | 63e859d |
| IR drop | 1.0% in the core, 0.6% at the chip | core 0.278% (3.34 mV), fed where the chip's TopMetal2 straps cross its TopMetal1; chip 0.229% (2.75 mV) on the worse rail, at 89.32 mW with the core's 65.39 mW | pass F16: ir at both levels | 63e859d |
| memory BIST on the final netlist | all 12 SRAMs pass | all 12 pass, and each injected miscompare is reported | `make bist-netlist` in pass F16 | 63e859d |
| scan shift through every chain | every chain exact | every chain shifts its own length on the final netlist | `make scan-sim` in pass F16 | 63e859d |
| no unknown control output after reset | none | none on the RTL and none on the chip's netlist around the core's final netlist (17,410 link, 20,458 core and 1,741 ring samples each) | `make reset-x` and `make reset-x-netlist` in pass F16 | 63e859d |
| flat timing, every mode and corner | met | **missed**: setup -1.120 ns inside the core (func and bist, slow), the core's own miss on the flow's extraction; hold -0.018 ns at the fast corner in func and bist from the `ring_din` pad to `u_cfg_ring.shift[0]`; hold met in shift; the output bus +0.776 ns in setup at the slow corner | `make flat-timing` in pass F16 | 63e859d |
| sign-off of `fireworm_core` | SIGNOFF PASS | SIGNOFF FAIL as recorded, 26 checks pass (every function, logic and crossing check, routing, DRC, LVS, antenna, hold, clocks, power, IR drop among them); failed: electrical (one SRAM output pin); open: slack. With the pin's row now in `signoff/pending`, the same layout ends SIGNOFF OPEN (27 passed; open: slack, electrical) | pass F16 (`signoff run --record`, then a run into a folder of its own) | 63e859d |
| sign-off of `fireworm_chip` | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass (setup +0.675 ns and hold +0.120 ns, electrical, routing, antenna, grid, DRC and LVS with the core black-boxed on its run, power 89.32 mW, IR drop, equivalence, crossings, bench, gatesim, coverage, mutants among them); open: levels on the core, and the two 'tool:' rows (clocks, constrained) | pass F16 (`signoff run --record`, after the core's run) | 63e859d |

The CI script (`.ci/run` on a clean clone with an empty HOME) passed, 15 checks of 15, at b890f72 (the release commit), at e6d43f2, at 3d99e0e (pass F12's commit), at 9f71010, at 3911242 (the mended RTL with its tests and the testbench's dropped-frame rule), at 4752dee (the last change to the RTL) at 3a0643a (the seeded placement of pass F14) at dd4a155 (in 20.5 minutes) and at 9f25709 (in 21 minutes), on this machine. CI now holds 17 checks: the limit listing (`make limits-check`) and the timing view's derate rewrite (`make view-derates-bad`) were added at e38d960 and 754c00a; on a clean clone of 6766b16 all 17 passed, in about 14 minutes. The commits after it change only the documents. `make handoff` wrote all 19 views of both levels and their manifest from the release run's databases (8949a61; the manifest is copied to `runs/release_manifest.txt`). `signoff run --release` at each level, on the same layouts, ends as `doc/release.rst` quotes.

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

Open, each with its row in `signoff/pending` (figures from pass F16):
- Setup of the core at the slow corner: -0.761 ns at sign-off in CORDIC
  stage 7 (50 endpoints; the flow's own timing reads -1.120 ns). The
  target is listed with it after five attempts. The remaining paths are
  CORDIC and multiply adders whose XOR and XNOR gates the kit makes in one
  drive strength only, and their registers' hold limits how much later
  they can be clocked.
- One SRAM output of the core, `u_cm_mem` `A_DOUT[17]`, at 64.55 fF
  against 64 fF at the slow corner. The ECO missed it because OpenSTA's
  violator filter left it out. The ECO of e38d960 buffers it (pass F17),
  but that layout is not recorded: it fails the clocks check at one late
  clocked register (159.43 ps of clock pin slew at the typical corner).
- Flat timing (own check): the core's setup, and a hold miss of 18 ps at
  the fast corner from the chip's `ring_din` pad into the core's
  configuration ring. The chip's sign-off did not see that miss, because
  the core's timing views carried no derates in their check arcs (mended
  at 754c00a). With the chip's delay cell on `ring_din` (6766b16), the
  flat timing of pass F17 meets hold in every mode and corner, worst
  +0.220 ns through `ring_din`. Pass F17 is not recorded.
- The budgets of `ring_din` and `ring_cs_n` count from the mean `ring_clk`
  arrival at the core's registers, and this chip does not keep them. At
  the fast corner the data reaches the core's pin 1.28 ns before
  `ring_clk` reaches the reference register, where 0.11 ns is allowed.
  Hold rests on delay cells inside the core and the chip. The budgets'
  pad delays are the slow corner's, and at the fast corner the more heavily
  loaded `ring_clk` pad is 0.034 ns slower than the data pads. Counting
  these inputs from the core's pin, as `rst_n` and the link bus are,
  changes every stage from synthesis on and waits for a full build
  (`runs/core_seventeenth_pass.rst`).
- The scan stage gave three different databases from one floorplan
  database in six runs, so a clean build can give a layout other than the
  recorded one. The cause is not found (`runs/core_seventeenth_pass.rst`).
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
| `make core` | global and detailed routing, the final database, netlist and parasitics, GDS, abstract views (LEF and a Liberty file for each corner, its inputs' setup and hold arcs derated) and timing of every mode and corner |
| `make eco` | the ECO stage on the routed core, on sign-off's own parasitics: drivers of pins over a limit or within 2% of it and weak gates on failing setup paths sized up, an SRAM output over or near its limit buffered at the pin, registers that still miss setup clocked later where their outgoing paths have room, hold repair, legalization among the routed cells, a route of the touched nets and of the nets on the detailed route's markers (those on markers it leaves are routed anew, up to two times), diode rounds and then larger gates for antennas. It keeps its layout where no figure is worse than the detailed route's, allowing setup up to 10 ps worse where another figure is mended, and where its layout alone has no open net, marker, antenna, limit pin or hold miss; the final views are built from its result |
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
| `make limits-check`, `view-derates-bad` | the ECO's listing of pins over or near a slew or capacitance limit on a small case, and the timing views' derate rewrite on faulty tables; both in CI |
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
