Fourth routing pass of the core
===============================

This pass works through the third pass's findings by class: repair on the
routed estimate, hold in shift, the test clock muxes and the SRAM branch,
the pair sums, the copy hold and the core reset, the power grid's via
stacks, decap and spares. Every stage ran in OpenROAD 26Q2 at 8 threads
(``NUM_CORES`` is now 8 by default, since placement differs with the thread
count). Timing is at the slow corner with 5% derates and 255 ps of setup
uncertainty, worst of both corners for hold. Overflow is the global
router's total; "GR only" rows route a stage's database without the
stage's repairs, to find where overflow comes from.

Baseline
--------

The build folder was empty, so the third pass's flow was run again from
synthesis at 60d9bd4 (8 threads). It gave the third pass's figures again:
detailed placement -0.009 ns, after the trees' repair -1.418 ns, global
route overflow 525 (Metal4 488) and -2.001 ns on the routed estimate, with
197 slew, capacitance and fanout violations on that estimate.

Repair on the routed estimate
-----------------------------

``global_route.tcl`` now repairs slew, capacitance and fanout with
buffering on the routed estimate, joins the new cells to their areas by
the placement stage's rules, routes the changed nets again, repairs setup
(by sizing) and hold, and repeats the electrical repair until nothing is
left, four rounds at most. It stops, saving ``5_1_global_route_rejected``,
while any violation remains. On the baseline database the violations went
197, 5, 7, 38 after the timing repair, 10 after the last round, and the
stage stopped, as it must on such a database. The ten were scan enable
branches and a fanout of 9 on ``u_link_rx.capture_data[12]``, whose chain
neighbour's scan input repair_design does not count under scan_en's case
analysis; ``split_fanout`` now moves such loads behind a buffer.

Antennas are repaired on the same estimate: jumpers first, then diodes on
legal sites before the filler cells. In pass A the diode rounds found 183,
51, 7, 3 and 1 nets and placed 474, 95, 12, 3 and 1 diodes.

Clock trees and shift
---------------------

- The ring's test clock mux moved from the ring_clk pin at the north end to
  its tree's top, and the test muxes and the SRAM branch are hung on the
  core tree's trunk or top, never under a channel entry that the padding
  delays later. On the placed trial the ring's port register
  ``u_cfg_ring.held[101]`` clocks at 3.43 ns in shift against a core mean of
  3.10 ns (4.54 ns before).
- The rst_n synchronizers stand beside the rst_n pin on the root buffer's
  net (0.14 ns).
- The BIST clock gate drives its branch through a buffer (its GCLK carried
  0.37 pF, 0.30 allowed).
- The SRAM lead is aimed at 0.85 ns. At the trees it came out 0.703 to
  0.947 ns at the slow corner (0.585 to 0.888 ns at the baseline).
- The shift constraints count the tester's budgets from the core_clk pin,
  and a new stage, ``4_4_shift_hold``, repairs hold in shift: 469 to 540
  hold buffers, shift hold -2.4 to -2.6 ns before and 0 after.
- Padding the link tree to its latest sink, so that the southern capture
  registers (behind a gate clone) meet the port-register spread, raised the
  link inputs' hold delay and was reverted (pass B2). The link tree's spread
  stays 0.9 ns at the slow corner.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Overflow
     - Setup at global route, before and after repair
     - Electrical after repair
   * - baseline
     - third pass's flow, 8 threads
     - 525
     - -2.001, -2.127
     - 10 (stopped)
   * - A
     - flow changes above, RTL of the third pass
     - 2,548
     - -4.514, -3.375
     - 1 (stopped)
   * - B1
     - A with the pair sum chain and the pins opposite their pads
     - 159
     - -5.187, -1.836
     - 0
   * - B2
     - B1 with the copy hold and reset stages, link tree padded to its latest sink
     - 4,039
     - -8.034, not repaired
     - stopped by hand
   * - B3
     - B2 without the link tree change
     - 4,435
     - -8.991, not repaired
     - stopped by hand
   * - B4
     - B3 with two via columns under the TopMetal1 straps
     - 1,625
     - -4.383, see below
     - see below

GR only, pass A: after the trees 1,397 (sum of the report's edges), after
their repair 1,778, after the shift hold repair 2,475 (baseline after the
trees' repair 1,124). GR only, pass B2: detailed placement 68, after the
trees 150, after their repair 1,890, after the shift hold repair 4,191.
The repairs after the trees move many cells: in B2 the hold repair's
legalization moved 1,128 cells by more than 20 um (up to 215 um) in the
west strip's north end, which stands at 76%.

What overflows
--------------

In pass A the overflow lay on vertical edges over the banks between pair
2's and pair 3's channels (rows 1,140 to 1,530 um) and the report named
``u_tap_accum.pair_sum`` on 898 of its edges: the sums ran from each
channel to one multiplexer in the east strip, over the banks on Metal4
between the SRAMs' own Metal4 obstructions. Taking Metal4 over the macros
out of the router's capacity (region adjustment 1.0) made it worse, 4,202,
since the strips cannot take the demand. The pair sum chain took the
overflow to 159 (pass B1), where the bus enters and leaves the channels at
their mouths.

In passes B2 to B4 the overflow lies over pair 4's upper bank (rows 2,100
to 2,250 um), where only the strips cross from the pairs to the north
end: ``u_cfg_ring.held`` and ``shift``, ``u_tap_accum.stage_q``,
``add_taps``, ``code_taps``, ``t_pixel``. The ring's registers spread over
both strips and the north end. Each rail's via stack to TopMetal1 was 12
columns (4.8 um) wide under every 5 um strap and took every upright track
of Metal2 and Metal4 beneath it; with two columns the router's Metal4
capacity rose from 236,993 to 276,799 and the overflow fell from 4,435 to
1,625 (B3 to B4, same netlist).

Pass B4 by area
---------------

Overflowed edges by 30 um tile, every other row from the north end, as the
router left them after the repair rounds (``5_1_congestion.rpt``, which the
incremental routes rewrite; ``#`` is a macro, ``+`` one to four edges, a
digit n at least 5n). The region memories are the two blocks at the top
left, pair 4's upper bank the block below the blank row at 2,040 um::

    2580 .....................................
    2520 ...+56944432211111...................
    2460 11+399653232++1431...................
    2400 22152+.....++.+1+1...................
    2340 666797644464433531...................
    2280 79486432242524133+...................
    2220 67454245344244436566331231#+#1.......
    2160 87967675353573544454432141+1+1.......
    2100 1112234131212312212121++3+###+.......
    2040 +..+1+1++++++++++++++++++++++1+......
    1980 11112121111+2111++++++###++++1+......
    1920 ....#+#++1++1+++####+#########.......
    1860 ....##########################.......
    1800 ....##########################.......
    1740 ....##########################.......
    1680 ....##########################.......

After the first route the same report held 1,625 edges, most in the rows
from 2,100 to 2,250 um. The repair rounds put buffers and hold delay into
the north end, and the last map shows the overflow spread over the region
memories as well.

Setup on the routed estimate went -4.383 ns before repair, -2.842 ns after
the electrical repair, and -4.247 ns after the timing repair (sizing and
hold) with 115 new electrical violations, so the hold delay lengthened
setup paths on the congested route.

Other checks on pass B4
-----------------------

- ``make check-utilization``: PASS, 52.47% at the scan stage.
- ``make check-clock-tree`` on the clock-tree database: the region memories
  lead by 0.644 to 0.764 ns (0.569 at the lowest before), the banks of
  pairs 0 to 3 inside the window, pair 4's banks up to 1.026 ns (FAIL).
  Link tree spread 0.939 ns, ring 0.250 ns at the slow corner.
- ``signoff run --only lock,design,bench,coverage,mutants`` on the merged
  RTL (cacd3ac): 5 passed; lines 99.74%, branches 99.64%, mutants 86.7%,
  control 100%; survivors 2, 9, 16 and 20.
- ``.ci/run`` on a clean clone of 29352c1: 13 checks passed in 11 minutes.

Where the shift hold repair goes
-------------------------------

Routing each stage's database of pass B4 alone gives 63 overflowed edges
(sum of the report) after detailed placement, 114 after the trees, 335
after their repair and 1,625 after the shift hold repair, which adds 528
hold buffers. Before that repair the worst shift hold paths end on the
reset pins of the link and ring reset synchronizers (-2.44 ns), on the
first stages of the FIFO pointer synchronizers, and on the scan inputs of
the link capture registers (-1.3 to -1.6 ns): crossings between the link
and core trees, which are one clock in shift. A trial (pass B6) that put
four delay cells on rst_n at its pin took the worst shift hold from -2.438
to -1.636 ns before repair, but the repair still added 526 buffers and the
route overflowed 1,674 edges, so it was dropped.

Not run
-------

No fourth-pass database was routed in detail, so sign-off, DRC, LVS,
antennas after the router, the chip around the new core, flat timing, the
scan shift simulation and BIST on the netlist were not run on it. A trial
that widened the west strip to 112 um stopped in global placement's timing
repair (``RSZ-2008``, "wire step options empty" on a pair's stage
register) and gave no figure. A detailed route of pass B1, started as a
diagnosis, reached 6,098 markers after five of its seventeen passes
(Metal4 shorts 2,639, Metal5 1,512, Metal2 1,390 at the fourth) and was
stopped to free the machine for pass B4.

Next
----

- Bring the link tree behind its test mux within reach of the core tree
  at the crossings and scan hops in shift, so that the shift hold repair
  does not put 528 buffers into the west strip's north end, which stands
  at 76%; then find why the copy hold and reset stages (B1 to B2, same
  flow) moved the overflow to pair 4's upper bank.
- Keep the ring's registers out of the north end's crossing: they spread
  over both strips and the north end and carry 358 overflowed edges in B2.
- Let the timing repair at global route keep hold delay off setup-critical
  paths, or repair hold before the electrical rounds.
- Balance the link tree's southern branch instead of padding every sink.
