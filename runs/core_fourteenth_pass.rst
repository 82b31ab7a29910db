Fourteenth routing pass of the core
===================================

Pass F14 lays out the mended RTL of pass F13 (its netlist is pass F13's,
byte for byte) with a new global placement: each weight lane is seeded in a
box of its own and then placed again with the rest of the east logic
(7def3d6). Pass F13's placement had left every lane's place in the east
strip to global placement, which spread lane 2's gates over 370 um of it
and put lane 0 beside pair 3, where the first global route overflowed
(``runs/core_thirteenth_pass.rst``).

Placement trials
----------------

Each trial below changed only the placement stage
(``flow/scripts/regions.tcl`` and ``flow/scripts/global_place.tcl``) and ran
from pass F13's synthesized netlist, at the pinned thread count, in a clone
of its own. Each was
judged at detailed placement, after the clock trees and at the first
global route, and stopped when it fell behind pass F11's figures on this
machine (detailed placement -0.029 ns, after the trees -0.371 ns, first
route 1 overflowed edge).

All lane trials fence each lane's registers, from the tap sum register it
reads to its product register, with the gates whose loads are all in the
lane; the output register stays free. Trials A to H also fence the region
memories' 64 capture registers and wrapper cells in the channel between the
two memories, for the two memory outputs that pass F13 left over the
capacitance limit. Fenced lanes stopped the global
placer's first timing-driven round, in which the lanes' cells still stand
heaped in their boxes' middles::

    [CRITICAL RSZ-2008] buffering pin u_estimator.g_lane\[0\].u_weight_lane.weight_q\[3\]$_DFFE_PP_/Q: wire step options empty

so the nets that lane cells drive are kept out of the placer's virtual
buffering during global placement (they are weighted as they stand, and
every later repair treats them as any other net).

.. list-table::
   :header-rows: 1

   * - Trial
     - Detailed placement
     - After the trees
     - First global route
   * - A: lane boxes 85 x 320 um beside the sums strip, at pass F11's heights
     - -0.085 ns
     - -3.480 ns
     - stopped
   * - B: lane boxes 96 x 280 um, 59% of their rows
     - -0.035 ns
     - -2.821 ns
     - 4,590 edges (Metal4 4,098), -7.103 ns
   * - C: lane boxes 96 x 360 um, 46% of their rows
     - -0.033 ns
     - -0.857 ns
     - 8,265 edges, -9.557 ns
   * - D: the four lanes side by side north of the banks, east of the region memories
     - -0.401 ns
     - -1.448 ns (hold -0.176 ns left)
     - 13,993 edges, -9.004 ns
   * - E: trial D with the region memories' address and enable registers beside them
     - 
     - -1.154 ns (hold -0.025 ns left)
     - stopped
   * - F: trial B's boxes removed after global placement, then placed again from there (``-incremental``)
     - the same as B: the placer finds every cell placed and skips the run
     - 
     - 
   * - G: no lane boxes, routability-driven global placement
     - legalization failed (DPL-0017) in the west strip, whose cells the placer had inflated by 27% (the east's by 39%)
     - 
     - 
   * - H: trial B's boxes as a seed, then removed, and a routability-driven placement from the seed (``-skip_initial_place``)
     - -0.719 ns
     - -0.966 ns
     - 242 edges, -3.836 ns
   * - I: trial H without the region memories' capture registers fenced between them (7def3d6)
     - -0.212 ns
     - -0.724 ns
     - 0 edges, -1.786 ns

Trial B's lanes sat compact in their boxes (the middle 80% of each lane's
gates within 170 to 240 um in y), and detailed placement met setup within
35 ps. The boxes were full, though: the repairs took them to 72% of their
rows, and the clock trees then put 5,661 um2 of clock and pad buffers into
lane 1's box (93%). Legalization moved lane gates up to 200 um away, and
lane 1's multiply, whose xnor2_1 gates then drove 0.04 to 0.05 pF, missed
by 3.15 ns even with ideal clocks. The boxes also shut the rest of the east
logic out of the strip from the south edge up to y = 1,270 um. Its wires
to the south ran past the lanes, and the first route overflowed over pair
2's bank and pin band (Metal4, x = 300 to 1,000 um, y = 1,000 to 1,100 um).
Trial C's larger boxes gave the trees room (-0.857 ns) but widened the
wall (8,265 edges). In trial D the lanes' 64 tap sum and 64 weighted bits,
whose other ends lie in the west strip, ran up to 2 mm along it, and the
routes' demand rose from pass F13's 410,000 to 590,000.

Trials H and I open the boxes after the first placement and place once
more from there, routability-driven. Trial H kept the box of the capture
registers between the region memories; its first route overflowed 242
edges, nearly all around the region memories (x = 0 to 600 um, y = 2,200
to 2,500 um). Trial I leaves those registers free, as before. Its first
route has no overflowed edge (pass F11: 1), and the routes' demand is
371,000, 11% under pass F11's. After the trees the middle 80% of each
lane's gates lie within 140 to 250 um in y (pass F11: 190 to 220 um).

Trials A to I ran in clones of 6ebc0d3 with only the two placement scripts
changed. Trial I's scripts are those of 7def3d6 but for their comments. A
clean clone of 7def3d6 gives the same databases from synthesis to global
placement, byte for byte (3_1_global_place.odb, md5 41145d52...), so the
pass stands for 7def3d6.

Placement and routing
---------------------

Trial I is pass F14. At the pinned thread counts::

    [stage] setup WNS -0.212 ns, TNS -0.562 ns                          (detailed placement)
    [stage] setup repaired again: setup WNS -0.724 ns, TNS -7.324 ns, hold WNS 0.000 ns
    [stage] global route: setup WNS -1.786 ns, TNS -263.738 ns, hold WNS -1.894 ns
    [stage] timing repaired: setup WNS -1.812 ns, TNS -128.612 ns, hold WNS 0.000 ns

The paths left at the global route are the CORDIC's seventh stage and
weight lane 0's multiply, each about 1.8 ns short in the routed estimate
(pass F11 on this machine: -1.291 ns, the same kinds of paths).

The detailed route (``make core``, from the global route on) ended with no
router marker::

    [stage] detailed route done, 0 router markers
    [stage] 184 nets break the antenna rule after the route
    [stage] antenna round 1: 0 router markers, 19 nets break the antenna rule

The three diode rounds each reroute the design; every one ended with no
router marker, the second and third after converging slowly (1,875
markers after the second round's first pass, 57 after its eighth), one
worker at a time on the last tiles. The stage took 2 h 40 min::

    [stage] antenna round 1: 0 router markers, 19 nets break the antenna rule
    [stage] antenna round 2: 0 router markers, 5 nets break the antenna rule
    [stage] antenna round 3: 0 router markers, 3 nets break the antenna rule
    [stage] 0 open nets on sign-off's extraction

The ECO sized up every pin over a limit, met hold in shift and left 2
nets over the antenna ratio, but its layout was not kept::

    [stage] ECO, func slow: setup WNS -1.813 ns, TNS -56.025 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] the ECO's layout is not kept: setup WNS -1.807 to -1.813

The core's sign-off (``signoff run signoff/fireworm_core.toml --record`` in
the pass's clone, after ``make core-sources``) passes routing and LVS, and
every function, logic and crossing check, clocks, power and IR drop. Open:
setup -1.497 ns (weight lane 0, 52 endpoints), shift hold -0.169 ns at the
link capture registers' clock gate, 5 pins over the capacitance limit
(308.7 fF, 300 allowed) and 3 nets over the antenna ratio, all but setup
mended in the rejected ECO. Its DRC had no result when this was written.
The chip's build first stopped on two antenna diodes at core inputs, whose
pins list no gate area (mended in 71b6d38).

ECO kept, and the chip around it
--------------------------------

The ECO stage now keeps a layout whose setup reads up to 10 ps worse where
it mends another figure and makes none other worse (5b79b58), and sizes up
a gate that stays over the antenna ratio after its diode rounds
(3a6ee21). Both ran on pass F14's detailed route, in the pass's clone with
the flow scripts of 3a6ee21 copied in (``make core``, from the ECO on, at
the pinned thread counts)::

    [stage] repair: detailed route done, 0 router markers left, 5 nets over the antenna ratio
    [stage] antennas1: detailed route done, 0 router markers left, 3 nets over the antenna ratio
    [stage] antennas2: detailed route done, 0 router markers left, 2 nets over the antenna ratio
    [stage] mouth_255/A over the antenna ratio (1.87 times the limit): sg13g2_buf_2 to sg13g2_buf_8, gate area 0.213 to 0.725 um2
    [stage] mouth_212/A over the antenna ratio (1.08 times the limit): sg13g2_buf_2 to sg13g2_buf_4, gate area 0.213 to 0.315 um2
    [stage] sizing1: 2 gates sized up, 4 nets routed again, 0 congested guides unmarked
    [stage] sizing1: detailed route done, 0 router markers left, 0 nets over the antenna ratio
    [stage] the ECO mends nets over the antenna ratio 3 to 0, slew, capacitance and fanout violations 18 to 0, hold WNS -0.203 to 0.0; its setup WNS -1.807 to -1.813 is within 0.010 ns

Five diodes stood on ``mouth_255``'s net beside the gate, but the router
had joined them above Metal2, the layer whose ratio the gate broke, so
only a larger gate area mends it. The flow's chip configuration
(``flow/chip/config.mk``) is an input of the core's floorplan stage, so
the chip change of 5b79b58 ran the floorplan, scan and power grid stages
again; their databases came out byte for byte as before. The global
placement's recorded inputs differed as well: run again in a scratch
folder it wrote the same log, line for line, and a DEF whose every
component is as before (only the order of a group's members differs), so
the later stages were kept.

The core's sign-off of the kept layout (``signoff run
signoff/fireworm_core.toml --record`` in the pass's clone, after ``make
core-sources``) ends SIGNOFF FAIL only on the two rows of
``signoff/pending`` that no longer fail (antenna, electrical: "nothing
fails under the pending row"), which are now removed. Every other check
passes, routing (no router marker), DRC, LVS, antenna, electrical and
hold among them, but slack, which stays open on setup::

    OPEN  slack        61 of 63 items passed
        fail setup/func/slow_1p08V_125C: -1.5027 ns (at least 0), u_estimator.g_lane[0].u_weight_lane.excess_q[10]$_SDFF_PP0_/Q to u_estimator.g_lane[0].u_weight_lane.scaled_q[15]$_DFF_P_/D; 52 of 10496 endpoints miss, by 28.55 ns in all

With those rows removed, a second run of the same layout (``signoff run
signoff/fireworm_core.toml``, not recorded) ends::

    SIGNOFF OPEN fireworm_core (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults

The worst path runs 9.27 ns through 27 cells of weight lane 0's multiply.
Its first eight cells are of drive 1 and carry 19 to 105 fF with slews of
0.33 to 0.67 ns; six of them are XOR and XNOR gates, which the kit has in
one drive strength only, so sizing on the routed layout cannot make up
1.5 ns. Hold is met in every mode and corner (worst +0.055 ns, fast),
power reads 65.31 mW and IR drop 0.279% (3.34 mV).

In pass F13's chip the core's ``out_frame`` delay cell drove 174 fF of
wire and pad input, and the pad took 4.29 ns from its 1.09 ns slew. The
chip now drives each of the 22 output bus pads from a ``sg13g2_buf_8``
beside the core's pin (5b79b58), the cell that drives ``out_clk`` in the
core, so the core's load is a short wire and a buffer's input, inside the
0.1 pF of its constraints::

    [stage] drove 22 core outputs to their pads by cells of sg13g2_buf_8
    [stage] global route of 73 nets, overflow 0 (most 0 across, 0 up and down)
    [stage] pad-to-core nets 15185 um in all, the longest out_data_19__driven24 at 338 um and 60 fF of wire

``make chip-gds`` took 20 minutes, after the core's views were all
written. Its sign-off (``signoff run
signoff/fireworm_chip.toml --record``) passes setup and hold, so the
chip's ``slack`` row of ``signoff/pending`` is removed; of the checks that
had ended when this was written, all pass but the two 'tool:' rows
(clocks, constrained), which fail as before with signoff 1.6d. Its DRC
ran for over two hours; LVS and levels were run alone meanwhile
(``signoff run signoff/fireworm_chip.toml --only lvs,levels`` with a
folder of its own): LVS passes, 23 of 23 items, and levels stays open on
the core's run, whose recorded verdict reads FAIL on the two stale rows.

The chip's run had started while the core's own run was still going, so it
found no report of the core. Its DRC then checked inside the core for 3 h
20 min and failed on the 11,264 off-grid Metal1 pins of the kit's SRAM
layouts, as on earlier builds (``runs/chip_second_build.rst``); its LVS
stopped on "nothing shows that this macro is clean"; and its power counted
the core as 0, so the 23.93 mW it recorded is the pads' alone. Run again
alone, each with a folder of its own, once the core's report was written::

    PASS  power        5 of 5 items passed, 151 s
            note: each fireworm_core counts with the 65.31 mW of its own run
    PASS  ir           2 of 2 items passed, 221 s
    figures: power_mw=89.238

The drop is 0.199% on VDD and 0.229% on VSS (0.6% allowed).

A run of DRC, LVS and levels alone (``--only drc,lvs,levels``, its own
folder) then black-boxed the core on its own run's report::

    PASS  lvs          23 of 23 items passed, 776 s
    PASS  drc          3 of 3 items passed, 1722 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail fireworm_core: build/signoff/fireworm_core/report.json says OPEN

The deck's raw reports of that run still list 738 minimum-area markers
and one M2.b marker, every one inside the core's outline, which the check
leaves to the core's own run.

The project's own checks on the same layout (``make scan-sim bist-netlist
check-decap-spares check-utilization check-clock-tree reset-x latency
flat-timing`` in the pass's clone) all pass but flat timing, which fails
on the core's setup alone (-1.813 ns at the slow corner on the flow's
extraction). Hold is met across the hierarchy in every mode and corner,
shift included, and the output bus meets setup with 0.763 ns to spare at
the slow corner. The SRAM clock lead is inside 0.6 to 1.0 ns for all 12
macros (0.645 to 0.944 ns); pass F13 had four over. ``make
reset-x-netlist`` on the chip's netlist around the final netlist finds
every control output known after reset.

Next
----

Setup is the one figure of the core left open. The flow's own timing puts
the worst paths in weight lane 0's multiply (-1.81 ns) and in the
CORDIC's seventh stage (-1.65 ns), with a few in its third and fourth
stages; lanes 1 to 3 meet it. Neither can be mended on the routed layout:
their XOR and XNOR gates have no stronger cell, and buffering them
reroutes hundreds of nets (pass F10). They need shorter wires from
placement or fewer levels from the RTL within the 52% rule.
