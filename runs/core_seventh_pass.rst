Seventh routing pass of the core
================================

This pass starts from the sixth pass's netlist and floorplan (pass E5,
fc57ca4) and works on what pass E5's sign-off found: slew and capacitance
misses that the flow never saw, the clock checks, and the reset crossing's
entry. Every stage ran in OpenROAD 26Q2. Timing is at the slow corner with
5% derates and 255 ps of setup uncertainty, worst of both corners for
hold, except where a figure says "each corner alone".

Where pass E5's electrical misses came from
-------------------------------------------

Pass E5's global route ended its repairs with no slew, capacitance or
fanout violation on the estimate, and sign-off then found 202 pins over the
slew limit and 75 over the capacitance limit. The worst was ``net19232``,
a reset net on a ``sg13g2_buf_1`` (``fanout19233``, 300 fF allowed), at
775.6 fF extracted. Read again on pass E5's saved global route, the same
net estimated 473 fF: the step that changed it came after the last repair.
That step was the antenna repair at global route (jumpers, then diodes),
which reroutes nets, and which no report followed. Reported after it on
pass F3::

    [stage] design repaired again, round 1: 0 slew, capacitance and fanout violations
    [stage] antennas repaired: setup WNS -5.588 ns, TNS -206.653 ns, hold WNS -0.010 ns
    [stage] antennas repaired: 172 slew, capacitance and fanout violations

A slew repair after the antenna repair stops with ``[ERROR EST-0104]
inconsistent parasitics state`` (passes F1 and F2), both with and without a
fresh ``estimate_parasitics -global_routing`` between them. The antenna
repair therefore leaves the global route stage, and antennas are repaired
on the routed layout.

Estimate against extraction
---------------------------

Pass E5's global route estimate (``estimate_parasitics -global_routing``)
was compared net by net with sign-off's extraction at the slow corner
(OpenRCX with the kit's rules, capacitance unit 1.12 pF), on the 35,937
signal nets with two pins or more:

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Nets
     - Extracted over estimated, median
     - Sum over sum
   * - under 5 fF
     - 19,097
     - 0.64
     - 0.66
   * - 5 to 20 fF
     - 11,800
     - 0.88
     - 0.91
   * - 20 to 50 fF
     - 3,014
     - 1.07
     - 1.16
   * - 50 to 100 fF
     - 1,288
     - 1.23
     - 1.38
   * - 100 to 200 fF
     - 536
     - 1.30
     - 1.37
   * - over 200 fF
     - 202
     - 1.27
     - 1.26

The estimate overstates short nets, most of any logic path, and understates
long ones, where the slew and capacitance limits bind. A uniform scaling of
the slow corner's layer capacitance was tried and dropped: at 1.3 (pass F1)
setup after the trees' repair fell from -0.183 to -1.614 ns, at 1.12 with
0.88 at the fast corner (pass F2) to -1.182 ns, while pass E5's sign-off
had the same logic paths near zero (CORDIC stage 6 -0.48 ns, weight lane
-0.04 ns). The slew and capacitance repairs at global route now aim 20%
inside the limits instead (``GRT_REPAIR_MARGIN``).

Clock leaves and port registers
-------------------------------

Sign-off of pass E5 failed the clock-pin slew at typical (274 ps at
``u_link_reset_sync.q``, 150 ps allowed). The leaf ``clkbuf_link_a0_3``
drove seven registers spread over 1,134 um, from the link receiver at the
west edge to the output FIFO's read side in the east; 140 of 724 leaves
spanned more than 200 um. Splitting a tree's groups by count alone leaves
such leaves wherever a domain has a few registers at both ends. A leaf or
clock gate group wider than 300 um is now split by span, and its parts
hang as leaves of their own.

The link port registers spread 0.69 ns (``u_link_rx.capture_data[2]`` at
3.58 ns, mean 2.89 ns; 0.5 ns allowed). On pass F2 the capture registers'
clock gate had been hung on a leaf-level branch at 3.25 ns with six
repeaters to the west edge, and clocked them at 4.38 ns against the link
mean of 3.47 ns: the early branches had been taken by the gates hung
before it. Gates of port registers are now hung right after the gates of
macro clocks.

Sign-off configuration
----------------------

- The four rst_n synchronizer registers hang on the core root beside the
  pin, as the reset's chip-level window requires, and sign-off's port-skew
  check held them to the core's mean arrival (2.85 ns over in func). They
  are now listed under ``[[timing.offset]]`` with the reason. ``signoff
  run --only clocks`` on pass E5's layout then passes every core_clk
  port-skew item in every mode and corner.
- ``u_core_reset_sync.q`` was a source of the reset crossing's entry and
  matched no crossing in any mode. Removed, ``--only crossings`` passes all
  15 items on pass E5's layout, and the pending row goes.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Flow
     - After the trees' repair
     - Global route, first route
     - Global route, after repair
   * - F1
     - 5104bf5 (slow wire capacitance x1.3, leaves split by span)
     - -1.614 ns
     - -4.089 ns, 249 electrical violations
     - stopped with EST-0104 after the antenna repair
   * - F2
     - slow x1.12, fast x0.88, margin 20%
     - -1.182 ns
     - -2.302 ns, 177 violations
     - stopped with EST-0104
   * - F3a
     - no scaling, margin 20%, 4 threads
     - -0.486 ns
     - -1.509 ns, 188 violations
     - -2.490 ns, TNS -96.9 ns, 0 violations; -5.283 ns and 85 violations after the antenna repair
   * - F3b
     - no scaling, no margin, 4 threads
     - -0.486 ns
     - -1.509 ns, 188 violations
     - -2.566 ns, TNS -97.1 ns, 0 violations; -5.588 ns and 172 violations after the antenna repair
   * - F4
     - ced9705 (no antenna repair at global route, port gates hung early), 8 threads
     - -0.583 ns, TNS -3.2 ns
     - -1.382 ns, 173 violations, 138 overflowed edges
     - -1.668 ns, TNS -84.0 ns, hold met, 0 violations

Passes F3a and F3b differ only in the repair margin. Both lost about 1 ns
in the setup and hold repair at global route on weight lane 1 (-1.44 to
-2.49 ns in pass F3a); the path's 40 gates zig-zag over 330 um of the east
strip, and the repair's legalization moved some of them. That loss was not
found before pass F4 was routed.

Pass F4 routed and read by sign-off
-----------------------------------

Pass F4 (ced9705) was routed in detail and written out by ``make core`` at
8 threads, then read by ``signoff run signoff/fireworm_core.toml --only
routing,antenna,slack,clocks,electrical -j 10`` (SIGNOFF PARTIAL, not
recorded). The detailed route ended its 17 passes at 158 markers (147
shorts, 11 spacing), most of them Metal4 shorts to the supplies at the
banks' edges as on pass E5, where the first global route had overflowed 138
edges (43 on pass E5). Against pass E5's full sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Pass E5 (fc57ca4)
     - Pass F4 (ced9705)
   * - slew, slow corner
     - 202 pins, worst 4.90 ns
     - 41 pins, worst 2.80 ns (``_28083_/A``, 2.507 ns allowed)
   * - capacitance, slow corner
     - 75 pins, worst 775.6 fF
     - 33 pins, worst 386.6 fF (``fanout20921``, 300 fF allowed)
   * - clock-pin slew at typical
     - 274 ps at ``u_link_reset_sync.q``
     - passes (150 ps allowed)
   * - port skew, core_clk
     - 2.85 ns (rst_n synchronizers)
     - passes, the synchronizers listed as offset registers
   * - port skew, link_clk
     - 0.69 ns, 6 of 40 registers
     - 0.72 ns, 4 of 40 (``u_link_rx.capture_data[2]`` at 3.771 ns, mean 3.049 ns)
   * - setup, slow corner
     - -1.92 ns (BIST data broadcast), TNS -171 ns
     - -2.94 ns (weight lane 1), 377 endpoints, TNS -194.6 ns
   * - recovery, slow corner
     - met (+1.41 ns at the rst_n synchronizers)
     - -0.328 ns at ``u_core_reset_sync.stage1``
   * - hold
     - -0.088 ns (link_data[15], shift)
     - met in every mode and corner
   * - router markers (sign-off's rules)
     - 34 Metal4 shorts
     - 187 rule hits, 67 shorts by net (127 Metal4 shorts to the supplies)
   * - antennas
     - 74 nets after jumpers and diodes at global route
     - 240 nets, none repaired
   * - flow's own timing, func slow, each corner alone
     - -1.128 ns
     - -2.602 ns

The electrical misses fell to a fifth and the clock checks pass but for
the link port skew. Routing, antennas and setup went the wrong way:

- The recovery miss is structural. rst_n reaches the synchronizers'
  RESET_B through the test-mode reset distribution (``input18414``
  ``sg13g2_buf_2`` at 309 fF, ``wire21240`` at 870 fF, ``_25801_``
  ``sg13g2_inv_16`` at 954 fF, then the bypass gate ``_25806_``), 4.2 ns
  after the pin.
- Weight lane 1 carries the loss of the setup and hold repair at global
  route (above), and sign-off reads it 0.34 ns worse than the flow.
- The first route overflowed three times as many edges as pass E5's; the
  trees of this pass hold 1,363 pad buffers and 298 gate clones, against
  906 and 173.

Other checks on pass F4
-----------------------

- ``make check-clock-tree`` on the global route database: 11 of 12 macros
  lead their capture registers inside 0.6 to 1.0 ns; pair 3's even bank
  leads by up to 1.005 ns.
- ``make check-decap-spares`` on the global route database: decap total
  33.60%, spare area 2.49%, every spare check passes; decap fails in 21 of
  641 windows, the west strip's last site column at x = 110 um as before.

Pass E6: the SRAM grid and diodes after the route
--------------------------------------------------

Pass E5's 29 router markers stood where channel nets that the global route
sends over a bank on Metal5 had to climb there across the SRAM's pin edge.
The SRAMs obstruct all Metal4, and the macro grid put a VDD strap 0.89 um
inside the pin edge of every upright SRAM (2.49 um inside the region
memory's), with core straps 0.41 to 1.15 um outside some of them, so the
only way up ran through the supply pins. Each SRAM orientation now has its
own grid offset, which leaves 9 um inside the pin edge free of straps and
puts VDD nearest it, and the core grid keeps 3 um clear outside every SRAM
(52a6049). After the detailed route, diodes go to the gates of every net
over the antenna ratio, with the gap fill taken out and put back, and the
changed nets are routed again, up to three rounds (e7a7c1d).

Pass E6 is pass E5's flow (bee48f6) with these two changes, from the power
grid on, at 4 threads (``core_bank_edges.rst`` holds its record). Its
detailed route::

    route, 14 passes, 56 min     0 markers, 53 nets over the ratio
    round 1, 141 diodes, 58 min  0 markers, 10 nets
    round 2, 15 diodes, 28 min   0 markers, 0 nets

``signoff run signoff/fireworm_core.toml --only`` on pass E6's final
layout (three runs, PARTIAL, not recorded) passed routing (0 router
violations, 2.93 m of wire), antenna, LVS, DRC (0 violations), grid,
macros, power (64.48 mW) and IR drop (0.44%, 5.2 mV); each of routing,
antenna and LVS failed only on its pending row, which had nothing left to
cover on that layout. Slack, clocks and electrical were not run on pass
E6, whose global route still ends with the antenna repair that pass F3
showed to break the slew and capacitance limits.

Pass F5 joins both changes to pass F4's flow (e7a7c1d); it had reached the
detailed route when this record was written and is not reported here.

What is next
------------

The ECO stage (``make eco``, 99313bc) now runs through on pass E5's routed
layout but is not yet in the chain. It extracts and times each mode and
corner in sessions of their own (``extract.tcl``, ``routed_timing.tcl``),
repairs on the extracted parasitics, and reroutes the changed nets. At 4
threads in 70 minutes, each corner timed alone::

    [stage] round 1, func slow: setup WNS -0.858 ns, TNS -47.639 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] round 1, func slow: 8 slew, 6 capacitance and 0 fanout violations (14 with the diodes), 0 open nets
    [stage] round1: detailed route done, 65 router markers left, 103 nets break the antenna rule
    Error: eco.tcl, 366 16 slew, capacitance and fanout violations and 0 open nets remain after the ECO

Before it, pass E5's routed layout read setup -1.991 ns (TNS -233.4 ns)
and 172 slew and 78 capacitance pins at the slow corner. The reroute adds
router markers at the bank edges (29 to 65, before the SRAM grid of
52a6049), the guarded antenna round was rejected (162 markers), the pair 1
banks' ``A_BIST_EN`` slew (1.49 ns, 1.0 allowed) is not repaired, and shift
hold at ``link_data[15]`` (-0.176 ns) is timed but not repaired.
