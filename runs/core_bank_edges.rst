Shorts at the bank edges and antennas after the route
=====================================================

This run, called pass E6 in ``core_seventh_pass.rst``, starts from pass E5's netlist and settings (``runs/core_sixth_pass.rst``)
and changes only the power grid (52a6049) and the detailed route stage
(e7a7c1d). Every stage from the power grid on ran again in OpenROAD 26Q2 at
4 threads, and placement, the trees and their repair came out as in pass E5
(setup -0.183 ns, TNS -0.80 ns after the trees).

Cause of the shorts
-------------------

Pass E5's router ended at 29 markers, all Metal4 shorts between a signal
and VDD or VSS just inside the pin edge of an upright SRAM::

    violation type: Short
        srcs: net:mouth_68_net net:VDD
        bbox = (260.5400, 1617.3600) - (260.7400, 1620.9250) on Layer Metal4
    violation type: Short
        srcs: net:_19582_ net:VDD
        bbox = (664.7000, 717.7200) - (664.9000, 721.2850) on Layer Metal4

The SRAMs obstruct all of Metal4 (2.29 um obstructions between the 2.81 um
supply pins, which run from the pin edge), and Metal5 over them is open. The
global route sends some channel nets over a bank on Metal5 and reaches that
row through a Metal4 edge of no capacity at the pin edge, which its report
shows as overflow on exactly those edges::

    violation type: Vertical congestion
        comment: capacity:0 usage:1 overflow:1
        bbox = (547.2000, 1612.8000) - (554.4000, 1620.0000) on Layer -

The detailed router can only honour such a guide by a Metal5 jog across the
pin edge. It did so at every mirrored bank, whose nearest macro-grid strap
lay 7.01 um inside the edge. At every upright SRAM the macro grid put a VDD
strap 0.89 um inside the pin edge (2.49 um at the region memory), and at two
banks a core strap lay 0.41 um outside it, so no jog fitted and the router
climbed through the supply pins instead:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Nearest strap inside the pin edge, pass E5
     - This run
     - Nearest core strap outside, pass E5
     - This run
   * - mirrored banks (5)
     - 7.01 um
     - 9.00 um
     - 2.33 to 9.89 um
     - 6.11 to 13.67 um
   * - upright banks (5)
     - 0.89 um
     - 9.00 um
     - 0.41 to 7.97 um
     - 4.19 to 11.75 um
   * - region memories
     - 0.89 and 2.49 um
     - 9.00 um
     - 1.15 and 3.07 um
     - 12.49 and 14.41 um

Fix
---

Each orientation of each SRAM now has its own macro grid, whose strap offset
leaves the first 9 um inside the pin edge free and puts VDD nearest it, and
the core grid keeps 3 um clear outside every SRAM (``-halo``). Every VDD! pin
keeps at least two vias to Metal5, and each VDDARRAY! pin three (cm and res
memories) or six (banks), against four and seven before. The global route
still overflows the same kind of edge (17 vertical entries on its first
route, 19 edges), and the router now resolves them.

After the route the stage repairs the antennas by diodes. Each round takes
out the gap fill (never the fixed decap grid), runs ``repair_antennas`` on
the routed wires with the global route's layers, fills the gaps again and
routes the changed nets incrementally. Only the repaired nets lose their
wires, so the router starts from their guides and leaves the rest.

Results
-------

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Pass E5
     - This run
   * - markers by pass
     - 24552 10681 9593 1360 713 464 336 182 159 148 79 55 47 47 33 33 29
     - 23842 10138 9126 1204 797 614 393 352 225 199 164 2 1 0
   * - router time
     - 30 min at 8 threads
     - 56 min at 4 threads
   * - nets over the antenna ratio after the route
     - 74 (95 pins)
     - 53 (76 pins), worst 1,874 on Metal4 (net22066)
   * - antenna round 1
     - none
     - 141 diodes, 0 markers after 12 passes, 10 nets left, 58 min
   * - antenna round 2
     - none
     - 15 diodes, 0 markers after 14 passes, 0 nets left, 28 min
   * - diodes in all
     - 496
     - 771 (615 placed at global route)

The stage log ends::

    [stage] antenna round 2: 0 router markers, 0 nets break the antenna rule
    [stage] 0 nets break the antenna rule
    [stage] 0 router markers left

On the routed estimate the repairs ended at setup -0.929 ns, TNS -56.3 ns
(pass E5: -1.023 ns, -59.6 ns). The stage from the power grid to the end of
the detailed route took 176 minutes, 2 hours 36 of it in the detailed route
stage.

Tried on pass E5's route first, one round of the same antenna repair took
74 nets to 5 with 182 diodes and left 28 markers, the 29 shorts less one.

Sign-off
--------

``make final gds`` and ``signoff run signoff/fireworm_core.toml --only
routing,antenna,lvs,grid,macros`` passed every item of routing, antenna and
lvs except the pending rows, under which nothing failed on this layout, and
grid and macros passed. The three rows stay, naming this layout, until a
layout of the present flow, which also carries pass F4's changes
(``core_seventh_pass.rst``), passes them. ``--only drc`` passed (the
kit's SRAMs are black boxes there, and density was not checked), and so did
``--only power,ir``: static drop 0.437% on VDD (5.24 mV at
clkbuf_link_a2_b_r2) and 0.236% on VSS, power 64.48 mW (64.71 mW recorded for
pass E5). Timing and the checks on the netlist were not run on this layout,
so their pending rows still give pass E5's figures.

Open
----

- The stage's later ``check_antennas`` calls write into the report file that
  the first call named, so ``reports/5_2_antenna_before_diodes.rpt`` ends
  empty. The report in this run's build was written again from
  ``5_2_route_before_diodes.odb``.
- Each antenna round reroutes for about half an hour at 4 threads, because
  the router's first incremental passes leave thousands of markers around
  the rerouted nets (5,204 and 1,185 here). The present flow places no
  diodes at global route (``core_seventh_pass.rst``), so the rounds after
  the route take every antenna.
