Tenth routing pass of the core (release run)
============================================

This pass takes on what pass F8's sign-off left (``runs/core_ninth_pass.rst``):
setup at the slow corner, the slew and capacitance pins, the link port
registers' spread and the decap windows at the banks' edges. It is also
the release run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone with ``build/`` empty, which rebuilds both levels from the RTL, signs
them off and runs the project's own checks. Every stage ran in OpenROAD
26Q2 at its pinned thread count (10, and 14 from the detailed route on).

Why the routed estimate read light
----------------------------------

Pass F8's slew and capacitance misses and part of its setup loss appeared
only after the detailed route: the global route stage had repaired every
pin on its own estimate. That estimate times the global route's wires with
the platform's values per layer. Pass F8's final database (its DEF) and
sign-off's extraction of it (the SPEF of each corner) were read net by net,
wire length per layer and vias against the extracted capacitance and
resistance:

- Nets above 50 fF extracted at 1.29 times the global route's estimate of
  the same net (median), 2.27 times at the 90th percentile.
- Metal5 capacitance per um, extracted: 0.186 fF against 0.086 fF in the
  platform's values; Metal2 resistance 0.44 against 2.5 ohm per um. Vias
  came out at about 20 ohm and 0.22 fF each.
- Sign-off's three corners differ only in capacitance (slow 1.12, typical
  1.0 and fast 0.88 of each other's wires); resistance is the same at all
  three.
- SRAM input pins, whose limit is 0.595 ns, read up to 1.42 times the
  fitted estimate's slew, since their nets detour through the pin bands.

Most of pass F8's 79 slew and 28 capacitance misses at sign-off were SRAM
inputs (``A_BIST_ADDR``, ``A_DIN``, ``A_BIST_DIN``) driven by the mouth
buffers (``sg13g2_buf_2``), fanout buffers (``sg13g2_buf_1``) or scan
flops (``sg13g2_sdfrbpq_1``) straight into the pin band.

Two changes follow (49ea258):

- ``scripts/fit_layer_rc.py`` fits resistance and capacitance per um of
  Metal2 to Metal5 and per via, for each corner, by least squares over the
  routed nets, and writes ``flow/fireworm_core/layer_rc.tcl`` (generated;
  ``make layer-rc`` regenerates it from a final database and its SPEF).
  With the fitted values, nets above 50 fF read 1.088 times the estimate
  (median) and 1.338 at the 90th percentile, against 1.29 and 2.27. The
  fit stops on a point that does not parse, a file without nets and fewer
  than 1,000 nets (``make layer-rc-bad``).
- The global route stage times its estimate with the fitted values, and
  strengthens the drivers of SRAM inputs whose estimated slew exceeds
  0.40 ns (``MACRO_INPUT_SLEW``): a buffer or inverter below drive 8 is
  sized to 8, any other driver gets an ``sg13g2_buf_8`` beside it.

On pass F8's placement and trees (a preview in a build folder of its own,
flow of 49ea258 from the global route on), the first global route had no
overflow; before repair setup read -1.461 ns (TNS -273.7 ns, 135
endpoints) where the platform's values had read -1.396 ns (TNS -139 ns);
80 weak one-size gates were buffered, 50 SRAM input drivers sized to 8 and
25 buffered; after repair the estimate read -1.228 ns (TNS -84.3 ns) with
no slew, capacitance or fanout violation. The preview's later stages did
not finish: the machine was shut down during its detailed route.

Decap at the banks' edges
-------------------------

Pass F8 left 11 windows of 100 um under 4% decap (3.48 to 3.57%), each
holding 324 to 367 um2 of cells: the channel's first or last row, beside a
bank, and nothing else, with one or two of the grid's cells in it at a
pitch of 72 um. The grid now puts its cells at half the pitch in rows that
no row above or below covers over their whole span (8949a61); in this pass
that is 17 rows, the channels' rows beside the banks, and every 100 um of
such a row holds at least two whole cells.

Pass F9: the release run to its detailed route
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 8949a61 with
``build/`` empty. Synthesis gave the same netlist as pass F8 (27,422
cells, 2,025,320 um2). The stages' own lines::

    [stage] decap grid: 3862 sg13g2_decap_8 cells, 49050 um2, one every 72 um of row, half that in 17 rows at an edge
    [stage] setup WNS -0.029 ns, TNS -0.062 ns                      (detailed placement, placement estimate)
    [stage] slow link_clk: 328 sinks, insertion delay 3.208 to 4.426 ns, mean 3.427 ns, skew 1.218 ns
    [stage] hold repaired: setup WNS -0.627 ns, TNS -10.491 ns, hold WNS 0.000 ns (worst of both corners)

The global route, timed with the fitted layer values::

    [stage] global route: setup WNS -2.157 ns, TNS -801.549 ns, hold WNS -1.778 ns (worst of both corners)
    [stage] global route: 237 slew, capacitance and fanout violations
    [stage] SRAM inputs over 0.40 ns: 50 drivers sized to 8, 18 drivers buffered
    [stage] timing repaired: setup WNS -1.413 ns, TNS -97.563 ns, hold WNS 0.000 ns (worst of both corners)
    [stage] design repaired again, round 1: 0 slew, capacitance and fanout violations

The first global route ended with one overflowed Metal4 edge (GRT-0096:
``Metal4 ... 0 / 1 / 1``), where pass F8's had none, and the incremental
routes after each repair reported congestion (GRT-0115); those routes
write no congestion report of their own, so their count is not known.
The worst paths on the repaired estimate are weight lane 0's
``scaled_q[16]`` (-1.41 ns), CORDIC stage 7's ``x_out[20]`` (-1.26 ns)
and the ambient share's ``high_product_q[26]`` (-1.05 ns); ``link_clk``
meets (+0.11 ns at ``out_data[3]``). Against pass F8 (-0.967 ns on the
platform's layer values) the figure is heavier because the estimate now
reads the wires as sign-off extracts them, not because the layout is
worse: the detailed route's extraction below reads -1.452 ns, against
-1.550 ns on pass F8.

The detailed route and diode rounds (14 threads)::

    [stage] detailed route done, 0 router markers
    [stage] 204 nets break the antenna rule after the route
    [INFO GRT-0015] Inserted 365 diodes.
    [stage] antenna round 1: 0 router markers, 14 nets break the antenna rule
    [INFO GRT-0015] Inserted 21 diodes.
    [stage] antenna round 2: 0 router markers, 2 nets break the antenna rule
    [INFO GRT-0015] Inserted 5 diodes.
    [stage] antenna round 3: 0 router markers, 0 nets break the antenna rule

The ECO stage timed the detailed route on sign-off's extraction, each mode
and corner alone::

    [stage] detailed route, func slow: setup WNS -1.452 ns, TNS -57.942 ns, hold WNS -0.021 ns, TNS -0.031 ns
    [stage] detailed route, func slow: 2 slew, 4 capacitance and 0 fanout violations (24 with the diodes), 0 open nets
    [stage] detailed route, shift slow: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS -0.048 ns, TNS -0.079 ns

Pass F8's detailed route had read 73 slew and 29 capacitance violations
(142 with the diodes) in the same session: the fitted layer values and the
stronger SRAM input drivers took the electrical misses from 102 to 6 pins.
Hold now misses by up to 0.048 ns in ``shift`` (``_41376_/GATE``, the link
capture registers' clock gate, and two BIST address pins of pair 2's odd
bank) and 0.021 ns in ``func``.

The ECO's repair reached slow setup -1.278 ns and hold 0 with both corners
loaded, then its reroute of 817 nets left 21 markers, 36 and 51 after its
two diode rounds, and its own extraction read setup -1.928 ns::

    [stage] the ECO's layout is not kept: router markers 0 to 51, slew, capacitance and fanout violations 18 to 21, setup WNS -1.452 to -1.928

Its markers are Metal4 shorts to VDD and VSS in pair 2's pin bands (x =
815 to 861 um, y = 1,079 to 1,094 and 1,175 to 1,191 um), as on pass F8,
but on other nets: the D inputs of weight lane 0's ``weighted[0]``,
``[7]`` and ``[11]`` (``_00987_``, ``_00980_``, ``_00976_``) and a mouth
net of ``wire21442``. The ``weighted`` registers stand in the east strip
at y = 287 to 352 um, beside the channel that crosses to the CORDIC in the
west strip (their Q nets, ``b_y[*]``, feed it at x = 104 um), while the
gates that drive their D inputs stand at y = 1,255 to 1,285 um: each D net
runs 1,000 um down the east strip, and the ECO's resized drivers rerouted
them through the pin bands. How much of weight lane 0's setup this
placement costs was not traced in this pass.

Sign-off of pass F9
-------------------

``signoff run signoff/fireworm_core.toml -j 10 --record`` inside the
release run::

    SIGNOFF OPEN fireworm_core (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(The clone stands outside the project's usual place, so ``lock`` had
nothing to compare and reads N/A; it passed on pass F8's run from the
project's checkout.)

- slack: ``setup/func/slow_1p08V_125C: -1.1545 ns (at least 0),
  u_estimator.g_lane[0].u_weight_lane.excess_q[2]$_SDFF_PP0_/Q to
  u_estimator.g_lane[0].u_weight_lane.scaled_q[16]$_DFF_P_/D; 83 of 10598
  endpoints miss, by 27.74 ns in all`` (the same in bist);
  ``hold/shift/slow_1p08V_125C: -0.000355 ns (at least 0), link_valid to
  _41376_/GATE; 1 of 15250 endpoints miss``. Pass F8: setup -1.363 ns, 336
  endpoints, TNS -129.3 ns; hold met.
- clocks: ``port_skew/func/slow_1p08V_125C/link_clk: 0.87792 ns (at most
  0.5), u_link_rx.capture_data[2]$_DFFE_PP_/CLK at 4.03, mean 3.152; 4 of
  40 port registers over``; 0.578 ns at typical. Pass F8: 0.914 ns.
- electrical: ``slew/func/slow_1p08V_125C: 2 pins over; worst
  u_link_rx.fetch_data[0]$_DFFE_PP_/D 2.582 ns (at most 2.507)``;
  ``capacitance/func/slow_1p08V_125C: 4 pins over; worst
  u_tap_accum.u_pair2.sum_q[7]$_DFF_P_/Q 318.4 fF (at most 300),
  u_estimator.u_res_mem.macro/A_DOUT[7] 72.9 fF (at most 64)``; 1
  capacitance pin at typical. Pass F8: 78 slew and 27 capacitance pins.
- Passing: routing (0 of 40,899 nets open, no short or rule hit),
  antenna, DRC (862 rules), LVS (77,451 instances, 41,606 nets, 51
  ports), parasitics, equivalence and the RTL check, crossings, bench,
  gate-level simulation, coverage (lines 99.74%, branches 99.64%),
  mutants (86.7% of 30, 100% of 20 in control), power 74.74 mW, IR drop
  VSS 0.41% (4.97 mV) and VDD 0.35% (4.16 mV), macros, grid, exceptions,
  constrained and sdc.

The chip around pass F9, from the same run::

    SIGNOFF OPEN fireworm_chip (not signed off): 26 passed; open: clocks, constrained, levels; not applicable: lock, frozen, rebuilt, faults, record

Its slack passes (setup +0.112 ns at the slow corner, hold +0.090 ns at
the fast corner, by the core's timing model), and so do electrical,
routing, antenna, DRC (863 rules with density), LVS, power (98.64 mW) and
IR drop (VDD 0.23%, 2.73 mV; VSS 0.26%, 3.15 mV). Its clocks and
constrained rows stay on their 'tool:' reason in signoff 1.6d, and levels
on the core.

The project's own checks in the same run, on the final database:

- ``make scan-sim``: BENCH PASS, all 8 chains (536 and 537 flops) shift
  their own length.
- ``make bist-netlist``: all 12 SRAMs pass after 14,195 core cycles, and
  the injected faults report 020 and 800.
- ``make reset-x``: every control output known after reset (RTL).
- ``make latency``: 30 link cycles, spread 0, 1.0 depth beat per link
  cycle, as the bench says.
- ``make check-decap-spares``: 7 of 7 pass; every one of 641 windows holds
  4% decap or more (the lowest 4.66%), total 33.45%; spares 2.50%, every
  cell within 117.6 um of a complete group.
- ``make check-utilization``: 2 of 2 pass; 52.47% at the scan stage, 71.37%
  of the rows in logic and spares on the final database.
- ``make check-clock-tree``: fails on one of 13 items. The region memory
  ``u_cm_mem`` leads its 32 capture registers by 0.950 to 1.011 ns at the
  slow corner (0.6 to 1.0 ns); the other 11 SRAMs lie at 0.622 to 0.987
  ns, and every driver has parasitics. The trees aim at a lead of 0.90 ns
  on the placement estimate; the extraction reads up to 1.011 ns at
  ``u_cm_mem``. Pass F8 read 0.644 to 0.996 ns.
- ``make flat-timing``: fails. Setup -1.452 ns inside the core (func and
  bist, slow); hold -0.035 ns at the fast corner in func and bist from
  ``ring_cs_n`` to ``u_cfg_ring.edge_count[5]`` (TNS -0.312 ns), and
  -0.021 to -0.024 ns inside the core; boundary setup met everywhere
  (+0.293 ns at ``out_frame``, slow). The chip's sign-off, timing the
  core by its model, reads that boundary at +0.090 ns.

``make handoff`` then wrote all 19 views of both levels and their manifest
(``runs/release_manifest.txt``, a copy of the generated
``build/handoff/MANIFEST.txt``); the manifest calls the tree dirty, since
the one changed file is ``runs/signoff.csv``, which the run's ``--record``
writes.

After the release: the link capture registers' clock gate
---------------------------------------------------------

Read on pass F9's trees (``4_2_cts.odb`` of the release run, placement
estimate, slow corner), the link port registers' late three,
``u_link_rx.capture_data[0]`` to ``[2]``, clock 0.88 ns after the port
registers' mean (sign-off read 0.878 ns on the routed layout). They stand
at the west edge (x = 10 um, y = 370 um) behind the inferred clock gate
``_41376_``, and the link tree's top stands at the north-east corner
(928, 2,003 um), beside the link test clock mux. The gate hung on
``clkbuf_link_a0_0`` in the east strip (arrival 3.20 ns), and its branch
ran south and then across the bank column at y = 272 um, where the
repeaters can stand only at the crossing's ends: one stage of 818 um
added 0.32 ns. On the estimate's score that branch tied with one from the
tree's root (1.75 ns, 2,560 um away), and the shorter won.

The trees now hang the gates of port registers farthest from their tree's
top first, and try each on the estimate's best six tree buffers and on the
tree's root and its driver (which may take four such branches rather than
two), timing each trial and keeping the one whose registers' mean comes
nearest the target without passing it (``flow/scripts/cts.tcl``,
``hang_port_gate``). The other gates and the SRAM branches hang as before.

Trial on pass F9's ``4_1_scan.odb`` in a build folder of its own (4
threads), then the trees' repair, the shift-hold stage and the global
route (slow corner, each register's latest arrival):

.. list-table::
   :header-rows: 1

   * - Trees
     - Stage
     - Latest link port register after the mean
     - Link tree spread (all 328 sinks)
   * - pass F9 (release)
     - trees, placement estimate
     - +0.881 ns (``capture_data[2]``)
     - 1.218 ns
   * - first trial: trials only
     - trees, placement estimate
     - +0.818 ns (the root had no branch free)
     - 1.144 ns
   * - second trial: the roots may take four
     - trees, placement estimate
     - +0.589 ns
     - 0.792 ns
   * - third trial: farthest first (the change)
     - trees, placement estimate
     - +0.454 ns (``_41376_`` on ``clkbuf_link_root``)
     - 0.752 ns
   * - pass F9 (release)
     - global route (placement estimate of the clock nets)
     - +0.861 ns
     - 
   * - the change
     - global route (placement estimate of the clock nets)
     - +0.427 ns
     - 

The core and ring trees came out as before (core spread 3.438 against
3.437 ns, ring 0.338 ns in both).

The trial went on through the detailed route and diode rounds (4 threads).
Read on each detailed route with sign-off's slow extraction
(``5_2_detail_route_slow.spef``, which the ECO stage writes) by OpenSTA in
a session of its own, the latest of the link input registers (the 20
registers that the link pins reach) after their mean: +0.783 ns on the
release run's layout (sign-off, over its 40 port registers, read 0.878
ns), +0.399 ns on the trial's. That is this probe's figure, not
sign-off's; sign-off's own reading of the trial was not run. The margin to the 0.5 ns limit is small:
sign-off read 0.035 ns more than the trees' estimate on pass F8 (0.914
against 0.88 ns). This change comes after release 1.0 and is not in its
layout; its own routed pass and sign-off are still to come. The trial's
global route also ended with a hold miss of -0.365 ns at
``u_estimator.res_wdata_q[0]/SCD`` after its last electrical repair rounds
(the release run's global route ended with none), since no hold repair
follows those rounds.

After the release: hold repaired once more at the global route
--------------------------------------------------------------

The trial of the trees change above ran the global route stage of the
flow as it stood (4 threads) and ended with a hold miss::

    [stage] timing repaired: setup WNS -1.291 ns, TNS -98.781 ns, hold WNS -0.086 ns (worst of both corners)
    [stage] design repaired again, round 1: setup WNS -1.294 ns, TNS -98.935 ns, hold WNS -0.365 ns (worst of both corners)

at ``u_estimator.res_wdata_q[0]/SCD`` (func, 3.11 ns required). The stage's
hold repair runs before its cells are legalized and routed again, and the
electrical rounds after it move more cells, with no hold repair to
follow; the release run happened to end at 0. The stage now repairs hold
once more after the electrical rounds, routes the changes, and runs one
more electrical round if the hold cells broke a limit. The same trial
from the same ``4_4_shift_hold.odb`` at the same 4 threads::

    [stage] design repaired again, round 2: setup WNS -1.294 ns, TNS -98.935 ns, hold WNS -0.365 ns (worst of both corners)
    [stage] hold repaired again: setup WNS -1.314 ns, TNS -99.165 ns, hold WNS 0.000 ns (worst of both corners)
    [stage] hold repaired again: 2 slew, capacitance and fanout violations
    [stage] design repaired after the hold cells: setup WNS -1.314 ns, TNS -101.685 ns, hold WNS 0.000 ns (worst of both corners)
    [stage] design repaired after the hold cells: 0 slew, capacitance and fanout violations

Hold closes on the estimate for 0.020 ns of setup. The trial without this
change went on to its detailed route, where sign-off's extraction read
hold -0.668 ns (slow) and -0.388 ns (fast) with one open net and four
nets over the antenna ratio after three diode rounds; with this change,
that pass has not been routed.
