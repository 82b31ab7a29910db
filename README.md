# Fireworm-DPP

Fireworm-DPP is the depth pixel processor of an indirect time-of-flight
safety scanner. It sits beside an 80 x 64 SPAD array, receives four tap
counts per pixel over a source-synchronous link, accumulates them over the
subframes of a frame under a pseudo-noise phase code, removes ambient and
foreign-sensor light region by region, and sends a 12-bit depth and an 8-bit
log amplitude for every pixel. It is built in IHP SG13G2 at a core clock of
117.5 MHz, with about 31,000 standard cells and 12 SRAM macros, as a
hardened core (`fireworm_core`) inside a ring of 67 pads (`fireworm_chip`).

| `fireworm_core`, pass F14 with the ECO of 3a6ee21 | `fireworm_chip` around it (3a6ee21) |
|---|---|
| ![Routed fireworm_core](runs/fireworm_core_layout.png) | ![fireworm_chip](runs/fireworm_chip_layout.png) |

**Release 1.0 is not signed off at either level.** It is the design and
flow of 8949a61, built and judged by one `make signoff SIGNOFF_FLAGS=--record`
on a clean clone with `build/` empty (the release run, pass F9;
`runs/core_tenth_pass.rst`, release notes in `doc/release.rst`).
`fireworm_core` ends SIGNOFF OPEN with 25 checks passing, among them
routing (no marker), antenna, DRC, LVS, parasitics, the RTL check,
equivalence, crossings, the bench on the RTL and the final netlist,
coverage, mutants, power (74.74 mW) and IR drop. Three stay open, each on
its row in `signoff/pending`: setup at the slow corner (-1.155 ns, weight
lane 0's product, 83 endpoints; and a hold miss of 0.4 ps in shift at the
link capture registers' clock gate), the link port registers' spread
(0.878 ns, 0.5 allowed) and 6 slew and capacitance pins. `fireworm_chip`
ends SIGNOFF OPEN with 26 checks passing, its own setup (+0.112 ns), hold
(+0.090 ns), electrical, routing, antenna, DRC, LVS, power (98.64 mW) and
IR drop among them; it stays open on the core (levels) and on the two
rows where the sign-off command reads one timing view of the core for
every mode (clocks, constrained, each a 'tool:' row). Of the project's own
checks on the release layout, scan shift, memory BIST on the final
netlist, the four-state reset check, latency, decap and spares and
utilization pass; the SRAM clock-lead check fails on one region memory
(1.011 ns, 1.0 allowed) and flat timing fails on the core's setup and on
hold misses of up to 35 ps; the clock-lead check passes from pass F11 on.

Two flow changes went into the release run, each from a cause read in
pass F8's reports. The global route's estimate now times the wires with
layer values fitted to sign-off's own extraction (the platform's values
had read nets above 50 fF 1.29 times too light), and drivers of SRAM
inputs are strengthened there: the detailed route's electrical misses
fell from 102 pins on pass F8 to 6. The decap grid is denser in the
channel rows beside the banks: no 100-um window is under 4% (11 were on
pass F8). The ECO stage's layout was rejected again (51 router markers in
pair 2's pin bands, where its resized drivers rerouted weight lane 0's
long D nets), so the final views come from the detailed route. Synthesis
cannot speed weight lane 0 and the CORDIC stages within the 52% rule
(`runs/core_ninth_pass.rst`); the setup miss needs placement or RTL work.

After release 1.0 the trees hang the port registers' clock gates by trial
(1cc8352), the global route repairs hold once more after its last
electrical rounds (42d02e3), and the detailed route stage routes again the
nets that sign-off's extraction reads open (e6d43f2). Passes F10 and F11
(`runs/core_eleventh_pass.rst`) closed the link port registers' spread and
the open tie net, and left setup, hold, recovery and one capacitance pin,
because the ECO stage's layout was rejected for router markers in a bank's
pin band on every pass since E5.

Pass F12 (`runs/core_twelfth_pass.rst`) is `make signoff
SIGNOFF_FLAGS=--record` of 3d99e0e in pass F11's clone, whose stages up to
the detailed route it reuses (the record says how each was checked). Its ECO
stage routes the changed nets without the layer adjustments, sizes up the
driver of each pin over a limit instead of running `repair_design`, and is
kept, the first time since pass E5: 82 changed nets, no router marker and
no net over the antenna ratio.
`fireworm_core` ends SIGNOFF OPEN with 26 checks passing. Hold (+0.048 ns)
and recovery are met in every mode and corner. Two rows stay open. Setup
misses by 1.248 ns at the slow corner (84 endpoints, weight lane 0's
multiply), a target that four well-founded attempts have missed (the
speed mappings and a retiming of the RTL break the 52% rule, and useful
skew made the worst paths later). One SRAM output (`u_res_mem` `A_DOUT[7]`)
reads 64.3 fF against 64. The chip around it ends SIGNOFF OPEN with 26
checks passing (setup +0.121 ns, hold +0.242 ns). Of the project's own
checks every one passes but flat timing, which now misses only the core's
setup: hold is met across the hierarchy in every mode and corner, with a
second delay cell on `ring_cs_n` at the chip level.

Pass F13 (`runs/core_thirteenth_pass.rst`) lays out the RTL of 1e77e7c, in
which four faults of the output FIFO's resets and of the BIST status are
mended (design review R19 to R22, each with a testbench run that failed
before its mend). The output FIFO takes no reset but `rst_n` and is emptied
by a clear request that reaches the link side through a synchronizer, so
the output registers change only at `link_clk` edges and a frame that
starts on the first edge after a stopped link is kept. A link stop flushes
the pipeline for one cycle, and the BIST fail bits are kept until the ring
sees `bist_done` fall. The interface description states the link edges
that a dropped frame's last beats can still take. Every stage ran again
from synthesis on a clean clone, and the steps of `make signoff
SIGNOFF_FLAGS=--record` ran on its layout. The mended netlist fills 52.39%
of the rows, and every function, logic and crossing check of the core's
sign-off passes on it (bench, gatesim, coverage, mutants, equivalence, the
RTL check, crossings), as do hold, clocks, power, IR drop, antenna and DRC.
Its placement, though, routes much worse than pass F11's: the first global
route overflows 31 edges at pairs 2 and 3, the router leaves 190 markers,
and `fireworm_core` ends SIGNOFF FAIL with 24 checks passing, on routing
and LVS (the router's shorts), with setup at -5.173 ns (weight lane 2) and
two SRAM outputs over the capacitance limit open. Pass F11's netlist,
rebuilt on this machine, gives pass F11's figures to the last digit, so the
placement of the new netlist, not the flow or the machine, moved.
The chip's sign-off of the same run found the output bus's `out_frame`
0.287 ns late at the slow corner against the chip's budget, and its gate
simulation from all ones stopped on an assertion of the output FIFO that
fired at 1 ns, before the bench first asserts `rst_n`; that check now runs
in the RTL probe instead (4752dee), with a synthesized netlist byte for byte
pass F13's, and `signoff run --only gatesim` of 4752dee on the same chip
passes 24 of 24.
The chip's DRC, LVS and level checks of pass F13 never finished. That
chip was also built from stand-in views of the core (an abstract, netlist
and timing model written from the core's final database), because its
build started before the core's own views were all written; the chip's
sign-off read the core's own timing views all the same.

Pass F14 (`runs/core_fourteenth_pass.rst`) lays out the same netlist with a
new global placement (7def3d6). Each weight lane's registers and gates are
seeded in a box of their own beside the sums strip, at the heights where
pass F11's placement set them, and the boxes are then opened and the whole
east logic placed once more from the seed, routability-driven. Holding the
lanes in their boxes to the end shut the rest of the east logic out of the
strip beside them, and the first global route overflowed 4,590 to 13,993
edges in three trials. From the seed, the first global route has no
overflowed edge (pass F13: 31, pass F11: 1), the routes' demand is 11% under
pass F11's, and the timing repair there ends at -1.812 ns (the CORDIC's
seventh stage and weight lane 0's multiply; pass F11 on this machine:
-1.291 ns). The detailed route ends with no router marker after 12
passes (pass F13: 215), with 184 nets over the antenna ratio, and the
three diode rounds end with no router marker, 3 nets over the ratio and no
open net on sign-off's extraction. The ECO stage now keeps a layout whose setup reads at most 10 ps worse
where it mends another figure (5b79b58), and sizes up a gate that stays
over the antenna ratio after its diode rounds (3a6ee21). On pass F14 it
sized up every pin over a limit, met hold in shift with two delay cells,
took the two mouth buffers left over the ratio to larger inputs, and ended
with no router marker, no net over the ratio and setup at -1.813 ns
against -1.807 ns, so its layout was kept. The chip now drives each of the
22 output bus pads from a buffer at the core's pin (5b79b58): in pass F13's
chip the core's last delay cell drove 174 fF to the `out_frame` pad, whose
slow input made the bus 0.287 ns late.

The core's sign-off of that layout (`signoff run --record` in the pass's
clone, with the chip's grid as the supply points) passes every check but
slack, which stays open on setup alone: -1.503 ns at the slow corner in
func and bist (weight lane 0's multiply, 52 endpoints; pass F12: -1.248
ns). Routing (no marker), DRC, LVS, antenna, electrical, hold (worst
+0.055 ns) and clocks all pass. The recorded run read SIGNOFF FAIL only on
the two pending rows (antenna, electrical) that no longer failed; with
them removed, a second run of the same layout ends SIGNOFF OPEN, 28 checks
passing and slack open. The chip around it (`make chip-gds`, then `signoff run --record`)
passes its own setup (+0.661 ns) and hold (+0.141 ns), with the output
bus now inside its budget, and every check that had ended when this was written but the two
'tool:' rows (clocks, constrained); its DRC was still running. LVS passes
and levels stays open on the core, in a run of those two alone
(`signoff run --only lvs,levels` with a folder of its own). The chip's DRC passes with the core black-boxed on its own run (`signoff
run --only drc,lvs,levels`, a folder of its own); the recorded run had
checked inside the core and failed only on the 11,264 off-grid Metal1 pins
of the kit's SRAM layouts, as on earlier builds. The chip's run
started while the core's own run was still going, so it found no report
of the core: it checked the core's inside in DRC, counted the core's power
as 0 (the recorded 23.93 mW in `runs/signoff.csv` is the pads' alone) and
could not black-box the core in LVS. Power and IR drop, run again alone
once the core's report was written, read 89.24 mW with the core's
65.31 mW, and a drop of 0.229%. The project's own checks on the same layout all
pass but flat timing, which misses only the core's setup (-1.813 ns on the
flow's extraction); hold is met across the hierarchy in every mode and
corner, the output bus has 0.763 ns of setup margin at the slow corner, and
all 12 SRAM clocks lead inside 0.6 to 1.0 ns.

The layout of pass F14 was built in a clone of 6ebc0d3 with the flow
scripts of 3a6ee21 copied in; its two placement scripts differ from
3a6ee21's in comments only, and a clean clone of 7def3d6 gives the same
placement. The table below gives pass F14's figures where the row names
it; the other rows stay with the run they name.

The final figures of both levels are on one page (`doc/final_figures.rst`,
from the release run). Every miss stands in `signoff/pending` with its
figure.

## Targets and results

Figures come from the run and commit named in each row: the release run
of 8949a61 on a clean clone with `build/` empty, unless a row says
otherwise. Timing before routing uses the global route's estimate, as each
row says.

| Target | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| depth beats per link cycle | at least 1.0 | 1.0 | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): core sign-off, bench `test=workload` | 3a6ee21 |
| pad-to-pad latency | at most 32 link cycles | 30 | same; `make latency` in the same run measures 30 for all 5,120 beats from a pin trace | 3a6ee21 |
| latency spread | 0 | 0 | same | 3a6ee21 |
| testbench runs | all pass | every run on the RTL (12 runs holding 16 tests), the synthesized and the final netlist (bench 17 of 17, gatesim 24 of 24) at both levels | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): core and chip sign-off; CI on a clean clone of 3911242 | 3a6ee21 |
| coverage | 90% of lines and branches | lines 99.75%, branches 99.66% | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): coverage; also in CI on 3911242 (`runs/coverage.rst`) | 3a6ee21 |
| mutants | 85% of 30, 70% of 20 in control | core draw 86.7% of 30 and 100% of 20 in control; chip draw passes (its figures in the chip's record); every survivor but the core draw's three BIST mutants answered in `runs/mutants.rst` | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): mutants; CI on 3911242 | 3a6ee21 |
| equivalence, final netlist to synthesis and RTL | proved | pass: 4,292 registers and 24 outputs equal to the synthesized netlist, 4,389 registers and 24 outputs equal to the RTL | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): equiv, rtl | 3a6ee21 |
| clock-domain crossings | every crossing listed and structured | pass, all 14 items, the output FIFO's clear request and drained acknowledge among the synchronizers | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): crossings | 3a6ee21 |
| standard cells | about 31,000 | 27,228 at 16 CORDIC iterations (25,811 logic cells at sign-off); 31,003 before the pair sum chain, which no longer lets ABC buffer one net into all five pairs (`runs/pair_sum_chain.rst`) | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): size | 3a6ee21 |
| utilization of the free core area | 52% | 52.39% at the scan stage (51.96% at freeze; the changes after it add the rest; 52.47% before the mends) | `make check-utilization` in pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |
| outline | fixed | core 1,051.68 x 2,551.50 um (partition 1,071.84 x 2,574.18 um, 2,759,109 um2), chip die 2,310 x 3,465 um (8,004,150 um2) | floorplan of the release run | 8949a61 |
| global route of the core | no overflow | no overflowed edge on the first route (pass F13: 31; pass F11: 1) | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): global route stage | 3a6ee21 |
| detailed route of the core | no marker | no router marker after 12 passes, none after the diode rounds and the ECO; sign-off routing passes | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): routing | 3a6ee21 |
| antennas of the core | none | 184 nets after the route, 3 after three diode rounds, 0 after the ECO's diode rounds and gate sizing; sign-off: 0 | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): antenna | 3a6ee21 |
| DRC and LVS of the core | clean | both clean | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): drc, lvs | 3a6ee21 |
| setup, slow corner | met | -1.503 ns at sign-off (weight lane 0, `excess_q[10]` to `scaled_q[15]`; 52 endpoints, -28.55 ns in all), -1.813 ns in the flow's own timing; best figure -1.248 ns on pass F12 (3d99e0e, the RTL before the mends); listed with its best figure after four attempts | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): slack | 3a6ee21 |
| hold, every corner | met | met in every mode and corner at sign-off, worst +0.055 ns (func and shift, fast); recovery and removal met | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): slack | 3a6ee21 |
| link port registers' spread | 0.5 ns | 0.382 ns at the slow corner, 0.253 ns at typical (`u_link_rx.capture_data[2]`); every clocks item passes | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): clocks | 3a6ee21 |
| slew and capacitance | within the limits | no pin over a limit | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): electrical | 3a6ee21 |
| SRAM clock lead | 0.6 to 1.0 ns | all 12 inside at the slow corner, 0.645 to 0.944 ns (pass F13: four over) | `make check-clock-tree` in pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |
| decap | 4% in every 100 um window | every one of 641 windows, the lowest 4.82% | `make check-decap-spares` in pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |
| spare groups | 2% of cell area, every cell within 150 um | 2.58% of the cell area on the final database (2.13% without ties), every cell within 150 um (farthest 116.6 um) | `make check-decap-spares` in pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |
| power of the core | from the workload | 65.31 mW, of it 37.03 mW in the clock tree (pass F13: 75.00 mW) | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): power (`runs/signoff.csv`) | 3a6ee21 |
| IR drop | 1.0% in the core, 0.6% at the chip | core 0.279% (3.34 mV), fed where the chip's TopMetal2 straps cross its TopMetal1; chip VDD 0.199% (2.38 mV), VSS 0.229% (2.75 mV), at 89.24 mW with the core's 65.31 mW (`signoff run --only power,ir` with a folder of its own, after the core's run) | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`): ir at both levels | 3a6ee21 |
| memory BIST on the final netlist | all 12 SRAMs pass | all 12 pass, and each injected miscompare is reported | `make bist-netlist` in pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |
| scan shift through every chain | every chain exact | every chain shifts its own length on the final netlist | `make scan-sim` in pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |
| no unknown control output after reset | none | none on the RTL and none on the chip's netlist around the core's final netlist (17,410 link, 20,458 core and 1,741 ring samples each) | `make reset-x` and `make reset-x-netlist` in pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |
| flat timing, every mode and corner | met | setup -1.813 ns inside the core (func and bist, slow), the core's own miss; hold met in every mode and corner; the output bus +0.763 ns in setup at the slow corner | `make flat-timing` in pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |
| sign-off of `fireworm_core` | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass (every function, logic and crossing check, routing, DRC, LVS, antenna, electrical, hold, clocks, power, IR drop among them); slack open on setup. The recorded run before it read SIGNOFF FAIL only on two pending rows that no longer failed (antenna, electrical), since removed | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |
| sign-off of `fireworm_chip` | SIGNOFF PASS | SIGNOFF FAIL as recorded, 23 checks pass (setup and hold, electrical, routing, antenna, grid, equivalence, crossings, bench, gatesim, coverage, mutants among them); run before the core's report existed, so DRC checked inside the core (11,264 off-grid pins of the kit's SRAMs), LVS could not black-box it, power counted it as 0 and levels found no core run. Run alone afterwards: DRC and LVS pass with the core black-boxed, power 89.24 mW and IR drop pass, levels open on the core. The two 'tool:' rows stay | pass F14 with the ECO of 3a6ee21 (the steps of `make signoff SIGNOFF_FLAGS=--record` in the pass's clone, `runs/core_fourteenth_pass.rst`) | 3a6ee21 |

The CI script (`.ci/run` on a clean clone with an empty HOME) passed, 15 checks of 15, at b890f72 (the release commit), at e6d43f2, at 3d99e0e (pass F12's commit), at 9f71010, at 3911242 (the mended RTL with its tests and the testbench's dropped-frame rule), at 4752dee (the last change to the RTL) and at 3a0643a (the seeded placement of pass F14), on this machine. `make handoff` wrote all 19 views of both levels and their manifest from the release run's databases (8949a61; the manifest is copied to `runs/release_manifest.txt`). `signoff run --release` at each level, on the same layouts, ends as `doc/release.rst` quotes.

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
levels, and release 1.0 (`doc/release.rst`). Decap now passes in every
window (it was open on pass F8).

Open, each with its row in `signoff/pending` (figures from pass F14 with
the ECO of 3a6ee21):
- Setup of the core at the slow corner: -1.503 ns at sign-off (weight
  lane 0's multiply), 52 endpoints; the flow's own timing also names the
  CORDIC's seventh stage. Pass F12, on the RTL before the mends, reached
  -1.248 ns, the best figure; the target is listed with it after four
  attempts.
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
