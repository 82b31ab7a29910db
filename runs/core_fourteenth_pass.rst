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

Next
----

Keep an ECO whose setup is a few picoseconds worse where it mends hold,
limits and antennas, and run it again on pass F14. Then finish the steps
of ``make signoff SIGNOFF_FLAGS=--record``, with the chip's build started
only once the core's views are all written.

The chip's late ``out_frame`` on pass F13 has a cause that the core's
output window leaves out. In the chip's sign-off, the core's ``out_frame``
pin drives 174 fF of wire and pad input and reaches the pad with a slew of
1.09 ns, so the pad takes 4.29 ns; ``out_data[19]`` drives 137 fF and its
pad takes 4.12 ns. The core's output window (``flow/scripts/out_window.tcl``)
counts the last cell's delay into a port load of 0.1 pF. The window at the
global route of pass F14 reads -0.020 ns at the slow corner, so the chip's
output setup is likely to miss again unless the window takes each port's
load from the chip's route.
