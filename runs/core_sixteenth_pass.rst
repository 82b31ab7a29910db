Sixteenth routing pass of the core
==================================

Pass F16 is a clean build of 63e859d: a clone with ``build/`` empty, every
stage from synthesis at the pinned thread counts, then the steps of ``make
signoff SIGNOFF_FLAGS=--record`` (``make core``, ``make core-sources``, the
core's sign-off, ``make chip-gds``, the chip's sign-off after the core's
run had written its report, and the own checks). The RTL is that of
4752dee. Commit 63e859d differs from 9f25709 only in the ECO stage
(``flow/scripts/eco.tcl``), so every stage before it is that of 9f25709.

Stages before the ECO
---------------------

The trees and the global route give the figures of pass F14's run to the
last digit::

    [stage] setup repaired again: setup WNS -0.724 ns, TNS -7.324 ns, hold WNS 0.000 ns (worst of both corners)
    [stage] global route: setup WNS -1.786 ns, TNS -263.738 ns, hold WNS -1.894 ns (worst of both corners)
    [stage] timing repaired: setup WNS -1.812 ns, TNS -128.612 ns, hold WNS 0.000 ns (worst of both corners)

The detailed route differs from pass F14's. It leaves one Metal5 short,
between ``net31162`` and ``net33254`` at (418.1, 2444.7) um, which the
router's 16 passes and the three diode rounds keep in place (the stage took
3 h 27 min, most of it one worker at a time on the last tiles of each diode
round)::

    [stage] detailed route done, 1 router markers
    [stage] 184 nets break the antenna rule after the route
    [stage] antenna round 1: 1 router markers, 21 nets break the antenna rule
    [stage] antenna round 2: 1 router markers, 10 nets break the antenna rule
    [stage] antenna round 3: 1 router markers, 4 nets break the antenna rule
    [stage] 0 open nets on sign-off's extraction

On sign-off's parasitics of the detailed route, setup reads -1.723 ns
(func and bist, slow), hold -0.196 ns in shift at the link capture
registers' clock gate, and six pins break the capacitance limit: five
register outputs and ``u_cm_mem`` ``A_DOUT[16]``.

The ECO
-------

The ECO stage (``make eco``) works on sign-off's own parasitics of the
detailed route. On this pass::

    [stage] u_estimator.u_cm_mem.macro/A_DOUT[16] breaks a limit: buffered by eco_macro_out_133392 (sg13g2_buf_8) at 358.19 2442.27 um
    [stage] 32 gates on failing setup paths sized up, both corners loaded: slow setup -1.683 ns (TNS -49.169 ns), hold 0.000 ns; ...
    [stage] 20 registers on 11 leaf nets clocked late, both corners loaded: slow setup -1.146 ns (TNS -38.458 ns), hold -0.079 ns; ...
    [stage] hold repaired, both corners loaded: slow setup -1.137 ns (TNS -38.320 ns), hold 0.000 ns; ...
    [stage] shift hold miss at _41017_/GATE (-0.196 ns): delay cell eco_shift_hold_1
    [stage] shift hold miss at _41017__clone56/GATE (-0.080 ns): delay cell eco_shift_hold_2
    [stage] 2 nets on the detailed route's markers routed anew: net31162, net33254
    [stage] repair: detailed route done, 0 router markers left, 7 nets over the antenna ratio
    [stage] antennas1: detailed route done, 0 router markers left, 1 nets over the antenna ratio
    [stage] antennas2: detailed route done, 0 router markers left, 1 nets over the antenna ratio
    [stage] mouth_241/A over the antenna ratio (2.23 times the limit): sg13g2_buf_2 to sg13g2_buf_8, gate area 0.213 to 0.725 um2
    [stage] sizing1: detailed route done, 0 router markers left, 0 nets over the antenna ratio
    [stage] ECO, func slow: setup WNS -1.120 ns, TNS -38.416 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] ECO, func slow: 0 slew, 0 capacitance and 0 fanout violations (19 with the diodes), 0 open nets

Every mode and corner of the ECO's layout, timed alone, meets hold and has
no pin over a limit, no open net, no router marker and no net over the
antenna ratio, so the layout is kept.

- Five register outputs over 300 fF went to drive 2
  (``u_link_rx.link_count[1]``, ``u_phase_amp.c_depth[4]``, lane 1's
  ``weighted[6]``, ``u_estimator.token_q[4]``, pair 4's ``sum_q[2]``).
- The SRAM output ``u_cm_mem`` ``A_DOUT[16]`` drives one register over a
  long wire (66.74 fF at sign-off without the buffer, 64 fF allowed). A
  macro has no stronger cell, so a ``sg13g2_buf_8`` at the pin now takes
  the net's load; the pin had 2.83 ns of setup slack.
- The late clocks went to 11 of CORDIC stage 7's ``x_out``, 4 of weight
  lane 0's ``scaled_q``, and 5 of the ``z_out`` of CORDIC stages 3 and 4.
- The two nets of the detailed route's short lost their wires and were
  routed anew with the ECO's changed nets; no marker is left.

Sign-off
--------

The core's sign-off (``signoff run signoff/fireworm_core.toml -j 10
--record``) ran before the SRAM pin's row was in ``signoff/pending``::

    FAIL  electrical   25 of 28 items passed, 434 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_estimator.u_cm_mem.macro/A_DOUT[17] 64.55 fF (at most 64)
    OPEN  slack        61 of 63 items passed, 440 s
        fail setup/func/slow_1p08V_125C: -0.76056 ns (at least 0), u_phase_amp.g_cordic[6].u_stage.y_out[21]$_DFF_P_/Q to u_phase_amp.g_cordic[7].u_stage.x_out[21]$_DFF_P_/D; 50 of 10496 endpoints miss, by 12.39 ns in all
    PASS  routing      5 of 5 items passed, 528 s
    PASS  lvs          11 of 11 items passed, 762 s
    PASS  drc          3 of 3 items passed, 1452 s
    SIGNOFF FAIL fireworm_core (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The same pin reads 58.1 fF at typical and 51.67 fF at the fast corner.
Hold is met in every mode and corner (worst +0.049 ns, fast), the link
port registers spread 0.361 ns at the slow corner (0.5 allowed), clock pin
slew is 99.5 ps, power 65.39 mW and IR drop 0.278%. Antenna, routing,
DRC, LVS, equivalence, bench, gate-level simulation, coverage (99.75% of
lines, 99.66% of branches) and mutants pass. With the pin's row added to
``signoff/pending``, a second run of the same layout into a folder of its
own (``--out``, not recorded) ends::

    SIGNOFF OPEN fireworm_core (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The chip's build (``make chip-gds``) ran around the core's views, beside
the core's sign-off. The chip's sign-off (``signoff run
signoff/fireworm_chip.toml -j 10 --record``) started after the core's run
had written its report, so DRC and LVS black-box the core on its run's
passing DRC and LVS, and power counts the core::

    PASS  lvs          23 of 23 items passed, 755 s
    PASS  drc          3 of 3 items passed, 1531 s
    SIGNOFF OPEN fireworm_chip (not signed off): 26 passed; open: clocks, constrained, levels; not applicable: lock, frozen, rebuilt, faults, record

Its setup is +0.675 ns and hold +0.120 ns, power 89.32 mW (with the
core's 65.39 mW) and IR drop 0.229% on the worse rail. The two 'tool:'
rows fail as before with signoff 1.6d, and levels is open on the core.

The own checks on the same layout (``make scan-sim``, ``bist-netlist``,
``reset-x``, ``latency``, ``check-decap-spares``, ``check-utilization``,
``check-clock-tree``, ``reset-x-netlist`` and ``flat-timing``) pass but
flat timing::

    FAIL  func slow setup: WNS -1.120 ns, TNS -38.416 ns
    FAIL  func fast hold: WNS -0.018 ns, TNS -0.018 ns
    note  func fast boundary hold: worst through u_core/ring_din, -0.018 ns from ring_din to u_core/u_cfg_ring.shift[0]$_DFF_P_/D
    PASS  shift slow hold: WNS 0.000 ns, TNS 0.000 ns

The hold miss lies on the chip's path from the ``ring_din`` pad into the
core's configuration ring; the chip's sign-off times the core by its
Liberty view and reads hold met (+0.120 ns). The SRAM clocks lead their
capture registers by 0.660 to 0.944 ns at the slow corner, the lowest
decap window holds 4.82%, spares are 2.58% of the cell area, the free rows
are 52.39% full at the scan stage, every chain shifts its own length on the
final netlist, all 12 SRAMs pass BIST on it, and no control output is
unknown after reset, on the RTL or on the chip's netlist around the core's
final netlist. The latency from a pin trace is 30 link cycles for every
beat.

What is left
------------

Setup at the slow corner is the one miss of the core. The worst path is
CORDIC stage 7's, from ``g_cordic[6]`` ``y_out[21]`` to ``g_cordic[7]``
``x_out[21]``, whose capture register is already clocked late; its
launching register has no slack of its own to give, so the next step is
fewer logic levels in the CORDIC's sign-controlled adds within the 52%
rule.

What was not run
----------------

No stage was run twice to compare its databases in this pass. The build
was made once, on one machine, at the pinned thread counts. The ECO's
timing with both corners loaded, after its layout is saved, stopped on a
stale timing pin (``ECO: no timing with both corners loaded``), so the
ECO's log gives no output bus figure; the final timing of each mode and
corner and both sign-offs time the same layout. A margin at SRAM outputs,
which would buffer ``A_DOUT[17]`` too, was not run, and neither was a
delay at the chip's ``ring_din`` input.
