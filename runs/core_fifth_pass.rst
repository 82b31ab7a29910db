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
     -
     -
