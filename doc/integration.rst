Fireworm-DPP integration notes
==============================

``fireworm_core`` is a hardened block of 1,071.84 x 2,574.18 um that holds
all of the logic and the twelve SRAMs. ``fireworm_chip`` places it in R0 at
(619.20, 445.62) um inside a ring of 67 pads on a die of 2,310 x 3,465 um,
and adds only the pad ring, antenna diodes on the pad-to-core nets, two
delay cells on ``ring_cs_n`` and one on ``ring_din`` at the core's pins, a buffer at each of the 22 output bus pins
of the core, the power grid, the bond pads, the seal ring and fill. You can take either
level into a design of your own. The ports and their function are given in
the interface description, and the clocking and floorplan in the
specification.

Hand-off views
--------------

``make handoff`` writes every view under ``build/handoff/`` from the routed
databases of both levels, ``build/fireworm_core/6_final.odb`` and
``build/chip/4_detail_route.odb``, as they stand. It never starts a flow
stage. A view that is older than its database is written again, and the
hand-off folder is emptied first, so no view of an earlier layout is left
in it. ``make handoff-core`` does the same for the core alone. You can name
the run with ``HANDOFF_RUN`` (for example the routing pass).

The run ends by writing ``build/handoff/MANIFEST.txt``. It lists each file
with its size, time and SHA-256, the routed databases that the views were
written from (with their own SHA-256), the commit and the run, and whether
the view rests on an abstract or on typical-only wires. The manifest is not
written if a view is missing or empty, or if a file that it does not list
lies in the folder. Where the chip has no routed database, or one older
than the core's, the core's views are still written, and the run fails with
the chip's missing views named.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``fireworm_core/fireworm_core.gds``
     - routed layout of the core, with the kit's cell and SRAM layouts
   * - ``fireworm_core/fireworm_core.lef``
     - abstract: signal pins, TopMetal1 supply straps, Metal1 to Metal5
       blocked over the whole outline, and the gate area behind each input
   * - ``fireworm_core/fireworm_core_{slow,typ,fast}.lib``
     - timing model of the routed core at each corner, mode ``func``
   * - ``fireworm_core/fireworm_core.v``, ``fireworm_core_pg.v``
     - netlist without and with supply pins. Both keep the antenna
       diodes, and the second keeps the decap cells for LVS
   * - ``fireworm_core/fireworm_core_{slow,typ,fast}.spef``
     - parasitics of the routed core, one extraction written for each
       corner
   * - ``fireworm_core/fireworm_core_{func,shift,bist}.sdc``
     - constraints of each mode, written as one file on the routed core
   * - ``fireworm_chip/fireworm_chip.gds``
     - sealed, filled layout of the chip, with the core's GDS in it
   * - ``fireworm_chip/fireworm_chip.v``
     - netlist of the routed chip, with ``u_core`` as an instance of
       ``fireworm_core``
   * - ``fireworm_chip/fireworm_chip.spef``
     - parasitics of the chip's own nets, from the pads to the core's pins
   * - ``fireworm_chip/fireworm_chip_{func,shift,bist}.sdc``
     - constraints of each mode at the chip's pins

Each SDC is written by OpenSTA's ``write_sdc`` after the mode's own
constraints (``constraints/fireworm_core/`` and
``constraints/fireworm_chip/``) are read on the routed database. It needs
none of the files that those constraints source, and each port budget that
is counted from the mean clock arrival at the core's registers names that
register's clock pin as its ``-reference_pin``. The reason for every
exception is given in the source files.

Note that the kit has one calibrated set of extraction rules. Every SPEF
therefore holds typical wires, the three SPEF files of the core are the
same, and each Liberty file of the core rests on those wires at its own
corner's cells. The fast corner pairs the cells at -40 C with the SRAMs'
only fast view, which is characterized at -55 C.

Which view serves what
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 36

   * - View
     - Mode
     - Corner
     - Use
   * - ``fireworm_core.lef``
     - every mode
     - 
     - floorplan, routing and antenna checks of the level above
   * - ``fireworm_core_slow.lib``
     - ``func``, ``bist``
     - 1.08 V, 125 C
     - setup and hold at the level above
   * - ``fireworm_core_typ.lib``
     - ``func``, ``bist``
     - 1.20 V, 25 C
     - typical timing and the sign-off's typical corner
   * - ``fireworm_core_fast.lib``
     - ``func``, ``bist``
     - 1.32 V, -40 C
     - hold at the level above
   * - ``fireworm_core.v`` with a SPEF
     - every mode
     - the SPEF's corner
     - flat timing across the hierarchy (``make flat-timing``) and gate
       simulation
   * - ``fireworm_core_pg.v``, ``fireworm_core.gds``
     - 
     - 
     - LVS and DRC of the level above

``bist`` uses the functional constraints, so the ``func`` model serves it
too. No Liberty file covers ``shift``, because the model is written with
``test_mode`` held at 0. The chip reads the same model in all three modes,
since its sign-off takes one timing view of the core for every mode. Its
``shift`` timing is therefore checked only flat, by ``make flat-timing``,
which links the chip netlist with the core netlist and reads both SPEF
files.

What the core's timing model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty files hold, for each pin, its capacitance, the clock tree's
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
on the three clock pins, setup and hold arcs of each input to its clock,
and clock-to-output arcs. ``out_clk`` follows ``link_clk`` by one
combinational arc, rewritten by ``flow/scripts/forwarded_clock_arc.py``
from the two edge arcs that ``write_timing_model`` gives a generated clock
at a port. ``write_timing_model`` writes the setup and hold arcs without
the constraints' 5% derates. A level above does not derate a check arc, so
each arc is timed again in a session of its corner
(``flow/scripts/view_checks.tcl``), each input launched at 0 ns from its
clock's port. ``flow/scripts/view_derates.py`` then writes the derated
values into the view, once the values without derates match the model's.
The clock-to-output arcs are left as written, since the level above
derates them as cell delays. The arcs are scalars, timed with no slew at
the input and clock pins. Pass F16's pads give 0.03 to 0.05 ns of slew at
the fast corner, which the arcs leave out. By an estimate from that layout,
this makes the view's hold at ``ring_din`` about 13 ps better than flat
timing. The model leaves out:

- every path from register to register inside the core, with its own slack,
  so a passing chip says nothing about the core's own timing;
- the ``shift`` mode, and ``test_mode``, which has no arc;
- the crossings inside the core, except that ``rst_n`` has check arcs to
  ``link_clk`` and ``ring_clk`` for the reset synchronizers of those
  domains, which the chip's constraints bound to 8.51 ns as the core's do;
- power, noise and any wire of the level above. Inputs are driven ideally
  when the model is written, so your own drivers and wires add to every
  arc.

The model is written from the ``func`` constraints with their
``set_driving_cell`` lines taken out. ``write_timing_model`` counts an
input's driving cell into every arc from that input, and the clock ports'
cells into every arc of the model, and ``set_drive 0`` does not remove a
driving cell once set.

Pads and pins
-------------

Every signal port of the core has its own pad, on the edge that the core's
pin faces. The table lists the pads of each edge from its west or south
end, as the chip's pad table (``flow/chip/pad_ring.tsv``) gives them to the
chip's floorplan. The offset is the pad's centre from the middle of its
edge, and the centre is the same point along the edge in die coordinates
(y on the west and east edges, x on the north and south edges), in um.
Every pad is 180 um deep and stands 140 um in from the die's edge, behind
the seal ring and the 70 um bond pads. Core pins are given by layer and by
their centre along the core's edge, in the core's own coordinates. The
table is written by ``make pin-table`` from the pad table, the pad
instances of the chip's RTL, the core's abstract and the die of a routed
chip. The core pins shown are those of pass F8's abstract.

.. pin table begin: generated by scripts/pin_table.py (make pin-table), do not edit

=====  ======  ======  =======================  =================  =======================  ==============
Edge   Offset  Centre  Pad                      Signal             Pad cell                 Core pin
=====  ======  ======  =======================  =================  =======================  ==============
west   -1100   632.5   ``u_pad_w_link_data0``   ``link_data[0]``   ``sg13g2_IOPadIn``       Metal3 186.90
west   -1000   732.5   ``u_pad_w_link_data1``   ``link_data[1]``   ``sg13g2_IOPadIn``       Metal3 286.86
west   -900    832.5   ``u_pad_w_link_data2``   ``link_data[2]``   ``sg13g2_IOPadIn``       Metal3 386.82
west   -800    932.5   ``u_pad_w_link_data3``   ``link_data[3]``   ``sg13g2_IOPadIn``       Metal3 486.78
west   -700    1032.5  ``u_pad_w_link_data4``   ``link_data[4]``   ``sg13g2_IOPadIn``       Metal3 586.74
west   -600    1132.5  ``u_pad_w_link_data5``   ``link_data[5]``   ``sg13g2_IOPadIn``       Metal3 686.70
west   -500    1232.5  ``u_pad_w_link_data6``   ``link_data[6]``   ``sg13g2_IOPadIn``       Metal3 787.08
west   -400    1332.5  ``u_pad_w_link_data7``   ``link_data[7]``   ``sg13g2_IOPadIn``       Metal3 887.04
west   -300    1432.5  ``u_pad_w_iovss``        IOVSS              ``sg13g2_IOPadIOVss``
west   -200    1532.5  ``u_pad_w_link_valid``   ``link_valid``     ``sg13g2_IOPadIn``       Metal3 1086.96
west   -100    1632.5  ``u_pad_w_vdd``          VDD                ``sg13g2_IOPadVdd``
west   0       1732.5  ``u_pad_w_link_clk``     ``link_clk``       ``sg13g2_IOPadIn``       Metal3 1286.88
west   100     1832.5  ``u_pad_w_vss``          VSS                ``sg13g2_IOPadVss``
west   200     1932.5  ``u_pad_w_link_frame``   ``link_frame``     ``sg13g2_IOPadIn``       Metal3 1486.80
west   300     2032.5  ``u_pad_w_iovdd``        IOVDD              ``sg13g2_IOPadIOVdd``
west   400     2132.5  ``u_pad_w_link_data8``   ``link_data[8]``   ``sg13g2_IOPadIn``       Metal3 1686.72
west   500     2232.5  ``u_pad_w_link_data9``   ``link_data[9]``   ``sg13g2_IOPadIn``       Metal3 1786.68
west   600     2332.5  ``u_pad_w_link_data10``  ``link_data[10]``  ``sg13g2_IOPadIn``       Metal3 1887.06
west   700     2432.5  ``u_pad_w_link_data11``  ``link_data[11]``  ``sg13g2_IOPadIn``       Metal3 1987.02
west   800     2532.5  ``u_pad_w_link_data12``  ``link_data[12]``  ``sg13g2_IOPadIn``       Metal3 2086.98
west   900     2632.5  ``u_pad_w_link_data13``  ``link_data[13]``  ``sg13g2_IOPadIn``       Metal3 2186.94
west   1000    2732.5  ``u_pad_w_link_data14``  ``link_data[14]``  ``sg13g2_IOPadIn``       Metal3 2286.90
west   1100    2832.5  ``u_pad_w_link_data15``  ``link_data[15]``  ``sg13g2_IOPadIn``       Metal3 2386.86
east   -1300   432.5   ``u_pad_e_out_data0``    ``out_data[0]``    ``sg13g2_IOPadOut16mA``  Metal3 13.44
east   -1200   532.5   ``u_pad_e_out_data1``    ``out_data[1]``    ``sg13g2_IOPadOut16mA``  Metal3 86.94
east   -1100   632.5   ``u_pad_e_out_data2``    ``out_data[2]``    ``sg13g2_IOPadOut16mA``  Metal3 186.90
east   -1000   732.5   ``u_pad_e_out_data3``    ``out_data[3]``    ``sg13g2_IOPadOut16mA``  Metal3 286.86
east   -900    832.5   ``u_pad_e_out_data4``    ``out_data[4]``    ``sg13g2_IOPadOut16mA``  Metal3 386.82
east   -800    932.5   ``u_pad_e_out_data5``    ``out_data[5]``    ``sg13g2_IOPadOut16mA``  Metal3 486.78
east   -700    1032.5  ``u_pad_e_out_data6``    ``out_data[6]``    ``sg13g2_IOPadOut16mA``  Metal3 586.74
east   -600    1132.5  ``u_pad_e_out_data7``    ``out_data[7]``    ``sg13g2_IOPadOut16mA``  Metal3 686.70
east   -500    1232.5  ``u_pad_e_out_data8``    ``out_data[8]``    ``sg13g2_IOPadOut16mA``  Metal3 787.08
east   -400    1332.5  ``u_pad_e_out_data9``    ``out_data[9]``    ``sg13g2_IOPadOut16mA``  Metal3 887.04
east   -300    1432.5  ``u_pad_e_iovss``        IOVSS              ``sg13g2_IOPadIOVss``
east   -200    1532.5  ``u_pad_e_out_valid``    ``out_valid``      ``sg13g2_IOPadOut16mA``  Metal3 1086.96
east   -100    1632.5  ``u_pad_e_vdd``          VDD                ``sg13g2_IOPadVdd``
east   0       1732.5  ``u_pad_e_out_clk``      ``out_clk``        ``sg13g2_IOPadOut16mA``  Metal3 1286.88
east   100     1832.5  ``u_pad_e_vss``          VSS                ``sg13g2_IOPadVss``
east   200     1932.5  ``u_pad_e_out_frame``    ``out_frame``      ``sg13g2_IOPadOut16mA``  Metal3 1486.80
east   300     2032.5  ``u_pad_e_iovdd``        IOVDD              ``sg13g2_IOPadIOVdd``
east   400     2132.5  ``u_pad_e_out_data10``   ``out_data[10]``   ``sg13g2_IOPadOut16mA``  Metal3 1686.72
east   500     2232.5  ``u_pad_e_out_data11``   ``out_data[11]``   ``sg13g2_IOPadOut16mA``  Metal3 1786.68
east   600     2332.5  ``u_pad_e_out_data12``   ``out_data[12]``   ``sg13g2_IOPadOut16mA``  Metal3 1887.06
east   700     2432.5  ``u_pad_e_out_data13``   ``out_data[13]``   ``sg13g2_IOPadOut16mA``  Metal3 1987.02
east   800     2532.5  ``u_pad_e_out_data14``   ``out_data[14]``   ``sg13g2_IOPadOut16mA``  Metal3 2086.98
east   900     2632.5  ``u_pad_e_out_data15``   ``out_data[15]``   ``sg13g2_IOPadOut16mA``  Metal3 2186.94
east   1000    2732.5  ``u_pad_e_out_data16``   ``out_data[16]``   ``sg13g2_IOPadOut16mA``  Metal3 2286.90
east   1100    2832.5  ``u_pad_e_out_data17``   ``out_data[17]``   ``sg13g2_IOPadOut16mA``  Metal3 2386.86
east   1200    2932.5  ``u_pad_e_out_data18``   ``out_data[18]``   ``sg13g2_IOPadOut16mA``  Metal3 2486.82
east   1300    3032.5  ``u_pad_e_out_data19``   ``out_data[19]``   ``sg13g2_IOPadOut16mA``  Metal3 2560.74
north  -220    935.0   ``u_pad_n_iovss``        IOVSS              ``sg13g2_IOPadIOVss``
north  -100    1055.0  ``u_pad_n_vdd``          VDD                ``sg13g2_IOPadVdd``
north  20      1175.0  ``u_pad_n_vss``          VSS                ``sg13g2_IOPadVss``
north  120     1275.0  ``u_pad_n_iovdd``        IOVDD              ``sg13g2_IOPadIOVdd``
north  240     1395.0  ``u_pad_n_ring_clk``     ``ring_clk``       ``sg13g2_IOPadIn``       Metal2 915.36
north  340     1495.0  ``u_pad_n_ring_cs_n``    ``ring_cs_n``      ``sg13g2_IOPadIn``       Metal2 925.44
north  440     1595.0  ``u_pad_n_ring_din``     ``ring_din``       ``sg13g2_IOPadIn``       Metal2 975.84
north  540     1695.0  ``u_pad_n_ring_dout``    ``ring_dout``      ``sg13g2_IOPadOut4mA``   Metal2 1051.68
north  640     1795.0  ``u_pad_n_test_mode``    ``test_mode``      ``sg13g2_IOPadIn``       Metal2 1061.76
south  -300    855.0   ``u_pad_s_iovss``        IOVSS              ``sg13g2_IOPadIOVss``
south  -180    975.0   ``u_pad_s_vdd0``         VDD                ``sg13g2_IOPadVdd``
south  -60     1095.0  ``u_pad_s_vss0``         VSS                ``sg13g2_IOPadVss``
south  60      1215.0  ``u_pad_s_vdd1``         VDD                ``sg13g2_IOPadVdd``
south  180     1335.0  ``u_pad_s_vss1``         VSS                ``sg13g2_IOPadVss``
south  300     1455.0  ``u_pad_s_iovdd``        IOVDD              ``sg13g2_IOPadIOVdd``
south  400     1555.0  ``u_pad_s_rst_n``        ``rst_n``          ``sg13g2_IOPadIn``       Metal2 936.00
south  500     1655.0  ``u_pad_s_core_clk``     ``core_clk``       ``sg13g2_IOPadIn``       Metal2 1035.84
=====  ======  ======  =======================  =================  =======================  ==============

.. pin table end

The core's pins are 1.2 um long and 0.4 um wide, on a 10.08 um grid. Each
pin stands opposite its own pad, on the nearest track and level with a
row, so the pad wires run straight across the gap between core and pads.
On the west and east edges the pins are on Metal3. On the north and south
edges they are on Metal2 and stay over the east strip, where the ring, the
clock muxes and the reset synchronizers are placed, so ``ring_clk`` stands
about 140 um east of its pad and ``test_mode`` about 114 um west of it.
``out_data[0]`` and ``out_data[19]`` stop 27 um short of their pads at the
ends of the east edge. The longest pad wire was 327 um in the chip's run on
the stand-in views (run record "Core pins opposite their pads"). The chip's
checks stop on a core pin that faces away from its pad.

Inputs use ``sg13g2_IOPadIn``, the output bus and ``out_clk`` use
``sg13g2_IOPadOut16mA``, and ``ring_dout`` uses ``sg13g2_IOPadOut4mA``. The
board's 5 pF load is above the output pads' own Liberty limits (2.1 pF on
the 16 mA pad, 0.66 pF on the 4 mA pad), and the chip is timed within the
pads' delay tables, which reach 15 pF and 10 pF.

Supplies and IR drop
--------------------

The core has one supply pair, ``VDD`` and ``VSS`` at 1.2 V typical, and
its SRAMs take theirs inside it. Its pins are TopMetal1 straps 5 um wide
that run the full height of the core, a VDD and a VSS strap every 50.4 um,
25.2 um apart. Nothing else of the core reaches TopMetal1, and TopMetal2 is
free over it.

The chip feeds the core from five ``sg13g2_IOPadVdd`` and five
``sg13g2_IOPadVss`` pads (one pair each on the west, east and north edges,
two on the south) through a core ring and TopMetal2 straps 30 um wide, a
VDD and a VSS strap every 80 um, 40 um apart, which run east to west across
the whole core. Vias join them to the core's TopMetal1 pins wherever they
cross, and nothing else touches the core. Each edge has one
``sg13g2_IOPadIOVdd`` and one ``sg13g2_IOPadIOVss`` pad for the pad ring's
own supply.

The drop limit is 2% of the supply at 1.25 times the workload's power. Drop
is linear in current, so that is 1.6% at the workload's power, and it is
shared as the specification derives it (Derived figures, IR drop):

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``fireworm_chip``, pads to the core's TopMetal1
     - 0.6%
     - VDD 0.227% (2.73 mV), VSS 0.262% (3.15 mV) at 98.64 mW with the pads
     - chip sign-off in the release run (8949a61)
   * - ``fireworm_core``, its TopMetal1 to the cells
     - 1.0%
     - VDD 0.346% (4.16 mV), VSS 0.414% (4.97 mV) at 74.74 mW
     - core sign-off in the release run (8949a61)

Together the two levels drop 0.676% on VSS and 0.573% on VDD at the
workload's power, which is 0.845% and 0.716% at 1.25 times it, within the
2% limit.

The core's share holds only when it is fed as the chip feeds it. Its own
sign-off solves its grid with sources at the 672 points of each net where
the chip's TopMetal2 straps cross its TopMetal1 pins
(``signoff/fireworm_core.sources.toml``, which ``make core-sources`` writes
from the chip's grid). If you place the core under a grid of your own, feed
each TopMetal1 strap at least every 80 um along its length, write the feed
points of your grid as ``flow/chip/core_sources.tcl`` writes the chip's, and
run the core's sign-off again with them. The chip's own drop is solved with
the core as one instance of its workload power and the ten core supply pads
as sources, and the two shares add.

Clocks
------

The three source clocks are asynchronous to each other, and each enters
through its own pad. Their periods, sources and domains are given in the
specification (Clocks and modes).

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - At the pins
   * - ``core_clk``
     - 8.51 ns, 50 ns in ``shift``
     - south pad. Clocks the pipeline, BIST and the SRAMs, and every
       register in ``test_mode``
   * - ``link_clk``
     - 10 ns
     - west pad, in the middle of the input bus. The bus is
       source-synchronous to it, and the core times the bus against the
       edge at its own ``link_clk`` pin, so its ``link_clk`` tree counts
       against the input budget
   * - ``ring_clk``
     - 100 ns
     - north pad. Must run during and between ring accesses
   * - ``out_clk``
     - as ``link_clk``
     - east pad, in the middle of the output bus. A copy of ``link_clk``
       through the core's clock muxes (``core_clk`` in ``test_mode``),
       declared in both SDC as a generated clock at the ``out_clk`` port.
       The output bus is timed against it at the pin

Every clock has 255 ps of setup and 50 ps of hold uncertainty and a 5%
derate on cells and wires, early and late. The core's constraints bound
the insertion of ``out_clk`` through its two clock muxes to 4 ns past the
mean arrival at the ``link_clk`` registers, and the chip's bound the whole
path from the ``link_clk`` pad to the ``out_clk`` pad to 9 ns.

Resets
------

``rst_n`` is the only reset pin. It is asserted asynchronously and released
through a two-flop synchronizer in each domain, which the core holds behind
the ``sync_2ff`` wrapper:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Synchronizer
     - Clock
     - Reset input
   * - ``u_core_reset_sync``
     - ``core_clk``
     - ``rst_n``, or ``core_soft_reset`` from the ring
   * - ``u_staging_reset_sync``
     - ``core_clk``
     - ``rst_n`` alone, for the staging register and the core half of the
       settings handshake
   * - ``u_link_reset_sync``
     - ``link_clk``
     - ``rst_n``, or ``link_soft_reset`` from the ring
   * - ``u_ring_reset_sync``
     - ``ring_clk``
     - ``rst_n`` alone

The core synchronizer's output drives no unit directly. It clears a
one-flop stage (``reset_stage``) placed in each core unit's area, so every
core unit leaves reset one ``core_clk`` edge after the synchronizer, as the
specification's release table gives (section Reset release). Each
asynchronous FIFO also releases each side from the other side's reset
through a synchronizer of its own. What each reset clears and the first
access after it are given in the interface description (Resets, and First
access after a reset). In ``test_mode`` the synchronizers and the stages are
bypassed, ``rst_n`` drives every register's reset directly and the soft
resets are held off.

At the chip's pins ``rst_n`` is timed against ``core_clk`` with the budget
of the interface description. Its assertion into the ``link_clk`` and
``ring_clk`` synchronizers is a crossing, bounded at 8.51 ns with clock
latency left out and no hold check, at both levels.

Modes and test access
---------------------

``test_mode`` is a static pin, held by the board or the tester, and every
mode has its own SDC at each level.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Mode
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - normal processing on all four clocks
   * - ``bist``
     - 0
     - memory BIST at the core clock, started and read through the ring
   * - ``shift``
     - 1
     - scan shift and capture at 20 MHz on the ``core_clk`` pad

In ``test_mode`` the core's test clock muxes give every register
``core_clk``, so the ``link_clk`` and ``ring_clk`` pins carry no clock.
``link_data[7:0]`` are the scan inputs of the eight chains,
``out_data[7:0]`` their outputs, and ``link_valid`` is ``scan_en``. The
other pins are idle. In the release run the chains hold 536 or 537 flops each, with one or two lockup
latches where a chain crosses between tree branches, so a load takes 537
shift cycles. The scan stage writes their order to
``build/fireworm_core/scan_chains.txt``. SRAMs are not scanned.

Memory BIST needs no test pin. You write ``bist_start`` through the ring,
poll ``bist_done`` and read the twelve ``bist_fail`` bits, as the interface
description gives it (Memory BIST, and Ring map). A run takes at most
40,000 core cycles and drops the frame in progress. ``bist_inject`` lets
you check the path from a macro's compare to the ring on the part.

Port budgets
------------

The chip's pins carry the budgets of the interface description (Timing at
the pins), against a board that drives each input like ``sg13g2_buf_8`` and
loads each output with 5 pF. The core's pins carry the same budgets moved
through the pads: each is widened or narrowed by the slow-corner delay of
its pad from the kit's pad Liberty, a 5% derate on each pad and 0.1 ns of
wire between pad and core pin, always against the core. The core is then
driven by ``sg13g2_buf_8`` and loaded with 0.1 pF. The derivations are in
``constraints/fireworm_core/functional.sdc``. The core's output bus ends in
delay cells of weak drive, so the chip drives each output bus pad from a
``sg13g2_buf_8`` beside the core's pin, which holds the core's load to a
short wire and a buffer's input and gives the data pads the same input slew
as the ``out_clk`` pad. A level that takes the core into a design of its
own does the same: a delay cell that drives the pad's wire and input
directly (about 170 fF) slows the pad by 0.8 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 20 18

   * - Pins
     - Reference
     - Chip pins, ns (min, max)
     - Core pins, ns (min, max)
     - Core reference
   * - ``link_valid``, ``link_frame``, ``link_data``, input delay
     - ``link_clk``
     - 1.0, 4.5
     - 0.89, 5.21
     - the edge at the ``link_clk`` pin
   * - ``out_valid``, ``out_frame``, ``out_data``, output delay
     - ``out_clk``
     - 0.0, 6.0
     - -0.66, 6.45
     - ``out_clk`` at its pin
   * - ``out_clk``, output delay
     - ``link_clk``
     - 0.0, 1.0
     - 0.0, 6.0
     - mean ``link_clk`` arrival
   * - ``ring_cs_n``, ``ring_din``, input delay
     - ``ring_clk``
     - 0.0, 40.0
     - -0.11, 40.71
     - mean ``ring_clk`` arrival
   * - ``ring_dout``, output delay
     - ``ring_clk``
     - 0.0, 60.0
     - 0.0, 65.65
     - mean ``ring_clk`` arrival
   * - ``rst_n``, input delay
     - ``core_clk``
     - 0.0, 3.4
     - -0.11, 4.11
     - the edge at the ``core_clk`` pin
   * - every input, ``shift``
     - ``core_clk``
     - 1.0, 10.0
     - 1.0, 10.0
     - the edge at the ``core_clk`` pin
   * - every output but ``out_clk``, ``shift``
     - ``core_clk``
     - 0.0, 10.0
     - 0.0, 10.0
     - the edge at the ``core_clk`` pin
   * - ``out_clk``, ``shift``
     - ``core_clk``
     - 0.0, 41.0
     - 0.0, 46.0
     - mean ``core_clk`` arrival

An output delay of 6.0 ns on the output bus means that the bus must change
no later than 4.0 ns after ``out_clk`` rises, since the receiver takes it
at the next edge. Where the core's reference is a mean arrival, the budget
counts from the mean clock arrival at the core's registers of that clock,
so the core's own tree is left to the level above. In the hand-off SDC that
mean is named as the clock pin of the register nearest it.

For ``ring_din`` and ``ring_cs_n`` this asks the level above to deliver
the data no earlier than 0.11 ns before ``ring_clk`` reaches the core's
registers. ``fireworm_chip`` does not keep that budget. In pass F16's
flat timing at the fast corner, ``ring_din`` reaches the core's pin at
0.092 ns, and ``ring_clk`` reaches the reference register
``u_cfg_ring.held[87]`` at 1.370 ns. Hold on these inputs rests instead on
delay cells inside the core, which its repair in ``shift`` placed, and on
the chip's delay cells. The chip's timing of the core's view and
``make flat-timing`` judge it, and the core's own ``func`` timing does
not. The budgets' pad delays are also the slow corner's. At the fast
corner the ``ring_clk`` pad, which drives the larger load, is 0.034 ns
slower than the data pads. Both are open items.

Time the output bus one corner at a time. With several corners loaded in
one OpenSTA session the generated clock ``out_clk`` takes one latency for
all of them, the fast corner's for its early edge and the slow corner's for
its late edge, so the bus then reads about 1.5 ns worse at both ends than
either corner alone does. The core flow sets the bus's delay cells per port
from each corner alone for that reason (``flow/scripts/out_window.tcl``).

Open items
----------

Neither level is signed off. The table lists every miss that stands, by
its key in ``signoff/pending``, with the latest run that measured it. When
a row leaves that file, remove it here, and when a later run measures it,
change the figure and the run. Release 1.0 comes from the release run
(pass F9, 8949a61). The layout described here is pass F16, a clean build
of 63e859d from synthesis, which lays out the RTL with the output FIFO's
mended resets. The core passes every check but setup and one SRAM output's
capacitance, routing, antennas, DRC, LVS, hold, parasitics, power and IR
drop among them. The chip around it passes its own timing, electrical, routing, antenna, DRC, LVS, power and IR drop, with the core black-boxed on its own run.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Key
     - Miss
     - Run
   * - ``fireworm_core:slack``
     - setup -0.761 ns at the slow corner in ``func`` and ``bist`` (CORDIC
       stage 7, ``g_cordic[6]`` ``y_out[21]`` to ``g_cordic[7]``
       ``x_out[21]``), 50 endpoints, TNS -12.39 ns. Hold, recovery and
       removal are met in every mode and corner
     - core, pass F16
   * - ``fireworm_core:electrical``
     - ``u_cm_mem`` ``A_DOUT[17]`` carries 64.55 fF at the slow corner,
       64 fF allowed
     - core, pass F16
   * - ``flat-timing``
     - setup -1.120 ns inside the core (``func`` and ``bist``, slow), the
       core's own miss on the flow's extraction; hold -0.018 ns at the fast
       corner in ``func`` and ``bist`` from the ``ring_din`` pad to
       ``u_cfg_ring.shift[0]``; hold met in ``shift``
     - own checks, pass F16
   * - ``fireworm_chip:clocks``
     - in ``shift`` no clock reaches a register of the chip's own, since
       every register lies inside the core's timing model
     - chip, pass F16
   * - ``fireworm_chip:constrained``
     - the sign-off reads one timing view of the core, written in ``func``,
       for every mode, so in ``shift`` the core's ``link_clk`` and
       ``ring_clk`` pins have no clock. ``make flat-timing`` times
       ``shift`` instead
     - chip, pass F16
   * - ``fireworm_chip:levels``
     - the core's own sign-off does not pass
     - chip, pass F16

The runs are these, in one clone of 63e859d with ``build/`` empty, and
recorded in the run record "Sixteenth routing pass of the core":

- core, pass F16: ``make core`` from synthesis, ``make core-sources``, then
  ``signoff run signoff/fireworm_core.toml --record``;
- chip, pass F16: ``make chip-gds`` around the core's views and, after the
  core's run had ended, ``signoff run signoff/fireworm_chip.toml
  --record``;
- own checks, pass F16: ``make scan-sim``, ``bist-netlist``, ``reset-x``,
  ``latency``, ``check-decap-spares``, ``check-utilization``,
  ``check-clock-tree``, ``flat-timing`` and ``reset-x-netlist``.

Beyond these, ESD, simultaneous switching of the 24 outputs and the current
density of the grid were not analysed at either level.
