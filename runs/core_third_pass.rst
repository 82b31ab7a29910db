Third routing pass of the core
==============================

The second pass left 3,388 overflowed vertical edges of its global route
over the banks and 8,757 of its 8,880 router markers there. This pass finds
the nets behind them, keeps the clock trees and the repair off the banks,
moves the BIST compare's reduction into the pairs, and widens the west
strip. Each stage ran in OpenROAD 26Q2 at 6 threads (detailed routing at
8). Timing is at the slow corner with 5% derates and 255 ps of setup
uncertainty, worst of the slow and fast corners for hold.

What crossed the banks
----------------------

The second pass's congestion report (``5_1_congestion.rpt``) names 349
nets on vertical edges over the banks. Sorted by the areas of their pins
(west strip W, east strip E, north N, channel C), read from
``5_1_global_route.odb``:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Edges
     - Cause
   * - clock, channel and east or another channel
     - 99
     - 1,217
     - tree buffers left in a channel by the legalizer, driving sinks
       elsewhere; gate branches hung on buffers in another area
   * - data, channel and east
     - 68
     - 456
     - repair buffers of nets between the strips, joined to a channel's fence
   * - data, west strip only
     - 60
     - 592
     - no room from north to south in a 44 um strip
   * - data, channel and west
     - 20
     - 381
     - the same strip, at the channel mouths
   * - pair sums to the BIST compare
     - 29
     - 228
     - 320 bits from five channels to one compare

Changes
-------

- RTL (f0a8f84): each pair reduces its sum word for the BIST compare to two
  bits (all ones, all zeros); ten wires replace 320.
- ``flow/scripts/areas.tcl`` names the area of a point and the path a wire
  must take between areas: out of a channel through its mouth, then along
  a strip.
- The clock trees grow one subtree for each area, enter a channel through a
  buffer at its mouth and put their repeaters on those paths; gate clones
  split by area; no gate hangs on a leaf or on another channel's buffer. On
  the second pass's placement, clock nets that reach two channels went from
  40 to 0. A pad buffer is now counted as 0.13 ns (a chain of 16 measured
  0.11 to 0.21 ns each once legalized).
- A new cell joins a channel's fence only if all its loads belong to that
  pair; any other cell in a channel or over a bank goes to the strip on its
  loads' side.
- The link inputs and ``rst_n`` are timed against the core's clock pins
  (9d01870), so hold repair delays them by about the insertion delay.

Strip widths
------------

The column of banks leaves the two strips about 250 um between them, and
all wiring from north to south runs there. Trial global routes from one
netlist (31,003 cells), with the new trees and repair:

.. list-table::
   :header-rows: 1

   * - West strip
     - East strip
     - Phase unit
     - Placed WNS (ns)
     - Overflow
     - Vertical over the banks
     - In the strips (W / E)
     - Setup on the routed estimate (ns)
   * - 44 um (second pass, old trees)
     - 202 um
     - east
     - -0.799
     - 4,249
     - 3,388
     - 316 / 13
     - -6.09
   * - 44 um
     - 202 um
     - east
     - -1.116
     - 9,493
     - 7,755
     - 758 / 398
     - -11.52
   * - 80 um
     - 166 um
     - east
     - -0.907
     - 7,911
     - 6,055
     - 296 / 1,150
     - -2.70
   * - 100 um
     - 146 um
     - west
     - -0.009
     - 525
     - 458
     - 4 / 55
     - -2.00

With the strips as they were, the new trees and repair alone made the
route worse: the nets they took off the banks crowded the west strip, which
then spilled wider. Widening the west strip alone crowded the east strip
instead (65.8% of its open rows). The phase unit's pipeline has only local
wires, so it moved west (75.8% of the west strip's rows after repair), and
the east strip fell to 43.5%. The flow now builds that floorplan. Its
remaining overflow lies mostly over pair 3's upper bank (335 edges between
y = 1,400 and 1,600 um): repair nets, the pair sums to the multiplexer and
a few clock branches.

Route and sign-off
------------------

The flow was then rebuilt from synthesis with that floorplan (31,003
cells, 51.90% by the 52% rule); its global route equals the 100 um trial
exactly. The detailed router on 14 threads::

    [INFO DRT-0199]   Number of violations = 29333.     (pass 0)
    [INFO DRT-0199]   Number of violations = 2361.      (pass 3)
    [INFO DRT-0199]   Number of violations = 857.       (pass 16)

On the same route at 8 threads, pass 17 went back up to 1,923 at about 3.5
minutes a pass, so the stage stops after pass 16. One round of diodes on
the 206 nets over the antenna ratio (453 diodes, with the gap fill taken
out and put back) took the route to 20,344 markers, and four passes
brought it back only to 3,546; that run was stopped, the stage no longer
places diodes, and its database was finished from the route written before
the diodes by the stage's own closing steps (antenna count, save).

``signoff run signoff/fireworm_core.toml --record`` (commit 007924e):

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass
     - Third pass
   * - routing (markers)
     - 9,261
     - 892 (509 Metal4 and 317 Metal5 shorts to the grid)
   * - drc
     - 820
     - 40 (V4.b 19, M4.b 15, M4.e 5, M2.b 1)
   * - lvs
     - 6 shorts
     - 1 short
   * - antenna (nets)
     - 215
     - 206
   * - setup, slow (ns)
     - -9.20
     - -4.72
   * - hold, worst corner (ns)
     - -3.59
     - -1.52
   * - sdc
     - link inputs counted from the mean arrival
     - pass
   * - IR drop
     - 0.31%
     - 0.17%
   * - power (mW)
     - 75.63
     - 63.99

That run's verdict was SIGNOFF FAIL only because the sdc check now passed
under a pending row that said it failed. With the row removed, the same
command with ``--record`` on the same layout gave SIGNOFF OPEN: 21 checks
pass, and routing, antenna, drc, lvs, slack, clocks and electrical stand on
their pending rows. The project's own
checks on the third pass: ``check-utilization`` passes (51.90%);
``check-clock-tree`` passes at the ten tap banks (lead 0.69 to 0.98 ns) and
misses at the two region memories (lowest 0.569 ns); ``check-decap-spares``
fails on 44 windows beside the banks and on spare reach into the channels.
Scan shift, BIST on the netlist and flat timing were not rerun on this pass.
