Fifth routing pass of the core
==============================

This pass starts from pass B4's placement (b3e6685; the netlist, floorplan
and placement are unchanged) and works on the trees, the repairs after
them and the route. Every stage ran in OpenROAD 26Q2 at 8 threads unless a
row says otherwise. Timing is at the slow corner with 5% derates and
255 ps of setup uncertainty, worst of both corners for hold, except where a
figure says "each corner alone". Overflow is the global router's total
after its first route.

Where pass B4's shift hold buffers came from
--------------------------------------------

In shift every register takes core_clk, and the link tree's test mux stood
beside the link_clk pin in the west strip. The core tree reached it through
eleven repeaters from its root (1.8 ns), and the mux drove seven more to the
link tree's top at the east mouth, so the link registers clocked at 4.8 to
5.0 ns against the core's 3.2 ns (``u_link_rx.capture_data[6]``, SCD hold
-1.64 ns; ``u_link_reset_sync.q`` removal -2.44 ns). Pass B4's shift hold
repair put 528 buffers into the north end, and some sat on functional
paths: three delay cells on rst_n's first nets made the core reset
synchronizers' recovery -5.98 ns in mode func, and the output FIFO's data
reached ``u_out_framer.head_beat[6]`` through six hold cells (-1.79 ns).

Changes (697664a and after)
---------------------------

- The link mux moves to its tree's top, as the ring mux did, and the
  link_clk pin's wire takes the repeaters. The gates that drive only the
  root synchronizers' RESET_B move beside them.
- The shift hold repair keeps off the nets from rst_n to the root's
  synchronizers; the other loads of those nets split off behind a buffer
  of their own, where the delay then goes.
- The BIST clock gate stands at its channel branch's top at the east mouth
  and hangs on the core trunk before the other gates. Where the placer had
  left it, its branch ran 1.2 mm and the macros' A_BIST_CLK came 1.4 ns
  after the BIST registers (hold -1.28 ns at the region memories' BIST
  write enable before repair; -0.08 ns worst at any macro pin now).
- Output bus: the three delay cells on every port became a count per port
  read from each port's window at each corner alone, then balanced over
  the ladder of delay cells (``flow/scripts/out_window.tcl``). With both
  corners loaded OpenSTA gives out_clk one latency for both corners (the
  fast one for the early edge, the slow one for the late edge, 1.17 and
  2.73 ns at the out_clk port), so a repair session saw setup and hold on
  the bus 1.5 ns worse than either corner alone; the sign-off times each
  corner in a session of its own. The repair sessions are kept off the
  bus. Three cells per port had left setup -0.62 ns at the slow corner
  (``out_data[0]``) and hold 0.44 ns at the fast corner, each alone.
- The SRAM lead is aimed at 0.80 ns instead of 0.85 ns: pair 2's banks led
  their capture registers by up to 1.000 ns (pass C2).
- ``split_fanout`` runs inside the incremental route (pass C2 crashed with
  signal 11 in ``GlobalRouter::addDirtyNet`` when it ran before).
- The repair after the trees first repairs slew, capacitance and fanout
  aiming at 40% of Liberty's 2.51 ns slew limit (pass C4).

Passes
------

.. list-table::
   :header-rows: 1

   * - pass
     - change
     - shift hold buffers
     - setup after the trees' repair (ns)
     - overflow
     - setup at global route (ns)
   * - B4
     - (fourth pass)
     - 528
     - -2.548
     - 1,625
     - -4.383 before repair, -4.247 after
   * - C1
     - link mux, rst_n nets held, reset gates moved
     - 91
     - -2.129
     - 35
     - -2.246 before repair (output bus both corners)
   * - C2
     - C1 and BIST gate, output bus per corner
     - 94
     - -0.284
     - 23
     - -1.532 before repair, -2.652 after the timing repair; crashed in
       the last repair round
   * - C3
     - C2 and SRAM lead 0.80 ns, global route repair at 40% of the slew
       limit
     - 94
     - -0.284
     - 24
     - -1.424 before repair, -2.011 and -4.137 after the two electrical
       rounds
   * - C4
     - C3 with the 40% aim moved to the repair after the trees
     - 94
     - -0.328
     - 133
     - -1.947 before repair, -2.674 after the electrical rounds; stopped
   * - C5
     - C3's trees (SRAM lead 0.80 ns), the global route repair at the
       slew limit, fixed stage (8118978, one comment older)
     - 94
     - -0.284
     - 24
     - -1.453 before repair and after the electrical rounds, -3.041 after
       the timing repair, -2.434 at the end with no slew, capacitance or
       fanout violation; output bus 0.014 ns (slow) and 0.127 ns (fast),
       each corner alone

Pass C3 reached no database: its repair had ended at 0 violations when the
stage's last report stopped it (``-unique_paths_to_endpoint`` without an
endpoint count, STA-0563); the report is fixed. Pass C4 was stopped once it
overflowed 133 edges on its first route.

What the repairs at global route do
-----------------------------------

A trial on pass C2's database repeated the stage's steps one at a time: on
the first route with the electrical repair done, setup was -1.352 ns; the
sizing repair took it to -1.083 ns and the hold repair (122 buffers) left
it there; joining the new cells to their areas and legalizing them took it
to -2.746 ns. The path is ``u_code_gen.pixel[1]`` to ``u_code_gen.active``,
fourteen two-input gates of the pixel count's compare: after the
legalization each gate drives 0.06 to 0.13 pF instead of 0.03 to 0.07 pF.

Pass C5's global route stage added 19 wire buffers and 19 hold buffers at
the west strip's north end (x under 300 um, y over 2,150 um) and moved 778
cells there by more than 20 um, since the legalization had to reach up to
2,000 sites and 300 rows for room. Its last congestion report holds an
overflow of 2,256 in all, 1,635 vertical, nearly all in that corner (x 0 to
300 um, y 2,200 to 2,600 um); its first route had held 24 edges.

At detailed placement the west strip's region holds 76% of its rows
(68 to 70% from y = 0 to 1,400 um, 82 to 83% from 1,800 to 2,400 um), the
east strip 45%. The west strip holds the phase unit (47,731 um2 of named
cells along its whole height) with the link receiver, the code generator,
the demodulator and the tap accumulator's shared logic. Pass C5 was
therefore not routed in detail: the overflow and -2.434 ns stand against
the rule to start the detailed router only with no overflow and timing
nearly met.

Passes from global placement
----------------------------

Pass D1 put the phase unit back in the east strip (``regions.tcl``). The
areas that follow a cell's nets then took 143,000 um2 of logic east with
it: the west strip held 21% of its rows and the east strip and north end
73.1%, detailed placement ended at -3.420 ns, and the tree stage's
legalization failed (DPL-0036, among the output FIFO's and the ring's
registers). Pass D2 keeps the phase unit in the west strip and moves the
code generator alone to the east area.

Pass D2 (50a4716)
-----------------

Global placement put 159,466 um2 of cells in the west strip (61.5% of its
rows, 64.7% before) and 231,699 um2 in the east area (50.3%); after the
detailed placement's repairs the west strip holds 72.7%. Detailed
placement ended at -0.321 ns, the trees' repair at -0.956 ns (229 hold
buffers), the shift hold repair added 36 buffers.

The global route overflowed 46 edges on its first route, with -1.653 ns and
201 slew, capacitance and fanout violations; two electrical rounds cleared
them, the timing repair took setup to -1.631 ns (TNS -198.2 to -65.8 ns)
and hold to 0.000 ns, and the last congestion report holds an overflow of
55 in all (40 vertical, 15 horizontal, none above 4 in one place). The
output bus, each corner alone: setup 0.010 ns at the slow corner, hold
0.106 ns at the fast corner.

The worst paths (``reports/5_1_timing.rpt``)::

    u_estimator.g_lane[0].u_weight_lane.scaled_q[15]$_DFF_P_/D  -1.63
    u_estimator.g_lane[0].u_weight_lane.scaled_q[12]$_DFF_P_/D  -1.31
    u_phase_amp.g_cordic[6].u_stage.x_out[21]$_DFF_P_/D         -1.31
    u_phase_amp.g_cordic[6].u_stage.x_out[20]$_DFF_P_/D         -1.20

The first runs from ``excess_q[2]`` through 40 gates of the weight
multiply, launched at 3.308 ns and captured at 2.809 ns, so the tree's
skew costs 0.5 ns of it; its last XNOR drives 0.094 pF (1.01 ns). The CORDIC
stage's path is two adders in series (37 gates). Neither is a wire or
congestion problem now.

The placed picture ``fireworm_core_placed.png`` is now pass D2's.

Other checks on pass D2
-----------------------

- ``make check-decap-spares`` on the global route database: decap total
  39.24%, spare area 2.61%, spare groups complete, and every logic cell
  within 150 um of a complete group (38,143 of 38,143) pass. Decap fails in
  22 of 641 windows, all at x = 110 um, where a window holds 28 to 31 um2
  of the west strip's edge cells beside the banks; spare inputs fail on 8
  spare flops whose clock pins the tree put on a leaf that clocks no
  register of the design (``clkbuf_core_a2_5_1_net``).
- ``make check-clock-tree`` on the global route database (placement wires):
  the region memories lead their capture registers by 0.566 to 0.692 ns and
  pair 0's banks by 0.598 ns, under the 0.6 ns floor; the other eight pass.
  On pass C5's trees all twelve passed (0.635 to 0.986 ns). Pass D3 pads
  each leaf by its capture registers, as the check reads them: pairs 0 to 4
  then lead by 0.601 to 0.877 ns, and the region memories stay at 0.566 ns,
  since the branch reaches their leaf at 2.52 ns however early it is hung.
- The link tree spreads 1.05 to 1.12 ns at the slow corner. The link pins
  stand opposite their pads along the whole west edge (y = 272 to
  2,339 um), so the capture registers and the five clones of their clock
  gate spread over 2 mm of the west strip, while the link tree's top stands
  at the east mouth; the southern clones hang 1 ns late on the east strip's
  far branches. It is a floorplan matter (pad order) as much as a tree one.

Pass D3 (d7b21b8 flow, d5e9fdf trees)
--------------------------------------

Pass D2's placement with the SRAM leaves padded by their capture registers
and the setup repair at global route buffering as well as sizing (2% of the
cells at most). The trees' repair ended at -0.956 ns as in D2. The global
route overflowed 42 edges on its first route (64 in the last report after
repair); the electrical rounds cleared 183 violations; the setup repair
inserted 998 buffers and resized 590 cells (WNS -1.645 to -1.437 ns before
legalization), and once legalized the stage ended at -1.619 ns, TNS
-41.2 ns (D2: -65.8 ns), hold -0.139 ns (``u_estimator.bist_cm_q[20]``, a
scan input), no slew, capacitance or fanout violation, output bus -0.015 ns
setup (slow) and 0.107 ns hold (fast), each corner alone.
``make check-clock-tree`` on its database: pairs 1 to 4 and pair 0's even
bank pass (0.604 to 0.880 ns); the region memories (0.566 ns) and pair 0's
odd bank (0.600 ns, on the floor) fail.

The worst path is the same multiply, and it does not move: of its 1.6 ns,
about 0.45 ns is the derates' skew (5% early on the capture branch and 5%
late on the launch branch of a 3.2 ns tree, with the common path ending at
1.46 ns), the rest its 40 gates.

Pass D4 (adb9343)
-----------------

Pass D3 with the region memories on an SRAM branch of their own, hung on
the core trunk. The global route overflowed 47 edges on its first route
(56 in the last report after repair); the stage ended at -1.668 ns, TNS
-42.0 ns, hold 0.000 ns, no slew, capacitance or fanout violation, output
bus 0.008 ns setup (slow) and 0.107 ns hold (fast), each corner alone.
``make check-clock-tree`` on its global route database (placement wires)
passes all 12 macros at the slow corner: region memories 0.884 to
0.916 ns, tap banks 0.654 to 0.834 ns. The spare flops' leaves and the
decap grid's row-end cells came after it and were tried only at the tree
and placement stages (below).

Decap at x = 110 um
-------------------

The grid's row-end cells that ran past the west strip's east edge were
removed when the areas were made (30 cells). Moving them back inside the
edge alone still left windows at x = 110 um at 0% at detailed placement
(the lowest at (110, 511) um): the row-end cell was placed for every eighth
row counted over all rows at one height, and only where its left edge lay
in a later 50 um tile than the row's last cell. Counted for each column of
rows, every fourth row, and read at the row's end, the grid gets 3,823
cells instead of 3,575, and a placement trial on pass D2's floorplan leaves
no window at 0%: the lowest is 3.49% in a channel window at detailed
placement, before the gap fill of global route (``make
check-decap-spares`` on the trial's detailed placement). The whole flow
built from that change (e7071e1) then stopped at the scan stage, whose
legalization could not place one cell (DPL-0036 on ``wire21840``), so the
change was reverted (7c30787) and the windows at x = 110 um stay open.

Booth multipliers (pass E1, not kept)
-------------------------------------

With ``SYNTH_ARGS = -booth`` synthesis gave 26,343 cells (27,422 before)
and 51.92% of the frozen outline's rows, but the timing-driven global
placement stopped in its repair at 22,500 of 25,436 nets::

    [CRITICAL RSZ-2008] buffering pin u_tap_accum.stage_q\[0\]\[198\]$_DFF_P_/Q: wire step options empty

as the widened west strip's trial of the fourth pass had. Other
reweighting points of the timing-driven placement gave the same stop. The
setting was taken out again; the weight multiply stays an array.

Spare flops' clock leaves
-------------------------

A clock-tree trial from pass D3's scan database (8f32675) joined the 141
spare flops to the nearest core leaves with room instead of giving them
leaves of their own: ``make check-decap-spares`` then passes spare_inputs
(1,833 of 1,833) on the trial's tree database, and ``make check-clock-tree``
still passes all 12 macros. It was not taken through global route.

Not run
-------

No fifth-pass database was routed in detail, so sign-off, DRC, LVS,
antennas after the router, the chip, flat timing, the scan shift
simulation and BIST on the netlist were not run on it. The spare flops'
leaves have not been taken through global route; a build of the whole flow
at 7c30787's flow files was started to global route in ``build/``, and its
figures are not in this record.

Next
----

- Setup: the weight lanes' 16 x 12 multiply in one stage (40 gates) and
  the CORDIC stage's two adders in series stand at -1.6 and -1.3 ns. Both
  are logic depth; the way on is an RTL change with its report line (the
  multiply over two stages, with the lane's other signals delayed to
  match), or a multiplier mapping that the timing-driven placement takes
  (Booth stopped it, RSZ-2008).
- Once setup is within about 2% of the period at global route, the
  detailed route, the ECO stage, the final views and the sign-off of both
  levels.
- The link tree's spread (1.05 to 1.12 ns) along the west edge's pins.
- Decap at x = 110 um: row-end cells that leave the scan stage room to
  legalize, or a scan stage legalization that reaches further.
