Eleventh routing pass of the core
=================================

This pass routes and signs off the two flow changes made after release
1.0 (``runs/core_tenth_pass.rst``): the trees hang the port registers'
clock gates farthest first and by trial (1cc8352), and the global route
stage repairs hold once more after its electrical rounds (42d02e3). It is
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 86cb927 with
``build/`` empty (pass F10). The run was started in one session and
stopped with the machine after the shift-hold stage; in the next session
the same command in the same clone and build went on from the global
route, since every earlier stage's inputs were unchanged. Every stage ran
at its pinned thread count (10, and 14 from the detailed route on).

Pass F10
--------

Synthesis, placement and the trees' lines match the release run's trials
(27,422 cells at synthesis). The global route, timed with the fitted
layer values::

    [stage] global route: setup WNS -2.090 ns, TNS -791.396 ns, hold WNS -1.805 ns (worst of both corners)
    [stage] global route: 234 slew, capacitance and fanout violations
    [stage] timing repaired: setup WNS -1.291 ns, TNS -98.781 ns, hold WNS -0.086 ns (worst of both corners)
    [stage] design repaired again, round 2: setup WNS -1.294 ns, TNS -98.935 ns, hold WNS -0.365 ns (worst of both corners)
    [stage] hold repaired again: setup WNS -1.314 ns, TNS -99.165 ns, hold WNS 0.000 ns (worst of both corners)
    [stage] design repaired after the hold cells: 0 slew, capacitance and fanout violations

The first route ended with one overflowed Metal4 edge (GRT-0096, ``0 / 1 /
1``), as on pass F9. The detailed route had 0 markers; 213 nets broke the
antenna rule and three diode rounds (426, 21 and 1 diodes) took them to 0.

The ECO stage read the detailed route on sign-off's extraction::

    [stage] detailed route, func slow: setup WNS -1.543 ns, TNS -68.488 ns, hold WNS -0.058 ns, TNS -0.179 ns
    [stage] detailed route, func slow: 3 slew, 3 capacitance and 0 fanout violations (27 with the diodes), 1 open nets
    [stage] detailed route, shift slow: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS -0.318 ns, TNS -0.912 ns

Its setup repair reached -1.351 ns in the session, then the reroute of
1,122 changed nets left 125 markers after two diode rounds::

    [stage] the ECO's layout is not kept: router markers 0 to 125, nets over the antenna ratio 0 to 1, setup WNS -1.543 to -2.138

Sign-off of pass F10::

    SIGNOFF FAIL fireworm_core (not signed off): 24 passed; failed: parasitics, clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

- clocks: every item passes, among them ``port_skew/func/slow_1p08V_125C/link_clk:
  0.40196 ns (at most 0.5), u_link_rx.capture_data[2]$_DFFE_PP_/CLK at 3.58,
  mean 3.178; 0 of 40 port registers over`` (0.279 ns at typical). The
  check fails only because its pending row had nothing left to cover, so
  the row goes. Pass F9: 0.878 ns, 4 of 40 over.
- parasitics: ``1 of 40908 loaded nets have no or partial parasitics
  (unrouted or open?): spare_25_lo_1`` at all three corners. See below.
- slack: setup ``-1.2638 ns``, weight lane 0's ``weight_q[6]`` to
  ``scaled_q[16]``, 93 of 10,598 endpoints, TNS -34.44 ns (pass F9: -1.155
  ns, 83, -27.74 ns); hold -0.286 ns in shift at ``_41376_/GATE`` (6
  endpoints) and -0.015 ns in func at pair 1's ``A_DIN[62]``; recovery
  -0.157 ns from ``rst_n`` to ``u_link_reset_sync.stage1`` (met on pass F9,
  +0.381 ns).
- electrical: one capacitance pin, ``u_phase_amp.c_depth[6]$_SDFF_PP1_/Q
  302.1 fF (at most 300)`` at the slow corner (pass F9: 2 slew and 4
  capacitance pins).
- Passing: routing, antenna, DRC, LVS, equivalence, bench, gate-level
  simulation, coverage, mutants, crossings, macros, grid, constrained,
  sdc, exceptions, power 75.32 mW, IR drop 0.42% (5.0 mV).

The chip around pass F10, in the same run::

    SIGNOFF OPEN fireworm_chip (not signed off): 26 passed; open: clocks, constrained, levels; not applicable: lock, frozen, rebuilt, faults, record

with setup +0.121 ns and hold +0.088 ns by the core's timing model, DRC
(863 rules with density), LVS, power 99.22 mW and IR drop VDD 0.23%, VSS
0.26%.

The project's own checks on pass F10's final database. ``make scan-sim``
and ``make bist-netlist`` ran inside the run (every chain shifts its own
length; all 12 SRAMs pass after 14,195 core cycles and the injected faults
report). The run's top-level make was then stopped by mistake, with a
command meant for another build, so the rest ran afterwards in the same
clone and build, one after another:

- ``make reset-x``, ``make latency`` (30 link cycles, spread 0),
  ``make check-decap-spares`` (7 of 7; lowest window 4.63%) and ``make
  check-utilization`` (2 of 2; 52.47% at the scan stage) pass.
- ``make check-clock-tree`` fails only on the open net: ``1 loaded drivers
  without a wire: tie_spare_25_lo_1/L_LO`` at both corners. Every SRAM's
  lead now lies inside 0.6 to 1.0 ns at the slow corner, ``u_cm_mem`` at
  0.904 to 0.940 ns (1.011 ns on pass F9).
- ``make flat-timing`` fails: setup -1.543 ns inside the core (func and
  bist, slow); hold -0.292 ns in shift (slow) at ``link_valid`` to
  ``_41376_/GATE``, -0.058 ns inside the core (func slow) and -0.038 ns at
  the fast corner from ``ring_cs_n`` to ``u_cfg_ring.edge_count[6]``;
  boundary setup met (+0.249 ns at ``out_data[19]``, slow); and the same
  open net.

The recovery miss
~~~~~~~~~~~~~~~~~

``rst_n`` reaches the link and ring reset synchronizers through a
``set_max_delay`` of one core period. On pass F10 the path has two
antenna diodes on its 495 fF wire (``wire21760``) and its port buffer
``input18845`` is an ``sg13g2_buf_2`` (0.71 ns), where pass F9's was an
``sg13g2_buf_4`` (0.37 ns)::

    4.2356 ^ rst_n_branch_1/X (sg13g2_buf_4)
    4.8228 ^ hold22592/X (sg13g2_dlygate4sd3_1)
    5.5348 ^ input18845/X (sg13g2_buf_2)
    6.1406 ^ wire21760/X (sg13g2_buf_8)
    8.4320 ^ u_link_reset_sync_removal_delay22682/X (sg13g2_dlygate4sd3_1)
    -0.1566   slack (VIOLATED)

The open net
------------

Sign-off's extraction reads ``spare_25_lo_1`` in two parts: the branch to
the spare flop's ``D`` and ``SCD`` (``spare_25_flop`` at 65.28, 1,769.04
um in the west strip) has no resistor to the tie cell's ``L_LO`` and the
rest of the net. The router reported no marker, the wires in the DEF meet
at one point (67.68, 1,766.94 um) where a Via1, a Via2 and three Metal2
segments join, and LVS passes on the same layout, so the shape is
connected and the extraction misreads it. It is there already after the
first detailed route (``signoff run --only parasitics`` on
``5_2_route_before_diodes.odb``: the same net), and the trees change's
routed trial had one open net too.

The detailed route stage now extracts its layout as sign-off does, lists
the nets the extraction leaves open (``open_nets`` in
``flow/scripts/routed.tcl``, from OpenSTA's report of unannotated and
partly annotated drivers) and routes them again. Routed again as it was,
among the same wires, the net came out the same, wire for wire, and read
open again. A tie cell that drives an open net is therefore mirrored in
its row first (the site's symmetry allows it), which moves its output pin
by about 0.8 um. On pass F10's ``5_2_detail_route.odb`` (a build folder of
its own, 8 threads)::

    [stage] 1 open nets on sign-off's extraction: spare_25_lo_1
    [stage] tie_spare_25_lo_1 mirrored to R180
    [stage] open nets routed again: 0 router markers, 0 nets break the antenna rule
    [stage] 5_2_detail_route: sign-off's parasitics, SIGNOFF PARTIAL
    [stage] 0 open nets left on sign-off's extraction

The list was seen to fail on a bad input: it named this net on pass F10's
layout, where sign-off's parasitics check failed on it.

The ECO's scope
---------------

On passes F9 and F10 the ECO stage's setup repair by sizing changed 817
and 1,122 nets, whose reroute left 51 and 125 markers and read setup 0.5
to 0.6 ns worse than before the ECO, so neither layout was kept and the
hold, electrical and shift-hold repairs of the same stage were lost with
it. The stage now repairs no setup. It sizes up the buffers on recovery
paths that miss (``input18845`` above), repairs hold, delays shift hold
misses at clock gate inputs as at register inputs (``_41376_/GATE``, where
mode func leaves enough setup), and repairs slew and capacitance.

Useful skew (tried, not kept)
-----------------------------

The worst setup paths are logic depth in one stage whose next stage has
time to spare: weight lane 0's ``scaled_q`` misses by 1.45 ns on the
release layout while its output to the saturation has 2.76 ns, the
ambient share's ``high_product_q`` misses by 1.04 ns with 3.77 ns behind
it, CORDIC stage 7's ``x_out`` by 1.32 ns with 2.65 ns behind it (OpenSTA
on the release layout's sign-off extraction, D and Q pin slacks). A step
after the trees' first setup repair clocked such registers later through
chains of delay cells (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``
and an ``sg13g2_buf_4``) between their leaf and their clock pin, in rounds
on the placement estimate, registers under one gate and near each other
sharing a chain. Three trials on pass F10's trees (``4_2_cts.odb``, 4
threads), each taken through the global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers delayed, delay cells
     - Hold cells after the trees
     - Global route, after repair
   * - pass F10 (no skew)
     - 0
     - 221
     - -1.314 ns, TNS -101.7 ns
   * - targets on the placement estimate (input +0.9 ns, output margin 0.9 ns)
     - 388, 699
     - 575
     - -2.086 ns, TNS -72.9 ns
   * - offsets from a global route of the placed design
     - 619, 879
     - 976
     - -3.204 ns after the hold cells; stopped on 2 electrical violations
   * - the same, each delay held to its hold slack
     - 417, 565
     - 412
     - -2.254 ns, TNS -80.2 ns

TNS fell, but the worst paths got later, and the weight lanes'
``scaled_q[16]`` led every trial (lane 1 at -2.05 and -1.51 ns after the
timing repair of the first two, -2.25 ns at the end of the third; -1.06 ns
without skew). Lane 1's capture came 0.4 to 1.3 ns later, but its data
arrived 2.1 to 2.4 ns later than without skew, through a hold delay cell at
its own D pin on the second trial (``hold22774``, 0.674 ns) and through
slower gates of the multiplier once the hold cells and chains had moved
its cells. The placement estimate reads these paths up to 0.87 ns better
than sign-off (median 0.32 ns on pass F9's failing endpoints), so the
delays it picks do not hold after the route. The step was not kept.

Pass F11
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of e6d43f2, with
pass F10's core build copied in. Synthesis to the first detailed route
have the same inputs by content, so their stamps were keyed again to the
clone's paths and the stage databases dated in order, and the run starts
at the diode rounds. Two sub-makes of an earlier start of the same command,
stopped too late, ran global placement, detailed placement, scan stitching
and the trees once more in that build; each came out byte for byte the same
as pass F10's (compared by checksum), and the trees' repair they had begun
was taken back from pass F10.

The diode rounds came out as on pass F10, and the new step closed the
open net::

    [stage] 5_2_detail_route: sign-off's parasitics, SIGNOFF FAIL
    [stage] 1 open nets on sign-off's extraction: spare_25_lo_1
    [stage] tie_spare_25_lo_1 mirrored to R180
    [stage] open nets routed again: 0 router markers, 0 nets break the antenna rule
    [stage] 5_2_detail_route: sign-off's parasitics, SIGNOFF PARTIAL
    [stage] 0 open nets left on sign-off's extraction

The ECO stage, in its new scope, sized up ``input18845`` and
``rst_n_branch_1`` on the recovery path, put a delay cell on the GATE pin
of ``_41376_`` and its three clones, and repaired hold; in the session
every mode and corner met hold and no slew, capacitance or fanout limit
was broken. It changed 251 cells, and the reroute of 320 nets again left
Metal4 shorts to VDD and VSS in pair 2's pin band (x = 810 to 832 um, y =
1,079 to 1,094 um), on weight lane 0's ``weighted`` D nets (``_00984_``)
among others::

    [stage] repair: detailed route done, 42 router markers left, 18 nets over the antenna ratio
    [stage] ECO, func slow: setup WNS -1.553 ns, TNS -122.945 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] ECO, shift slow: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] the ECO's layout is not kept: router markers 0 to 120, nets over the antenna ratio 0 to 1, setup WNS -1.543 to -1.553

So the final layout is the detailed route's again, and its timing is pass
F10's. Sign-off of pass F11::

    SIGNOFF OPEN fireworm_core (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

parasitics (0 of 40,908 nets open) and clocks (link port registers 0.402
ns at the slow corner) pass; slack (setup -1.264 ns, hold -0.286 ns in
shift and -0.015 ns in func, recovery -0.157 ns) and electrical (one
capacitance pin, 302.1 fF) read as on pass F10. Routing, antenna, DRC
(862 rules), LVS, equivalence, bench, gate-level simulation, coverage
(99.74% of lines, 99.64% of branches), mutants (86.7%, 100% in control),
crossings, power (75.32 mW) and IR drop (0.42%, 5.0 mV) pass.

The chip around pass F11, in the same run::

    SIGNOFF OPEN fireworm_chip (not signed off): 26 passed; open: clocks, constrained, levels; not applicable: lock, frozen, rebuilt, faults, record

with setup +0.121 ns and hold +0.088 ns by the core's model, DRC, LVS,
power 99.22 mW and IR drop VDD 0.23% and VSS 0.26%; its clocks and
constrained rows fail as before on signoff 1.6d's one timing view of the
core for every mode. The project's own checks in the same run, on the
final database: scan-sim, bist-netlist, reset-x, latency (30 link cycles,
spread 0), check-decap-spares (lowest window 4.63%), check-utilization
and check-clock-tree pass, the last with every SRAM's lead inside 0.6 to
1.0 ns at the slow corner (0.623 to 0.970 ns) and every driver with
parasitics. flat-timing fails as on pass F10 (setup -1.543 ns inside the
core; hold -0.292 ns in shift at ``_41376_/GATE``, -0.058 ns inside the
core, -0.038 ns at the fast corner from ``ring_cs_n``), now with every net
annotated. ``runs/signoff.csv`` holds this run's figures of both levels.

The ECO's reroutes are now what stands between the repairs and the
layout: the stage's own timing of its rejected layout meets hold in every
mode and corner with no electrical violation, and its markers lie where
the router takes rerouted long nets on Metal4 across a bank's pin band.

ECO trials on pass F11's detailed route
---------------------------------------

The ECO stage was run alone (``make openroad-script
SCRIPT=flow/scripts/eco.tcl NUM_CORES=8``) on copies of pass F11's
``5_2_detail_route.odb`` and its three parasitics files, in a build folder
of its own. The final stage and sign-off were not run on its results.

On a routed layout, ``global_route`` in this OpenROAD build routes only
the nets without wires, in the tracks that the routed wires leave (a test
with four nets unrouted ends with ``Routed nets: 4``). The layer
adjustments then held back 10 to 30% of those leftover tracks once more.
At the channel mouths of tap pairs 2 and 3 that left no capacity, so the
ECO's global route of pass F11 overflowed 91 cells, 77 of them over the
SRAMs, where Metal4 holds nothing but their supply pins and obstruction::

    violation type: Horizontal congestion
        srcs: net:_00987_
        comment: capacity:0 usage:1 overflow:1
        bbox = (900.0000, 1101.6000) - (907.2000, 1108.8000) on Layer -

The nets routed there are long nets that lost their wires because a cell
on them was sized in place, such as ``_09955_`` (1,238 um, its driver
``_24468_`` from inv_1 to inv_2), ``_00984_`` and ``net18844`` (the
recovery path's ``input18845``). Their guides cross the top of pair 2's
even bank on Metal4 (``_09955_``: x = 806.4 to 813.6 um, y = 1,072.8 to
1,188.0 um), and the detailed router stepped down the bank's edge with
short Metal4 jogs on its ``VDD!`` and ``VSS!`` stripes::

    violation type: Short
        srcs: net:_09955_ net:VSS
        bbox = (814.4600, 1079.2550) - (814.6600, 1082.4850) on Layer Metal4

Each diode round routes its nets among the same leftovers, and the
markers grew from 42 to 81 and 120, repeated at the same places. The
detailed route stage routes every net at once with the whole of each
layer, so the same corner (its overflow at x = 900 to 907 um, y = 1,101.6
to 1,108.8 um) was resolved there.

``global_route_layers routed`` (070d0e2) drops the adjustments of Metal2
to Metal5 for the ECO's global route and its diode rounds. Routed again
on pass F11's ECO layout, the same 542 nets overflowed 94 cells with the
adjustments and one without. The trials also put a delay cell on a scan
data input that misses hold in shift (82c95c4). Trial 1 allowed a third
diode round (6e9daf5, taken back in 2ceb628). Trial 2 ran the scripts as
committed (0f4ca9b).

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed route (input)
     - Pass F11's ECO
     - Trial 1
     - Trial 2
   * - Overflowed cells in the ECO's global route
     -
     - 91
     - 1
     - 1
   * - Router markers after each route
     - 0
     - 42, 81, 120
     - 0, 0, 0, 0
     - 0, 0, 0
   * - Nets over the antenna ratio after each route
     - 0
     - 18, 5, 1
     - 21, 4, 1, 1
     - 21, 4, 1
   * - Setup WNS, func at the slow corner
     - -1.543 ns
     - -1.553 ns
     - -1.505 ns
     - -1.505 ns
   * - Worst hold WNS
     - -0.318 ns (shift, slow)
     - 0.000 ns
     - -0.006 ns (shift, fast)
     - -0.006 ns (shift, fast)
   * - Slew, capacitance and fanout violations, summed over modes and corners
     - 18
     - 0
     - 0
     - 0
   * - Layout kept
     -
     - no
     - no
     - no

Trial 2 ends::

    [stage] shift hold miss at u_estimator.res_wdata_q[0]$_DFF_P_/SCD (-0.007 ns): delay cell eco_shift_hold_5
    [stage] 539 changed nets, 321 of them lost their wires; global route done, 0 congested guides unmarked
    [stage] repair: detailed route done, 0 router markers left, 21 nets over the antenna ratio
    [stage] antennas2: detailed route done, 0 router markers left, 1 nets over the antenna ratio
    [stage] ECO, func slow: setup WNS -1.505 ns, TNS -89.426 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] ECO, shift fast: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS -0.006 ns, TNS -0.006 ns
    [stage] the ECO's layout is not kept: nets over the antenna ratio 0 to 1

The net left over the ratio is the one pass F11's ECO left:
``net23137``, which the design repair makes between ``fanout23138`` and
the mouth buffers ``mouth_210`` and ``mouth_211`` in the west strip. Its
Metal2 run of about 355 um reaches ``mouth_211/A`` (cumulative ratio
246.76 against 200) and joins the rest of the net only through Metal3.
The row around ``mouth_211`` has no free site for a diode while every
cell is held, so its diodes stand two rows away and the router joins them
to the driver's Metal2, never to that run. A third diode round therefore
changed nothing, the net routed again alone on trial 2's layout came out
with the same run (246.76), and ``repair_antennas -jumper_only`` on the
routed layout finds the net but inserts no jumper.

Two more figures moved on the ECO's own timing: ``u_cfg_ring.staging[19]``
misses hold by 0.006 ns in shift at the fast corner, and the output bus
reads setup -0.004 ns at the slow corner in the session with both corners
loaded (+0.037 ns before). Neither is part of the rule that keeps a
layout.

Next
----

Each item below is taken up in ``runs/core_twelfth_pass.rst``.

- The ECO's antenna repair: a gate whose long lower-layer run holds no
  diode (``net23137`` at ``mouth_211/A``) needs a diode site beside the
  gate or a route that joins the run to the driver on that layer, so that
  the ECO's hold, recovery and electrical repairs can be kept.
- Setup: the weight lanes' multiply, the ambient share's product and sum
  and the last CORDIC stages are logic depth. The weight lane's saturation
  stage holds almost no logic, so the multiply can be split across it at
  the same latency (an RTL change, with its report line). Useful skew
  needs delays chosen on routed parasitics and hold kept at the capture
  registers, which this pass's step did not have.
- Hold at the fast corner from ``ring_cs_n`` (flat timing, -0.038 ns).

Not run
-------

The useful skew step was not taken through the detailed route or
sign-off.
