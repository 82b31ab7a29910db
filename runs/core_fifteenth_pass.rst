Fifteenth routing pass of the core
==================================

Pass F15 is pass F14's detailed route (``runs/core_fourteenth_pass.rst``)
with a new ECO stage (a69926b). Pass F14 had left setup at -1.503 ns at
sign-off and -1.813 ns in the flow's own timing, against the best figure
listed before the output FIFO mends (pass F12: -1.248 ns at sign-off,
-1.527 ns in flat timing).

Cause
-----

The worst paths of pass F14's routed layout were weight lane 0's multiply
(``excess_q`` to ``scaled_q``) and the CORDIC's seventh stage (``x_out``).
Both begin with weak gates on long routed wires, sized at the global route
against estimated wires::

     7    0.107    0.677    0.670    4.636 ^ fanout31409/X (sg13g2_buf_1)
     1    0.055    0.617    0.792    5.428 v _31784_/Y (sg13g2_nand2_1)
     2    0.032    0.493    0.642    6.070 ^ _31786_/Y (sg13g2_xnor2_1)

Both end at registers whose own outgoing paths had time to spare. On pass
F14's detailed route, with sign-off's parasitics (OpenSTA, D and Q pin
slacks, both corners loaded):

.. list-table::
   :header-rows: 1

   * - Register
     - Setup at D
     - Slack of the paths it launches
     - Hold at D
   * - ``g_lane[0].u_weight_lane.scaled_q[15]``
     - -1.813 ns
     - 6.731 ns
     - 0.558 ns
   * - ``g_cordic[7].u_stage.x_out[20]``
     - -1.648 ns
     - 4.919 ns
     - 0.250 ns
   * - ``g_cordic[3].u_stage.z_out[19]``
     - -1.257 ns
     - 6.603 ns
     - 0.382 ns

Fix
---

The ECO stage (``flow/scripts/eco.tcl``) gained two steps ahead of its hold
repair, both on sign-off's own parasitics of the detailed route:

- Each gate after the launching register on a core clock path that misses
  by more than 0.3 ns, with an output slew over 0.15 ns, goes to its next
  drive (a buffer or inverter to drive 8). Two rounds sized 24 gates.
- Each register still missing by more than 0.8 ns, whose launched paths
  keep 1 ns beyond the delay and whose D input keeps 0.15 ns of hold, is
  clocked later by a delay cell between its leaf net and its clock pin
  (``sg13g2_dlygate4sd3_1`` where the leaf's worst register misses by more
  than 1 ns, else ``sg13g2_dlygate4sd2_1``). The same cell goes on its scan
  input, so that shift hold from the register before it in its chain is
  kept. 23 registers on 12 leaf nets took it: 11 of CORDIC stage 7's
  ``x_out``, 6 of weight lane 0's ``scaled_q`` and 6 of the ``z_out`` of
  stages 3 and 4.

Useful skew tried at the clock tree stage (``runs/core_eleventh_pass.rst``)
delayed hundreds of registers on the placement estimate, and the worst
paths got later. Here the delays are few, chosen on the routed layout's
extraction, and every other cell stays where the route left it.

Results
-------

``make eco`` in pass F14's clone with the scripts of a69926b (the running
copy of ``eco.tcl`` differed from the commit in comments only), at the
pinned thread counts::

    [stage] 24 gates on failing setup paths sized up, both corners loaded: slow setup -1.633 ns (TNS -50.128 ns)
    [stage] 23 registers on 12 leaf nets clocked late, both corners loaded: slow setup -1.096 ns (TNS -38.834 ns), hold -0.068 ns
    [stage] hold repaired, both corners loaded: slow setup -1.086 ns (TNS -38.685 ns), hold 0.000 ns
    [stage] 103 new and changed cells legalized among 43730 held ones
    [stage] 235 changed nets, 162 of them lost their wires; global route done, 0 congested guides unmarked
    [stage] repair: detailed route done, 0 router markers left, 6 nets over the antenna ratio
    [stage] antennas1: detailed route done, 0 router markers left, 4 nets over the antenna ratio
    [stage] antennas2: detailed route done, 0 router markers left, 3 nets over the antenna ratio
    [stage] sizing1: detailed route done, 0 router markers left, 0 nets over the antenna ratio
    [stage] ECO, func slow: setup WNS -1.287 ns, TNS -42.471 ns, hold WNS 0.000 ns, TNS 0.000 ns

The core's sign-off (``signoff run signoff/fireworm_core.toml -j 10
--record`` in the pass's clone, after ``make core``) passes every check but
slack, which stays open on setup alone::

    OPEN  slack        61 of 63 items passed, 304 s
        fail setup/func/slow_1p08V_125C: -0.90968 ns (at least 0), u_phase_amp.g_cordic[6].u_stage.y_out[21]$_DFF_P_/Q to u_phase_amp.g_cordic[7].u_stage.x_out[21]$_DFF_P_/D; 51 of 10496 endpoints miss, by 14.64 ns in all
    PASS  clocks       21 of 21 items passed, 435 s
    SIGNOFF OPEN fireworm_core (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Hold is met in every mode and corner (worst +0.046 ns at the fast corner,
pass F14: +0.055 ns). The delay cells give the highest clock pin slew,
99 ps at typical at ``scaled_q[14]`` (150 ps allowed; pass F14: 62 ps).
Routing, DRC, LVS, antenna, electrical (closest pin ``u_cm_mem``
``A_DOUT[16]`` at 63.96 fF of 64), equivalence, bench, gate-level
simulation, coverage, mutants, power (65.41 mW) and IR drop (0.279%) pass.

The chip's build (``make chip-gds``) ran around the core's new views. Its
sign-off (``signoff run signoff/fireworm_chip.toml -j 10 --record``) started
after the core's run had written its report, so DRC and LVS black-box the
core on its passing run and power counts the core::

    SIGNOFF OPEN fireworm_chip (not signed off): 26 passed; open: clocks, constrained, levels; not applicable: lock, frozen, rebuilt, faults, record

Its setup is +0.662 ns and hold +0.144 ns, power 89.34 mW (the core's
65.41 mW and the pads' 23.89 mW), IR drop VDD 0.199% and VSS 0.230%. DRC
(863 rules with density, 1,482 s) and LVS pass. The two 'tool:' rows fail
as before with signoff 1.6d, and levels is open on the core.

The own checks on the same layout (``make scan-sim``, ``bist-netlist``,
``reset-x``, ``latency``, ``check-decap-spares``, ``check-utilization``,
``check-clock-tree``, ``reset-x-netlist`` and ``flat-timing``) pass but
flat timing, which misses only the core's setup::

    FAIL  func slow setup: WNS -1.287 ns, TNS -42.471 ns
    PASS  func slow hold: WNS 0.000 ns, TNS 0.000 ns
    PASS  shift fast hold: WNS 0.000 ns, TNS 0.000 ns

The SRAM clocks lead their capture registers by 0.643 to 0.944 ns at the
slow corner, the lowest decap window holds 4.82%, spares are 2.58% of the
cell area, and every chain shifts its own length on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass F12 (listed best)
     - Pass F14 with its ECO
     - Pass F15
   * - setup at sign-off, slow, func and bist
     - -1.248 ns, 84 endpoints
     - -1.503 ns, 52 endpoints
     - -0.910 ns, 51 endpoints
   * - flat timing, setup inside the core
     - -1.527 ns
     - -1.813 ns
     - -1.287 ns
   * - hold at sign-off, worst
     - +0.048 ns
     - +0.055 ns
     - +0.046 ns

The route left the worst path, CORDIC stage 7's ``x_out[21]``, 0.2 ns
later than the session had estimated before legalization: its inverter
``_28750_``, sized from drive 1 to 8, loads the ``xnor2_1`` before it with
44 fF (0.545 ns), and its delay cell gave the clock 0.54 ns. Sizing such an
inverter to drive 4 only, or a second delay cell on that leaf, would take
more, but neither was run.

What is left
------------

On pass F15's final layout with its own extraction (OpenSTA, both corners
loaded, D and Q pin slacks), the late-clocked registers of CORDIC stage 7
that still miss have no hold left to give, and the register that launches
the worst path has no slack of its own:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup at D
     - Slack of the paths it launches
     - Hold at D
   * - ``g_cordic[7].u_stage.x_out[21]``
     - -1.287 ns
     - 4.321 ns
     - 0.039 ns
   * - ``g_cordic[7].u_stage.x_out[18]``
     - -1.062 ns
     - 3.794 ns
     - 0.019 ns
   * - ``g_cordic[6].u_stage.y_out[21]``
     - -0.738 ns
     - -1.287 ns
     - 0.394 ns

A later clock at those registers would need hold cells at their D inputs,
which lengthen the same paths, so the next step is fewer logic levels in
the CORDIC's sign-controlled adds within the 52% rule.

What was not run
----------------

Placement, the trees and the routes were not run again: pass F15 reuses
pass F14's databases up to the detailed route, byte for byte. The core's
supply feed points (``make core-sources``) were not generated again, since
the chip's grid has not changed since pass F14.
