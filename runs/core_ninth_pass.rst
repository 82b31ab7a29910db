Ninth routing pass of the core
==============================

This pass takes on what pass F6's sign-off left: the CORDIC stage's
setup, the removal miss at the later reset synchronizers in shift, and
the router markers, shorts and antennas that pass F6's diode rounds left.
It starts from the same synthesized netlist (27,422 cells) and the same
outline. Pass F7 ran the flow of 57338a7 to its detailed route, and pass
F8 the flow of bb3d84e, which puts the pair sum chain's gates in the sums
strip, from synthesis. Every stage ran in OpenROAD 26Q2 at a pinned
thread count: 10 to global route, then 12 (F7) or 14 (F8) for the
detailed route. Timing is at the slow corner
with 5% derates and 255 ps of setup uncertainty, worst of both corners
for hold, except where a figure says "each corner alone".

Synthesis: what the mapper can give the CORDIC stage
----------------------------------------------------

Sign-off put pass F6's worst path in CORDIC stage 7
(``g_cordic[6].y_out[21]`` to ``g_cordic[7].x_out[20]``, -2.096 ns). The
flow's own timing of pass F6's final database (each corner alone, the
slow corner's extraction) shows that the other stages are much closer::

    stage (g_cordic[n] endpoints)   failing endpoints   worst slack
    0                               15                  -0.39 ns
    3                                4                  -0.36 ns
    4                                1                  -0.18 ns
    6                                8                  -0.42 ns
    7                               17                  -1.92 ns

Stage 7's path has 45 cells, nearly all nand2 and nand3 in two carry
chains, and its cells spread over about 70 by 200 um of the west strip
(x = 31 to 104 um, y = 1,345 to 1,546 um), where stage 5's path keeps to
about 70 by 60 um. The same stage synthesized alone (iterations 12 and
13, the flow's Kogge-Stone carry map and ABC area script, no wires) has
40 levels and 5.0 ns from input to register.

Three synthesis settings were tried in build folders of their own
(``make .../1_synth.odb BUILD_DIR=...``):

- ``ABC_CLOCK_PERIOD_IN_PS`` at 6,000 and 5,000: the netlist came out
  identical to the cell (27,422 cells, 2,025,320 um2). The area script
  that ``ABC_AREA = 1`` picks has no delay target in it, so the period
  that yosys hands to ABC does nothing.
- ABC's speed script for the whole design (``ABC_AREA = 0``): 35,069
  cells (7,649 more, 6,412 of them buffers), and the floorplan stops at
  56.37% of the frozen outline's rows, against the 52% rule.
- The speed script for the eight ``cordic_stage`` modules alone, kept as
  hierarchy until ABC has mapped them: 32,950 cells, 57.63% of the rows.
  Alone, stage 6 maps to 19 levels with the speed script against 40 with
  the area script, for 0.6 ns less delay without wires and 40% more area.

Each breaks the utilization that fixed the outline at RTL freeze, so the
synthesis stays as it was. Rewriting the addition with its carry-in as a
23-bit sum (``{x, 1} + {y ^ n, n}``) gave 0.16 ns without wires; it is an
RTL change after freeze and was not made.

Removal at the later reset synchronizers
----------------------------------------

Pass F6's sign-off found removal -0.463 ns in shift (slow corner) from
rst_n to ``u_ring_reset_sync``, where the placement estimate after the
shift hold repair had +0.20 ns. rst_n reaches the synchronizer over two
long nets (345 and 327 fF), and the estimate took them 0.53 ns slower
than sign-off's extraction (``wire20989`` 1.109 ns against 0.739 ns, and
its wire 0.445 ns against 0.171 ns), while the clock reaches the
synchronizer 3.47 ns after the pin through the ring's test mux and tree.

``shift_hold.tcl`` now gives ``u_ring_reset_sync`` and
``u_link_reset_sync`` one ``sg13g2_dlygate4sd3_1`` on their reset pins
when their removal slack in shift is under 0.70 ns. On pass F7 the
estimate read 0.204 and 0.270 ns before, 0.781 and 0.761 ns after. Their
recovery in func and bist is timed against link_clk and ring_clk, with
1.7 ns or more to spare on pass F6.

Global route and the markers in the SRAM pin bands
--------------------------------------------------

Pass F7's first global route overflowed 24 Metal4 edges (18 on pass F6)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal4          276996        102309           36.94%             0 /  1 / 24

After the repairs: setup -1.620 ns (TNS -73.4 ns), hold met, no slew,
capacitance or fanout violation.

The overflowed edges lie where sum chain nets (``sum_bus``) and a clock
net enter a bank's outline on Metal4, at the edge that holds the bank's
pins: pair 2's odd bank (y = 1,166 to 1,181 um), pair 2's even bank
(y = 1,087 to 1,102 um) and pair 3 (y = 1,613 to 1,620 um). The guide of
``sum_bus[115]`` shows why: from pair 3's OR at the east mouth it runs
down the east strip to y = 1,181 um, then on Metal5 400 um west over pair
2's odd bank, down on Metal4 at x = 490 um into the channel and back east
on Metal2 and Metal3 to its sink at x = 887 um, beside the mouth it
started from. Along the edge with its signal pins, each SRAM has its VDD!
and VSS! pins and its Metal4 obstructions side by side across its whole
width, 0.26 um apart, for 38.8 um, so no Metal4 wire fits there.

The detailed route's markers are those edges: on pass F6 all 6 markers
after 17 passes were Metal4 shorts of ``sum_bus[103]`` and
``clkbuf_gate0_2_b_r1_net`` to the bank's power pins at y = 1,176 to
1,179 um, and on pass F7 three of its 6 markers are the same kind
(``sum_bus[115]`` at x = 504 um); the other three are Metal5 shorts
between signal nets. Neither a region adjustment of 1.0 on Metal4 over
the twelve pin bands nor Metal4 routing obstructions there (created before
the router's first call) changed the router's Metal4 resource, so the
router already counts those bands as blocked and routes through them only
as overflow. A route without overflow needs fewer sum chain nets through
the east mouths.

Of the 101 markers that pass F6's three diode rounds left, 18 lie in the
pin bands and 83 at the east mouths of pairs 1 and 2 (x = 897 to 920 um):
shorts among the pairs' ``sum_q`` and ``sum_bus`` nets and the mouth
buffers' nets, which the rounds rerouted. A plain detailed route run
again on that layout read 67 markers after each of its first four passes
and was stopped there: it does not clear them.

Pass F8: the sum chain's gates in the sums strip
------------------------------------------------

The pair's chain gates for a bit (its sum, gated by the pair's select,
ORed into the bus from the pair before) stood in the pair's channel, so
every bus bit entered and left the channel at its east mouth, beside the
pair's 64 sums and the mouth buffers. ``regions.tcl`` now puts them in the
sums strip, the 34 um fence along the banks' east edge that already held
the logic that reads the pairs: 448 gates, 320 of them driving the bus.
The bus then runs from pair to pair outside the channels, and only the
pair's own sums and its select leave each mouth.

With only the chain's bus gates moved, the placer's timing-driven
buffering stopped the process (``[CRITICAL RSZ-2008] buffering pin
u_tap_accum.stage_q[0][200]$_DFF_P_/Q: wire step options empty``) at 8 and
at 10 threads: that register is pair 4's select, whose 64 loads (the
chain's AND gates) had stayed in the channel. With the whole cone up to
the pair's registers moved, placement ran through.

Pass F7 against pass F8, each stage's own report (worst of both corners
for hold)::

    stage                                  F7 setup / TNS          F8 setup / TNS
    detailed placement (estimate)          -0.218 / -0.706 ns      -0.100 / -0.149 ns
    after the tree's repair                -1.116 / -10.559 ns     -0.207 / -1.217 ns
    first global route                     -1.608 / -193.8 ns      -1.396 / -139.4 ns
    overflowed edges, first global route   24 (Metal4)             0
    after the repairs at global route      -1.620 / -73.4 ns       -0.967 / -54.5 ns
    hold, slew, capacitance, fanout        met, none               met, none
    output bus, each corner alone          +0.010 / +0.124 ns      -0.071 / +0.109 ns

Pass F8's worst paths at global route are weight lane 0's product
(``scaled_q[15]``, -0.97 ns), CORDIC stages 3, 0 and 7 (-0.85, -0.82 and
-0.78 ns) and the ambient share's product (-0.65 ns). Pass F7 was stopped
in its first diode round once pass F8 had routed globally without
overflow.

Pass F8's detailed route and diode rounds
-----------------------------------------

``make detail_route`` at 14 threads (flow of bb3d84e), from the global
route without overflow::

    [stage] detailed route done, 0 router markers
    [stage] 205 nets break the antenna rule after the route
    [INFO GRT-0015] Inserted 409 diodes.
    [stage] antenna round 1: 0 router markers, 27 nets break the antenna rule
    [INFO GRT-0015] Inserted 33 diodes.
    [stage] antenna round 2: 0 router markers, 7 nets break the antenna rule
    [INFO GRT-0015] Inserted 15 diodes.
    [stage] antenna round 3: 0 router markers, 0 nets break the antenna rule

The route took 34 minutes (the router itself 28, with CI running beside
it) and the three rounds 14. On pass F6 the same
rounds took the route from 6 markers to 101, 83 of them at the east
mouths that the sum chain then crossed; with the chain in the sums strip
no round left a marker.

The ECO stage on pass F8
------------------------

``make core`` at 14 threads ran the ECO stage on sign-off's extraction of
the detailed route::

    [stage] detailed route, func slow: setup WNS -1.550 ns, TNS -189.598 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] detailed route, func slow: 73 slew, 29 capacitance and 0 fanout violations (142 with the diodes), 0 open nets
    [stage] setup repaired, both corners loaded: slow setup -0.963 ns (TNS -26.248 ns), hold -0.132 ns; ...
    [stage] 555 new and changed cells legalized among 44649 held ones
    [stage] repair: detailed route done, 24 router markers left, 34 nets over the antenna ratio
    [stage] antennas1: detailed route done, 30 router markers left, 3 nets over the antenna ratio
    [stage] antennas2: detailed route done, 36 router markers left, 0 nets over the antenna ratio
    [stage] ECO, func slow: setup WNS -1.046 ns, TNS -70.875 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] ECO, func slow: 6 slew, 5 capacitance and 0 fanout violations (12 with the diodes), 0 open nets
    [stage] the ECO's layout is not kept: router markers 0 to 36

The ECO's global route of the repaired layout overflowed again (63
entries in ``5_3_congestion.rpt``), at pair 2's east mouth (x = 900 to
914 um, y = 1,094 to 1,166 um), where its new buffers joined the mouth
buffers and ``c_depth``; its markers lie in pair 2's pin bands (y = 1,079
to 1,093 and 1,171 to 1,190 um). Two plain detailed routes run again on
the rejected layout took its markers from 36 to 12 with no antenna net,
not to none. The final views therefore come from the detailed route.

Sign-off of pass F8
-------------------

``signoff run signoff/fireworm_core.toml -j 12 --record`` (run at
fb4c991, recorded in fad6fd1): SIGNOFF OPEN, 26 checks pass. A first run
without ``--record`` had failed routing, antenna, drc, lvs, parasitics
and rtl only on their pending rows ("nothing fails under the pending row:
remove the row"), so those rows were removed; the RTL check's tool row
goes with them, since the check now pairs and proves pass F8's final
netlist.

- Open on their rows: setup -1.363 ns at the slow corner in func and bist
  (link_clk, ``u_link_rx.link_count[2]`` to ``u_out_framer.out_data[16]``,
  336 endpoints, TNS -129.3 ns; ``link_count[2]`` drives 193 fF with a
  1.06 ns delay, then a buf_1 on 95 fF and an inv_1 on 226 fF), then weight
  lane 0's ``excess_q`` (-1.299 ns) and ``u_tap_accum.stage_q[0][243]``
  (-1.224 ns); link port skew 0.914 ns (slow) and 0.603 ns (typical), 0.5
  allowed; 78 slew and 27 capacitance pins at the slow corner.
- Hold, recovery and removal pass in every mode and corner (worst hold
  +0.042 ns); the shift removal at ``u_ring_reset_sync`` passes.
- Power 76.39 mW; IR drop VDD 0.46% (5.48 mV), VSS 0.29% (3.48 mV).
- Routing: 0 shorts, 0 opens, 0 rule hits on 40,722 nets; antenna: 0
  nets; DRC: 862 KLayout rules, clean; LVS: 77,467 instances, 41,429 nets
  and 51 ports compared, clean; parasitics: every net at every corner.

The project's own checks on pass F8's final database:

- ``make check-clock-tree``: all 12 SRAMs lead their capture registers by
  0.644 to 0.996 ns at the slow corner; every driver has parasitics at
  both corners (pass F6's spare tie net without a wire does not recur).
- ``make check-decap-spares``: decap under 4% in 11 of 641 windows (3.48
  to 3.57%, each with 324 to 367 um2 of cells at a bank's edge; 20 on pass
  F6); spares pass (2.51%, every cell within 118.4 um of a group).
- ``make check-utilization``: 71.01% of the rows in logic and spares on
  the final database, 18.53 points over the floorplan.
- ``make scan-sim``: all 8 chains (536 and 537 flops) shift their own
  length; ``make bist-netlist``: all 12 SRAMs pass after 14,195 core
  cycles, and the injected faults report 020 and 800;
  ``make reset-x-netlist``: every control output known after reset.

The chip around pass F8
-----------------------

``make chip-gds CHIP_CORE_FROM=/work/main/build/fireworm_core`` at 3
threads (fad6fd1): the floorplan and grid were unchanged, the route gave
0 slew and 0 capacitance violations after extraction. ``signoff run
signoff/fireworm_chip.toml --only`` every check but bench, coverage,
mutants, gatesim and drc: 20 pass, among them slack (setup +0.173 ns,
hold +0.161 ns), electrical, crossings, routing, antenna, LVS (the row
for the core's LVS goes), power (100.29 mW) and IR drop (VDD 0.23%, VSS
0.27%); clocks and constrained stay on their tool rows, levels on the
core, and goals fails only on the bench figures that the run leaves out.

With the DRC as well (``--only`` every check but bench, coverage, mutants
and gatesim, at e2fc735, after the chip's DRC row went): 22 pass. The DRC
ran 863 rules on the chip with the core as a black box, since the core's
own run passes DRC, and found no marker; it took 17 minutes, where the
run around pass F4, whose core failed its own DRC, took 2.5 hours.

``make flat-timing`` around pass F8: setup -1.550 ns inside the core at
the slow corner in func and bist; every other mode and corner meets
setup, hold meets everywhere, shift included, and every path through the
core's pins meets (boundary setup +0.359 ns at ``out_data[13]``, slow;
hold +0.019 ns at ``ring_din``, fast).

Hand-off views of pass F8
-------------------------

The first ``make handoff`` on pass F8 stopped at its SPEF check
("6_final_slow.spef is older than 6_final.odb"): the final stage copies
the ECO stage's parasitics with ``file copy``, which keeps the source's
time, and where the ECO stage keeps the detailed route those are older
than ``6_final.odb``. ``final.tcl`` now dates its copies when it writes
them. Pass F8 was built before that change, so its four copies were
dated by hand (``touch``), which is what the changed stage does; their
content is the sign-off extraction that the final timing read. ``make
handoff`` (with ``HANDOFF_KEEP_CORE`` holding the core's stage files, since
pass F8 was built in another checkout) then wrote all 19 views of both
levels and the manifest at 1b975e8.

A sizing-only repair was tried in the ECO stage on pass F8's detailed
route (an ``ECO_REPAIR = size`` variant, not kept in the flow): the
drivers of the violating nets went one drive up in place, 36 of them, and
a second round found none left to enlarge, with 63 of the 142 slew,
capacitance and fanout violations (diode pins included) still standing;
``repair_timing`` then stopped on EST-0104 (inconsistent parasitics) after
``replace_cell``. Sizing alone does not clear the electrical misses, so
the stage keeps its buffering repair.

What is left
------------

- Setup: the release compare's first nets are driven by a buf_1 and an
  inv_1; the ECO stage's sizing and buffering reached -1.046 ns on the
  extraction, but its layout could not be routed clean. Its new cells need
  room away from pair 2's east mouth, or a global route that keeps the
  mouths free of overflow as the stage's own global route did.
- Link port skew: the capture registers' clock gate still hangs late on
  the link tree.
- Decap: the 11 windows lie at the banks' edges, where one decap grid cell
  a row stands against 324 to 367 um2 of cells.
