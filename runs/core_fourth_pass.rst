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
