Twelfth routing pass of the core
================================

Pass F11's sign-off (``runs/core_eleventh_pass.rst``) left setup at
-1.264 ns in 93 endpoints, and its ECO's layout, which met hold, recovery
and the electrical limits, was rejected for 120 router markers. This
record covers a retiming of the RTL that was built to synthesis and not
kept, a reading of where the failing paths lie, and pass F12.

Retiming in the RTL (not kept)
------------------------------

The groups of failing endpoints at sign-off, worst slack first::

    -1.264 ns  u_estimator.g_lane[0].u_weight_lane.scaled_q   (lane 1 -0.654, lanes 2 and 3 +0.545 and +0.731)
    -1.061 ns  u_phase_amp.g_cordic[7].u_stage.x_out          (stages 0 to 6 -0.025 to +0.62)
    -0.956 ns  u_estimator.u_ambient_share.next_share
    -0.624 ns  u_estimator.u_ambient_share.high_product_q
    -0.595 ns  u_phase_amp.c_depth
    -0.505 ns  u_estimator.cm_address_q
    -0.369 ns  u_estimator.u_ambient_share.mixed_q

Commit 21308e8 split the weight lanes' multiply by halves of the weight
and joined the halves in the saturation stage, let the last CORDIC stage
turn only Z in its last iteration and added a second calibration stage
that finishes that X add and splits the depth multiply the same way (one
core cycle more, 29.0 link cycles worst case against 30), and moved the
ambient share's residual shift into its capture stage. The sign-off bench
passed 17 of 17 (latency 30, spread 0), and coverage and mutants passed.

Synthesis gave 4,447 registers against 4,291 and 458,918 um2 of cells
against 448,888 um2, and the floorplan stage stopped::

    [stage] cell area 458918 um2, with scan flops 523467 um2
    Error: floorplan.tcl, 186 the netlist fills 53.78% of the frozen outline's rows, not 52%

Pass F11's netlist fills 52.47% of the rows, so the 52% rule leaves about
290 um2 of cells, a few registers. Any retiming that adds a pipeline
register to a 16- or 22-bit path breaks the rule, so 443a09b reverted the
change. No RTL change is made in this pass.

Before the revert, the change was checked against the modules before it
by a miter per unit with SymbiYosys (k-induction, with the product
identity of each split multiply checked over every operand first), on
the branch ``retime-review`` (15b5455), which is not merged. The weight
lane and the ambient share (with ``foreign_shift`` held, as the
estimator's prefetch timing allows) were proved equal cycle for cycle,
and the phase unit equal one cycle later for every N from 13 to 18, with
one exception: at the start of a flush the added stage drops one more
beat (new ``c_valid`` equals old ``c_valid & ~flush`` one cycle later).
That beat is not shown to reach the pins in either form, but it was
proved only at the unit. A control that takes the last X step with a
shift of N-2 instead of N-1 survived 16 steps of bounded model checking,
since Y is that small by then. Any later retiming of the phase unit
should carry these proofs with it.

Where the failing paths lie
---------------------------

The four weight lanes and the eight CORDIC stages are the same logic, yet
their slack differs by up to 1.9 ns. The flow's own timing of pass F11's
final layout (slow corner, sign-off's extraction) adds up the distance
between consecutive cells of each worst path, from the launching register
to the capturing one::

    path to                          slack      cells spread over (um)      path length
    weight lane 0, scaled_q[16]      -1.543 ns  x 940..1050, y 1288..1576   1,335 um
    weight lane 1, scaled_q[16]      -1.004 ns  x 936..1058, y  653..956    1,058 um
    weight lane 2, scaled_q[16]      +0.443 ns  x 938..1038, y   15..219      696 um
    weight lane 3, scaled_q[16]      +0.522 ns  x 942..1038, y  147..536      992 um
    CORDIC stage 7, x_out[20]        -1.361 ns  x  16..104,  y 1360..1485   1,186 um
    CORDIC stage 6, x_out[20]        -0.371 ns  x  12..93,   y 1217..1409     941 um
    CORDIC stage 5, x_out[20]        +0.095 ns  x  20..96,   y 1084..1205     588 um
    CORDIC stage 3, x_out[20]        +0.250 ns  x  17..76,   y  653..873      683 um
    c_depth[11]                      -0.912 ns  x  21..105,  y 1689..2041   1,459 um
    ambient share, next_share[1]     -1.199 ns  x 755..1028, y 1039..2366   2,250 um

Slack follows the path's wire length: about 50 cells of multiplier or
add chain, which would fit in a box of 60 by 60 um, run up and down 200
to 1,300 um of a strip 100 um (west) or 130 um (east) wide. The global
placer fills the strips evenly at its density target, so a datapath that
ought to be compact interleaves with its neighbours along the strip. The
ambient share's path ends on a NAND2 that drives 220 fF of wire to
``next_share[1]`` 1 mm away. The cause of the setup miss is this spread,
not the depth of logic alone: lane 2 meets timing by 0.44 ns with the same
multiplier as lane 0.

Keeping each datapath in a box of its own at global placement (a fence per
CORDIC stage and per weight lane, sized from its cell area) is the next
step. It was not tried in this pass.

The ECO stage
-------------

The ECO trials on pass F11's detailed route (``runs/core_eleventh_pass.rst``,
section ECO trials) cleared the Metal4 shorts in the banks' pin bands by
global routing the changed nets without the layer adjustments, but left
``net23137`` over the antenna ratio in every round (246.76 against 200 at
``mouth_211/A``). That net was made by the ECO's own ``repair_design``,
which ran at 70% of each limit and changed 539 nets for 3 slew and 3
capacitance pins.

Two fixes were tried on the same input:

- A diode on the site beside the gate, with the cells between it and the
  nearest gap in its row moved aside (f81e238 and a script run on the
  ECO's layout). The router still joined the diode through Metal3, the
  rerouted net read 327.82 at ``mouth_211/A``, and a moved neighbour's
  net (``net19714``, 208.61 on Metal4) went over the ratio. Not kept.
- No ``repair_design``: each driver of a pin over a slew or capacitance
  limit goes to the next drive of its own function (bb52ad0, 3d99e0e).
  The pins are those that each mode and corner timed alone finds, since
  the session with both corners loaded read ``u_phase_amp.c_depth[6]/Q``
  at the limit, where sign-off read 302.1 fF. Without ``repair_design``
  before it, the hold repair stopped with EST-0104 after
  ``replace_cell``, so the extracted wires are read again first.

The stage of 3d99e0e on pass F11's detailed route (pass F12)::

    [stage] _23180_ sized up, sg13g2_nor4_1 to sg13g2_nor4_2
    [stage] u_phase_amp.c_depth\[6\]$_SDFF_PP1_ sized up, sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    [stage] u_estimator.g_lane\[0\].u_weight_lane.weighted\[3\]$_SDFF_PP1_ sized up, sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    [stage] u_tap_accum.u_pair4.sum_q\[3\]$_DFF_P_ sized up, sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    [stage] shift hold miss at _41376_/GATE (-0.318 ns): delay cell eco_shift_hold_1
    [stage] shift hold miss at u_estimator.res_wdata_q[0]$_DFF_P_/SCD (-0.007 ns): delay cell eco_shift_hold_5
    [stage] 82 changed nets, 27 of them lost their wires; global route done, 0 congested guides unmarked
    [stage] repair: detailed route done, 0 router markers left, 0 nets over the antenna ratio
    [stage] ECO, func slow: setup WNS -1.527 ns, TNS -63.692 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] ECO, shift fast: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] ECO: output bus, each corner alone: setup 0.001 ns at the slow corner, hold 0.072 ns at the fast corner
    [stage] 5_3_eco is not clean: setup WNS -1.527 ns (reports/5_3_timing_*)

The ECO's layout is kept for the first time since pass E5.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own timing, each mode and corner alone)
     - Detailed route
     - Pass F11's ECO (not kept)
     - Pass F12's ECO (kept)
   * - Changed nets, of them rerouted
     -
     - 537, 320
     - 82, 27
   * - Router markers, nets over the antenna ratio
     - 0, 0
     - 120, 1
     - 0, 0
   * - Setup WNS, func at the slow corner
     - -1.543 ns
     - -1.553 ns
     - -1.527 ns
   * - Worst hold WNS
     - -0.318 ns (shift, slow)
     - 0.000 ns
     - 0.000 ns
   * - Slew and capacitance pins, summed over modes and corners
     - 18
     - 0
     - 0
   * - Output bus setup, slow corner
     - +0.037 ns
     - 
     - +0.001 ns

Pass F12
--------

``make signoff SIGNOFF_FLAGS=--record`` of 3d99e0e ran in pass F11's clone
and build copy, whose stages up to the detailed route have the same
inputs. The chip's configuration is an input of the core's floorplan, so
a stamp check rebuilt the floorplan to the shift-hold stage; all nine
databases came out byte for byte as pass F11's, and the global route and
routes were taken from pass F11 unchanged. The detailed route stage was
not run again: its changed input, ``routed.tcl``, changes only what the
ECO calls (``global_route_layers routed``). The ECO stage and everything
after it ran as committed, at the pinned thread counts.

Sign-off of the core::

    fail setup/func/slow_1p08V_125C: -1.2477 ns (at least 0), u_estimator.g_lane[0].u_weight_lane.weight_q[6]$_DFFE_PP_/Q to u_estimator.g_lane[0].u_weight_lane.scaled_q[16]$_DFF_P_/D; 84 of 10598 endpoints miss, by 31.14 ns in all
    hold/shift/fast_1p32V_m40C pass 0.047735 ns (at least 0), u_cfg_ring.held[19]$_DFFE_PN0P_/Q to u_cfg_ring.staging[19]$_DFFE_PN0P_/D
    recovery/func/slow_1p08V_125C pass 0.58825 ns (at least 0), rst_n to u_link_reset_sync.stage1$_DFF_PN0_/RESET_B
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_estimator.u_res_mem.macro/A_DOUT[7] 64.3 fF (at most 64)
    SIGNOFF OPEN fireworm_core (not signed off): 26 passed; open: slack, electrical

``A_DOUT[7]`` drives 450 um of wire to its first buffer (``wire21513``).
Its extracted net is the same in the ECO's own parasitics (54.169 fF of
wire), yet the flow's timing of the ECO's layout lists no pin over a
limit, so the ECO could not see it. Why the two readings of the pin
differ was not traced.

The chip, rebuilt around this core with a second delay cell on
``ring_cs_n``, ends SIGNOFF OPEN with 26 checks passing (setup +0.121 ns,
hold +0.242 ns, power 99.21 mW, IR drop VDD 0.23% and VSS 0.26%), open on
levels and the two tool rows. Of the project's own checks, scan shift,
BIST on the final netlist, the four-state reset check, latency (30 link
cycles, spread 0), decap and spares, utilization and the SRAM clock lead
pass. Flat timing fails on the core's setup alone (-1.527 ns); its hold
misses of pass F11 are met, the worst boundary hold is +0.107 ns at
``ring_din`` (func, fast).

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass F11
     - Pass F12
   * - Core setup at sign-off (endpoints, TNS)
     - -1.264 ns (93, -34.44 ns)
     - -1.248 ns (84, -31.14 ns)
   * - Core hold at sign-off, worst
     - -0.286 ns (shift)
     - +0.048 ns
   * - Core recovery at sign-off, worst
     - -0.157 ns
     - +0.588 ns
   * - Core pins over a limit at sign-off
     - 1 (``c_depth[6]``, 302.1 fF)
     - 1 (``A_DOUT[7]``, 64.3 fF)
   * - Core checks passing
     - 26
     - 26
   * - Flat timing hold, worst
     - -0.292 ns
     - met
   * - Chip hold by the core's model
     - +0.088 ns
     - +0.242 ns

Setup is listed with its best figure (``signoff/pending``): four
well-founded attempts have missed it. Synthesis for speed and a
carry-save CORDIC stage break the 52% rule (``runs/core_ninth_pass.rst``,
``runs/core_sixth_pass.rst``), and so does the retiming above; useful
skew made the worst paths later (``runs/core_eleventh_pass.rst``).

Next
----

- The SRAM output ``A_DOUT[7]``: a buffer at the pin, placed by the global
  route stage for every macro output whose wire to its first load is long,
  since the ECO cannot size a macro.
- Setup: a fence for each datapath (CORDIC stage, weight lane, ambient
  share) at global placement, sized from its cell area, judged at the
  global route against pass F10's -1.314 ns.
