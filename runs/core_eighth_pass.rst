Eighth routing pass of the core
===============================

This pass starts from the seventh pass's netlist and floorplan and takes
on what pass F4's partial sign-off and the global route of pass F5 left:
the recovery of the rst_n synchronizers, the weight lanes' and CORDIC
stages' setup, the link port registers' spread, the decap windows at the
west strip's edge and the SRAM lead of pair 3. Every stage ran in OpenROAD
26Q2. Timing is at the slow corner with 5% derates and 255 ps of setup
uncertainty, worst of both corners for hold, except where a figure says
"each corner alone".

Pass F5: the seventh pass's flow with the new grid
--------------------------------------------------

Pass F5 ran the flow of e7a7c1d (pass F4's flow, the SRAM grid of 52a6049
and the diode rounds after the route) at 8 threads. The session ended in
its first diode round, so it has no final database.

- First global route: 74 overflowed edges (138 on pass F4).
- After the repairs at global route: setup -2.022 ns, TNS -89.2 ns, hold
  met, no slew, capacitance or fanout violation.
- Detailed route: 107 markers after 17 passes (78 shorts, 29 spacing),
  67 of them in one spot at x = 800 to 1,000 um, y = 1,100 to 1,200 um.
  That is the east mouth of pair 2's channel, which holds 40 clock pad
  buffers, the mouth buffers, the pair's BIST reductions and part of the
  output FIFO.
- 255 nets broke the antenna rule after the route; the first diode round
  placed 520 diodes.

Where the setup goes
--------------------

Pass F4's worst path at sign-off (-2.94 ns) ran through weight lane 1's
multiplier, a 16 by 12 product in one stage. Four cells took 3.8 ns of
it::

     2   44.6360    0.6037    0.6410    5.5207 ^ _31749_/Y (sg13g2_xnor2_1)
     2   78.7296    1.0491    1.1053    6.6260 ^ _31757_/Y (sg13g2_xnor2_1)
     3   82.1085    1.1335    1.2881    7.9141 ^ _31766_/X (sg13g2_xor2_1)
     1   47.2920    0.4874    0.7424    8.6565 v _31767_/Y (sg13g2_nor2_1)

The kit makes xor2, xnor2, nand3, nand3b, nand4, o21ai, a22oi, a221oi and
mux4 in one size only, and the timing repair at global route no longer
rebuffers (it strung chains of buf_1 cells), so nothing could speed such a
gate on a long net. Each lane's multiplier fills about 120 by 240 um of the
east strip, and its partial-product nets cross it.

The same path on pass F5 read -0.26 ns on the placement estimate after the
trees and -1.33 ns on the global route estimate. After the timing repair at
global route it read -2.02 ns: the repair had upsized 638 cells, and the
moves that legalized them and the route that followed lengthened the lane's
nets again.

The global route now buffers every one-size gate on a failing path whose
output slew is over 0.5 ns, with a buf_4 beside it that takes all of its
loads. A wider slew margin for the design repair was tried instead on pass
F5's trees, aiming at 45% below the limit: weight lane 1 went from -1.33 to
-1.55 ns after it, and the rst_n recovery to -1.87 ns, so the margin stays
at 20%.

The deepest logic left is in the CORDIC stages, two dependent 22-bit
additions a stage, about 40 gates deep. On pass F6 they read -1.12 ns on
the placement estimate after the trees and -1.61 ns on the global route
estimate (stage 7, ``x_out[20]``). Each stage spreads about 200 um along
the 100 um west strip.

rst_n recovery
--------------

Pass F4 missed recovery at ``u_core_reset_sync.stage1`` by 0.328 ns, 4.2 ns
from the rst_n pin. The trees move the rst_n synchronizers and their reset
gate beside the pin at the south edge, but rst_n reached that gate through
its buffers and inverter at the north end, where the rest of its loads are,
2.4 mm away and back. The trees now feed each synchronizer input that
carries rst_n or its inverse from a cell of its own beside the pin
(``rst_n_local``, ``rst_n_local_inverse``). On pass F6's global route the
recovery at the core's synchronizer reads +2.98 ns (-0.18 ns on pass F5).

Clock trees
-----------

- The link capture registers' clock gate was hung at the 90th percentile
  of the link tree's arrivals. Gates of port registers now aim at the mean,
  and may hang on the trunk. On pass F6's trees the capture registers still
  clock at 4.23 ns against the link mean of about 3.1 ns: the gate hangs on
  ``clkbuf_link_a1_0`` (3.01 ns) with six repeaters to the west edge, and
  the earlier nodes are refused or scored worse. This stays open.
- Each channel's leaf is now padded until its latest capture register leads
  the SRAM by at most 0.90 ns (0.92 before), since pair 3's even bank led by
  up to 1.005 ns on pass F4's estimate and 1.063 ns on its extracted final
  database.

Decap at the west strip's edge
------------------------------

The west strip's rows end 0.40 um into the 50 um tile at x = 110 um, and
every eighth row was meant to get a decap cell flush with its end there.
The grid compared the tiles where the cells start, and the flush cell starts
in the tile before, so most rows got none: 57 cells crossed x = 110 um, and
21 windows there held logic and no decap on pass F4. The tiles are now
compared where the cells end, and 145 cells cross that line.

Pass F6
-------

Pass F6 ran the flow of c598158 at 6 threads from global placement on.

.. list-table::
   :header-rows: 1

   * - Step
     - Pass F5
     - Pass F6
   * - Setup after the trees' repair (placement estimate)
     - -0.583 ns
     - -1.116 ns (CORDIC stage 7)
   * - First global route
     - 74 overflowed edges, -1.383 ns, TNS -210.0 ns
     - 18 overflowed edges, -1.624 ns, TNS -197.2 ns
   * - After the design repair
     - -1.333 ns, TNS -170.9 ns
     - -1.651 ns, TNS -177.8 ns
   * - One-size gates buffered
     - none
     - 59, TNS -155.0 ns
   * - After the timing repair
     - -2.022 ns, TNS -89.2 ns, hold met
     - -1.611 ns, TNS -72.5 ns, hold met
   * - rst_n recovery, core synchronizer
     - -0.18 ns
     - +2.98 ns

Pass F6's detailed route
------------------------

The detailed route (6 threads, 17 passes) ended with 6 router markers, all
Metal4 shorts to VDD or VSS just inside pair 2's odd bank (x = 573 and
645 um, y = 1,176 to 1,179 um, ``u_tap_accum.sum_bus[103]`` and a clock
repeater's net), and 232 nets over the antenna ratio. Each diode round
reroutes the changed nets from a fresh global route, and the router
started its first pass at 18,708, 7,401 and 2,637 violations::

    [stage] detailed route done, 6 router markers
    [stage] 232 nets break the antenna rule after the route
    [INFO GRT-0015] Inserted 498 diodes.
    [stage] antenna round 1: 34 router markers, 37 nets break the antenna rule
    [INFO GRT-0015] Inserted 101 diodes.
    [stage] antenna round 2: 38 router markers, 11 nets break the antenna rule
    [INFO GRT-0015] Inserted 14 diodes.

The diode rounds trade antennas for router markers, as the ECO's reroutes
did on pass E5 (``runs/core_eco_stage.rst``).

Pass F6's final database and sign-off
-------------------------------------

The third diode round ended the detailed route with 101 router markers
and 7 antenna nets (38 and 11 after the second). The flow's own timing of
each corner alone reads setup -1.924 ns (func and bist, slow, CORDIC stage
7) and hold -0.048 ns, with a removal miss of -0.598 ns in shift at the slow
corner at ``u_ring_reset_sync`` and ``u_link_reset_sync``, whose reset
comes straight from rst_n while their clock comes through the test clock
muxes.

``signoff run signoff/fireworm_core.toml -j 9 --record`` on pass F6 (about 20
minutes)::

    SIGNOFF FAIL fireworm_core (not signed off): 20 passed; failed: rtl, drc,
    parasitics; open: routing, antenna, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Pass F4 (partial)
     - Pass F6
   * - setup, slow
     - -2.94 ns (weight lane 1)
     - -2.096 ns (CORDIC stage 7), TNS -249.6 ns
   * - recovery and removal
     - recovery -0.328 ns (rst_n)
     - recovery met; removal -0.463 ns in shift at u_ring_reset_sync
   * - hold
     - met
     - met in func and bist
   * - slew and capacitance, slow
     - 41 and 33 pins
     - 38 and 39 pins
   * - link port skew
     - 0.72 ns
     - 0.849 ns
   * - routing
     - 67 shorts by net
     - 25 shorts by net, 60 rule hits
   * - antennas
     - 240 nets (no repair)
     - 7 nets
   * - DRC
     - not run
     - 6 spacing markers
   * - LVS
     - not run
     - 10 shorts

Every routing, DRC and LVS fault and every antenna left lies at the east
mouth of pair 2's channel or just inside pair 2's odd bank, where the sum
chain crosses into the east strip: the diode rounds reroute the changed
nets there from a fresh global route, and each round left more markers.
The power (5 items), IR drop, grid, macros, crossings, equivalence,
bench, gatesim, coverage and mutants pass.

Two checks fail that passed before:

- ``parasitics``: the net ``spare_35_lo_1``, a spare group's tie output,
  has no parasitics.
- ``rtl``: 1,405 of 4,343 registers and 721 of 3,148 macro inputs are not
  proved equal to the RTL, and 115 RTL registers (``ftest_men[1]``,
  ``u_mbist.inject_q[7]`` and more) match none in the netlist. Run alone
  (``--only rtl``) it fails the same way on pass F6, and passes in full on
  pass E5's final netlist, which comes from the same synthesized netlist
  with the same register names. ``equiv`` (final netlist to synthesized)
  passes on pass F6, and the bench passes on its final netlist. Run on the
  synthesized netlist itself (``--only rtl -D
  layout_odb=build/fireworm_core/1_synth.odb``), the check proves all of it
  equal to the RTL. The final netlist is therefore equal to the RTL through
  the synthesized one, and the failure lies in how the check pairs the
  final netlist's registers with the RTL's; the pending row is a tool row
  until that is traced.

Not checked on pass F6: flat timing, the scan, BIST and reset benches on
its final netlist, and the ECO stage.

The chip around pass F6
-----------------------

``make chip-gds CHIP_CORE_FROM=build/fireworm_core NUM_CORES=3`` rebuilt the
chip around pass F6's views in about 25 minutes. Its sign-off ran every
check but bench, coverage, mutants, gatesim and drc (the deck takes 2.5
hours at the top)::

    SIGNOFF FAIL fireworm_chip (not signed off): 20 passed; failed: goals,
    record; open: lvs, clocks, constrained, levels

Slack passes (setup +0.210 ns, hold +0.215 ns), and so do electrical,
crossings, routing, antenna, power (98.84 mW) and IR drop (VDD 0.23%, VSS
0.26%, 0.6% allowed). goals fails only because the bench that measures
its figures was left out, and record because the run was not recorded.

``make flat-timing`` on the chip around pass F6, each mode and corner in
a session of its own:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func, bist
     - slow
     - -1.924 ns (inside the core)
     - -0.048 ns (inside the core)
   * - func, bist
     - typ, fast
     - met
     - -0.016 and -0.014 ns (inside the core)
   * - shift
     - slow
     - met
     - -0.684 ns, rst_n to u_ring_reset_sync.q
   * - shift
     - typ
     - met
     - -0.064 ns, the same path
   * - shift
     - fast
     - met
     - -0.014 ns (inside the core)

Every other path through the core's pins meets: the worst boundary setup
is +0.412 ns (out_frame, slow) and the worst boundary hold +0.085 ns
(ring_cs_n, fast). The parasitics item fails in every session on the
core's tie net ``spare_35_lo_1``.

``make scan-sim`` on pass F6's final netlist: BENCH PASS, all 8 chains
(536 and 537 flops, one lockup latch each) traced and shifted.
``make check-utilization``: 70.73% of the free rows after global route
and in the final database (+18.26 points over the floorplan).
``make bist-netlist`` on the same netlist: all 12 SRAMs pass after 14,195
core cycles (fail bits 000), and the injected faults report 020 and 800.
``make reset-x-netlist`` on the chip's netlist around it: BENCH PASS, 5,120
depth beats and the ring read back. ``make latency``: 30 link cycles, no
spread.

Hand-off views
--------------

``make handoff`` on copies of pass F6's final database and its chip wrote
all 19 views of both levels and their manifest in about 7 minutes (the
chip's sealed, filled GDS was already built), at commit 508ed09 with a
clean tree. The core's Liberty and SPEF files rest on one typical-wire
extraction and the core's abstract, as the manifest says for each view.
Run in the checkout's own build folder, the target's make calls would have
rebuilt the ECO stage that the final views now come from, so it was given
copies and told to leave 5_3_eco as it stands.
