Core pass F17: the ECO's limit listing and the derated timing views
===================================================================

Pass F17 is a trial of three flow changes on pass F16's layout, not a
recorded pass. It starts from pass F16's detailed route
(``5_2_detail_route.odb`` of the clean build of 63e859d, in the same clone
folder) and runs the ECO stage, the final stage, the views, the core's
sign-off, the chip and the own checks again. The figures that
``runs/signoff.csv`` and the README's table give stay pass F16's.

Changes under trial
-------------------

- e38d960, ECO stage. ``report_check_types -violators`` leaves out a pin
  that breaks its limit by less than OpenSTA's fixed tolerance, about
  1 fF: pass F16's ``u_cm_mem`` ``A_DOUT[17]`` read 64.78 fF against
  64 fF in the flow's own timing of both the detailed route and the ECO's
  layout, and no listing named it. ``flow/scripts/limits.tcl`` lists the
  worst pins of each check without that filter and judges each slack
  itself; pins within 2% of a slew or capacitance limit are repaired too.
  ``make limits-check`` shows the filter missing a pin 0.5 fF over.
- 754c00a, timing views. ``write_timing_model`` leaves the derates out of
  the inputs' setup and hold arcs. ``flow/scripts/view_checks.tcl`` times
  each check again with and without them, and ``view_derates.py`` writes
  the derated values after matching the others to the model.
- 6766b16, chip flow. A delay cell on ``ring_din`` at the core's pin,
  and a diode at each delay cell's input.

The chip configuration is also read by the core's floorplan stage. Its
stamp changed with the delay list, and the stage, run again, wrote a
database identical to pass F16's (md5 5687baaa). The later stages up to
the detailed route were then taken as pass F16's.

Results
-------

ECO stage (``build/fireworm_core/logs/5_3_eco.log``):

- The detailed route's timing now counts 7 capacitance violations at the
  slow corner, where pass F16's counted 6; the seventh is ``A_DOUT[17]``.
  Ten pins are over a limit or within 2% of it.
- The ECO sized eight drivers: the five register outputs of pass F16,
  ``_38518_`` (``inv_1`` to ``inv_8``), ``fanout29550`` (``buf_1`` to
  ``buf_8``) and ``mouth_56`` (``buf_2`` to ``buf_8``, the driver of
  ``A_BIST_MEN`` of ``u_tap_accum.u_pair1.u_bank_even``, 1.2% under its
  slew limit). It buffered ``A_DOUT[16]`` and ``A_DOUT[17]`` of ``u_cm_mem``.
- As in pass F16: 20 registers clocked late, two shift hold delay cells,
  the two nets of the detailed route's short routed anew, antennas 4 to 0.
- On sign-off's parasitics of its layout: setup -1.121 ns (pass F16:
  -1.120 ns), hold met in every mode and corner, no slew, capacitance or
  fanout violation, no open net.

Core sign-off, into a folder of its own: SIGNOFF FAIL, 25 checks pass.

- electrical: every pin within its limit. The check fails only on the
  ``fireworm_core:electrical`` row of ``signoff/pending``, which no longer
  covers a miss.
- slack: setup -0.7614 ns at the slow corner in func and bist (pass F16:
  -0.761 ns), the same CORDIC stage 7 path, 50 endpoints, -12.29 ns in
  all; hold +0.049 ns.
- clocks fails, a new miss: the clock pin of
  ``u_estimator.g_lane[0].u_weight_lane.scaled_q[13]`` has a slew of
  159.43 ps at the typical corner, against 150 ps, in every mode. That
  register is one of the 20 that the ECO clocks late through a
  ``sg13g2_dlygate4sd3_1`` on its clock pin. The ECO judges no clock pin
  slew, and its own timing loads the slow and fast corners only. The delay
  cell stands where it stood in pass F16, at (1016, 1072) um, but the
  ECO's route of its output net reads 33.2 fF of wire at the typical
  corner, against 13.4 fF in pass F16: the router took a longer way there.
  This is not mended. The ECO's own timing should judge clock pin slew as
  sign-off does, and route such a net again, or drive the pin from a
  stronger cell after the delay.
- Power 65.38 mW. Routing, DRC, LVS, antenna and IR drop pass as on pass F16.

Timing views: each corner's 86 input checks matched the model without
derates, to 0.01 ps. With the derates the largest change is +0.509 ns at
the slow corner (``ring_cs_n`` setup, falling). At the fast corner,
``ring_din``'s hold arc goes from -0.209 to -0.084 ns.

Chip: the first chip build stopped at its detailed route. The new net from
the ``ring_din`` pad to the delay cell broke the antenna rule, at a ratio
of 220 against 200 on Metal2 and Metal3. The next section gives the rerun,
with a diode at the delay cell's input.

Own checks on this pass's final netlist and parasitics: scan-sim,
bist-netlist, check-decap-spares, check-utilization, check-clock-tree (all
12 SRAM leads between 0.660 and 0.944 ns at the slow corner) and
reset-x-netlist pass.

Chip and flat timing
--------------------

``make chip-gds`` of 6766b16 around this pass's views:

- three delay cells on two core inputs (two on ``ring_cs_n``, one on
  ``ring_din``) and 52 antenna diodes;
- no router violation and no antenna violation;
- no slew or capacitance violation after extraction;
- a sealed and filled GDS.

``make flat-timing`` on this layout:

- Hold is met in every mode and corner. The worst boundary hold, at the
  fast corner in ``func`` and ``bist``, is +0.220 ns through ``ring_din``
  to ``u_cfg_ring.shift[0]``. Pass F16 read -0.018 ns there.
- Setup misses inside the core by -1.121 ns in ``func`` and ``bist`` at
  the slow corner (TNS -38.26 ns). That is 1 ps worse than pass F16, and
  is the flow's extraction of the core's own miss.
- Shift passes. The output bus has +0.775 ns of setup at the slow corner.

The chip's sign-off, into a folder of its own after the core's run, with
the derated views: SIGNOFF FAIL, 26 checks pass.

- Setup passes at +0.675 ns, and hold at +0.179 ns.
- DRC and LVS pass with the core black-boxed. Electrical passes, and so
  does power (89.31 mW).
- The record check fails on the cell area, 850.95 um2 against the 818.29
  recorded for pass F16. The delay cell and the three new diodes account
  for it, and nothing was recorded.
- Open as before: levels, and the two 'tool:' rows (clocks, constrained),
  retried here on signoff 1.6d with the same result.

A weakness found on the way
---------------------------

The scan stage's database is not a function of its input alone. From the
same floorplan database (md5 5687baaa), it gave:

- b0ec4f7d in pass F16's clean build;
- 42e76500 in a build in a clone at another folder;
- 627f8cdc in four later runs, three of them with the build folder
  outside the clone.

The stage's log lines are the same in all of them. The differing bytes
are object identifiers, so ``scan_replace`` orders its work by something
other than the netlist. The global placement and every stage after it
follow that database. So a clean build of one commit can give a different
layout from pass F16's: pass F14's global placement (md5 41145d52) is the
one that the second variant gave. The cause is not found. Until it is,
each record names the build from which it comes.

Not run
-------

- The core's ``fireworm_core:electrical`` row is not taken out, and no run
  was recorded, since the clock slew miss fails the core's sign-off.
- The budgets of the core's inputs are unchanged. ``ring_din`` and
  ``ring_cs_n`` count from the mean ``ring_clk`` arrival at the core's
  registers. So the level above must deliver them no earlier than
  0.11 ns before that arrival.
  - In pass F16's flat timing at the fast corner, ``ring_clk`` reaches
    the reference register ``u_cfg_ring.held[87]`` 1.370 ns after the
    chip's pin, and ``ring_din`` reaches the core's pin at 0.092 ns. The
    chip does not keep that budget.
  - Hold there rests on the delay cells that the core's shift-mode
    repair put on the path (about 0.95 ns), which the core's own
    ``func`` timing does not need.
  - The same budgets' derivation takes both pads at the slow corner's
    delays, while at the fast corner the ``ring_clk`` pad, with its larger
    load, is 0.034 ns slower than the data pads.
  - Moving these inputs to the core's pin, as ``rst_n`` and the link bus
    are, changes every stage from synthesis on, and waits for a full
    build.
