ECO stage on the routed core
============================

The ECO stage (``make eco``, ``5_3_eco``) repairs the routed core on
extracted parasitics, legalizes the new and changed cells among the routed
ones, routes the changed nets again and repairs antennas with diodes. Its
layout goes on to the final views (``6_final``) when it is no worse than the
detailed route's in open nets, router markers, antennas, slew, capacitance
and fanout violations, setup and hold. Otherwise the detailed route's
layout and parasitics go on unchanged as ``5_3_eco``, and the stage says
why. Either way it ends with a line that names what is left, and ``make
core`` runs detailed route, ECO and final views in turn.

Every figure here comes from pass E5's routed database
(``5_2_detail_route.odb`` of the sixth pass, whose SRAM grid predates
52a6049) as the test bed, at 4 threads, in OpenROAD 26Q2. Timing is each
mode and corner in a session of its own, with 5% derates and 255 ps of
setup uncertainty.

Parasitics
----------

The stage now reads sign-off's own extraction. It runs ``signoff run
signoff/fireworm_core.toml --only parasitics`` on its input and its output
layout, with the database named by ``-D layout_odb`` (a new entry of
``[vars]``, whose default is the final database), and copies the slow,
typical and fast SPEF beside the database. The final stage takes the
ECO's copies as ``6_final_{slow,typ,fast}.spef``, so the final timing and
the abstract views read the capacitance that sign-off scales for each
corner, where they used to read one unscaled extraction at every corner.
On pass E5's routed layout, sign-off's parasitics and the flow's own
OpenRCX copies gave the same figures (func slow setup -1.991 ns, 172 slew
and 78 capacitance pins). A sign-off run on one layout took 148 s.

Causes and fixes
----------------

The earlier stage (99313bc) left 16 electrical misses and ended with an
error. Its log and this stage's show three causes.

- The channel-mouth buffer that drives pair 1's ``A_BIST_EN`` (``mouth_71``,
  a ``sg13g2_buf_2`` 400 um from both banks) gave 1.49 ns of slew, 1.0
  allowed, and ``repair_design`` left it. Buffers and inverters that still
  break a limit after ``repair_design`` are now sized up in place
  (``sg13g2_buf_8``, slew 0.53 ns in the session), with no new net to route.
- The shift hold miss at ``u_link_rx.capture_data[15]`` (-0.126 ns at the
  slow corner) is seen only in mode shift, where core_clk clocks the link
  capture registers, and the repair session loads mode func. Reading mode
  shift beside it (``read_sdc -mode shift``) stopped at the port delays that
  both modes set. Each register input that misses hold in shift alone now
  gets a ``sg13g2_dlygate4sd2_1`` where its setup slack in mode func is over
  1 ns. The SRAM data pins of pair 3 that also miss in shift are left to the
  func repair, which meets them.
- The rerouted nets detour round the wires that stay. An incremental global
  route, started before the repair so that only the changed nets got new
  guides around the kept ones, made this worse: the detailed router still
  had 2,118 markers in its seventh pass, against 146 after a full global
  route, so that trial was stopped and the full global route stays.

Results
-------

The stage ran for 101 min (sign-off's extraction and the timing sessions
about 4 min on each layout, the repair 3 min, the detailed route after the
repair about 35 min, the two diode rounds about 37 and 18 min). Its own lines::

    [stage] hold repaired, both corners loaded: slow setup -0.879 ns (TNS -21.833 ns), hold 0.000 ns; fast setup 0.000 ns (TNS 0.000 ns), hold 0.000 ns; 0 slew, capacitance and fanout violations
    [stage] repair: detailed route done, 74 router markers left, 93 nets over the antenna ratio
    [stage] antennas1: detailed route done, 140 router markers left, 14 nets over the antenna ratio
    [stage] antennas2: detailed route done, 197 router markers left, 2 nets over the antenna ratio
    [stage] ECO, func slow: setup WNS -1.574 ns, TNS -40.051 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] ECO, func slow: 6 slew, 2 capacitance and 0 fanout violations (19 with the diodes), 0 open nets
    [stage] the ECO's layout is not kept: router markers 29 to 197

.. list-table::
   :header-rows: 1

   * - Each mode and corner alone
     - Detailed route (pass E5)
     - Earlier ECO (99313bc)
     - This ECO's layout
   * - setup, func slow
     - -1.991 ns, TNS -233.4 ns
     - -0.858 ns, TNS -47.6 ns
     - -1.574 ns, TNS -40.1 ns (``u_phase_amp.c_depth[11]``)
   * - hold, worst mode and corner
     - -0.126 ns (shift slow, ``capture_data[15]``)
     - -0.176 ns (shift slow)
     - -0.039 ns (func and shift fast)
   * - slew and capacitance pins, func slow
     - 172 and 78
     - 8 and 6
     - 6 and 2
   * - slew and capacitance pins, func fast
     - 4 and 16
     - 0 and 2
     - 0 and 1
   * - ``A_BIST_EN`` of pair 1, slew
     - 1.49 ns (1.0 allowed)
     - 1.49 ns
     - met
   * - router markers
     - 29
     - 65
     - 197
   * - nets over the antenna ratio
     - 74
     - 103
     - 2
   * - stage time
     - 
     - 70 min
     - 101 min

Setup was -0.879 ns in the repair session and came out at -1.574 ns, and
the hold repair's 0.000 ns came out at -0.039 ns at the fast corner. Each
diode round routes the nets that get diodes again, and the detailed
router's first passes move other wires with them (7,957 markers after the
first pass of round one), so the diode rounds undo part of the repair. The
router markers are Metal4 shorts to VDD and VSS where signals cross the
banks' pin edges (``net22465`` at x = 441.5 um, y = 2,442 um, on a new
buffer's net), the fault of pass E5's SRAM grid that 52a6049 removed: each
route of the changed nets added more of them. Since the layout gained
router markers, the stage kept the detailed route's layout as
``5_3_eco.odb``, ended with::

    [stage] 5_3_eco is not clean: 825 slew, capacitance and fanout violations, 29 router markers, 74 nets over the antenna ratio, setup WNS -1.991 ns, hold WNS -0.126 ns (reports/5_3_timing_*)

and ``make final`` then wrote ``6_final`` from it (12 s). The 825 sums the
violations of all six mode and corner sessions. The ECO's own layout is
kept as ``5_3_eco_rejected.odb``.

What is left
------------

The stage does not reach its aim on this test bed, and says so.

- Router markers rise with each route of the changed nets (29, then 74
  after the repair, 197 after the diode rounds), all at the banks' pin
  edges. On a layout with pass E6's SRAM grid this test has not been run.
- Setup is repaired by sizing and pin swaps only. -0.879 ns in the session
  is the most that sizing reached, and the reroutes cost another 0.7 ns.
- Hold repaired in the session misses by 39 ps at the fast corner after
  the diode rounds. Mode bist is timed but not repaired, and shift only
  through the delay cell above.
- Six slew and two capacitance pins stay at the slow corner (the worst
  ``_28083_/A``, 2.87 ns, 2.51 allowed), on nets that the reroutes made
  longer than the repair's estimate.
- The incremental global route was tried once (pass E5, stopped after the
  seventh router pass) and is not in the stage. Mode shift read beside mode
  func was tried in a session of its own and is not in the stage.
- ``make core`` past ``6_final`` (GDS, abstract views, final timing) was
  not run on this test bed.

Sign-off on the ECO's layout
----------------------------

``signoff run signoff/fireworm_core.toml -D
layout_odb=build/fireworm_core/5_3_eco_rejected.odb --only
slack,electrical,clocks,routing,antenna -j 4`` (PARTIAL, not recorded)
read the same parasitics as the stage and found every group open:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off
     - The stage's own figure
   * - setup, func and bist slow
     - -1.286 ns, 60 endpoints, TNS -9.85 ns (``c_depth[11]``)
     - -1.574 ns, TNS -40.05 ns
   * - hold, fast, every mode
     - -0.015 ns at ``u_ambient_share.magnitude_q[16]``
     - -0.039 ns
   * - slew and capacitance pins, func slow
     - 6 and 2 (worst ``_28083_/A`` 2.849 ns; ``a_penult`` Q 432.6 fF)
     - 6 and 2
   * - capacitance at typ and fast
     - 1 pin each (``a_penult`` Q)
     - 1 pin at fast
   * - routing
     - 64 Metal4 and 4 Metal5 rule hits, 29 shorts by net
     - 197 router markers
   * - antenna
     - 2 nets (``net18530``, ratio 354.6)
     - 2 nets
   * - clocks
     - link_clk port skew 0.70 ns (0.5 allowed), clock slew at typ 240.5 ps
       (150 allowed) at ``u_link_reset_sync.q``
     - not timed

Sign-off's setup is 0.29 ns better than the stage's on the same SPEF, and
its hold 24 ps better; that difference was not traced.
