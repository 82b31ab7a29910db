Chip layout to GDS
==================

``fireworm_chip`` is built to a filled, sealed GDS by ``make chip-gds``,
with its static drop by ``make chip_ir``. The flow (``flow/chip/``,
``mk/chip.mk``) runs the floorplan, power grid, antenna diodes, global and
detailed routing of the pad-to-core nets, streaming with the core's GDS,
the kit's seal ring, fill and the kit's density deck, each stage at 4
threads. The die, pad ring and grid are derived in the chip floorplan
record, whose figures rest on an older outline of the core. The core's
outline is now 1,072.32 x 2,555.28 um, so the die is 2,298 x 3,447 um
(3 x 1,149 by 2 x 1,149) and the core stands in R0 at (612.96, 446.04).
This record covers the stages from the grid to the GDS.

.. image:: fireworm_chip_layout.png

The picture is drawn from the final GDS by ``make chip_layout_picture``
(``flow/chip/layout_picture.py``): Metal1 to TopMetal2, the Activ fill,
the bond pad openings and the seal ring.

The figures below, unless a section says otherwise, come from the run on
the core's own views of its first routed layout: ``6_final.gds``,
``fireworm_core.lef`` and the three Liberty files, with ``6_final.odb``
for the gate areas. That core does not pass its own sign-off yet (setup
-13.2 ns, hold -3.27 ns, and its routing, antenna, DRC and LVS checks
fail), so every chip figure that reads the core's timing or layout is
provisional. The chip's stages are unchanged by that: when the core
writes new views, the same targets rebuild every stage.

Core views
----------

The chip reads the core only through its views. ``flow/chip/config.mk``
reads the core's own six views once all of them exist. Until then it builds
stand-in views from the core's latest database in ``build/chip/core``: an
abstract, a netlist, a timing model a corner and a GDS streamed from its
DEF, from a copy of the database that is renewed only when the core writes
a new one. The earlier runs below used the stand-in from the clock-tree
database ``4_3_cts_repair.odb``, which is placed but not routed. A core
built in another folder is named by ``CHIP_CORE_FROM``, and the chip then
reads a copy of its final views in ``build/chip/core_views``
(``chip_second_build.rst``).

OpenROAD's abstract of a hardened block has no antenna figures, so nothing
that reads it can see a long chip wire on a gate inside the core. The flow
therefore reads a copy of the abstract in which each input pin carries the
gate area behind it, summed from the kit's cell and SRAM LEFs
(``flow/chip/core_antenna.tcl``). The stage stops on a gate that these
LEFs give no area::

    [stage] read 6_final.odb
    [stage] wrote fireworm_core.lef, gate areas on 25 inputs, the smallest 0.1092 um2

Power grid
----------

The first grid on the clock-tree stand-in had 25 um TopMetal2 straps, and
its VSS drop was over the chip's share at the vectorless core power of
195.2 mW. The worst point lay in the middle of the core, which the west and
east pads feed along the straps. The straps are now 30 um wide at the same
80 um pitch, so 10 um separate the VDD and VSS straps, and TopMetal2
covers 59.8% of the die, under its 70% limit.

``make chip_ir`` solves each net with the ten core supply pads' terminals as
sources and the core as one instance, so the drop is the chip level's share
from the pads to the core's TopMetal1 straps. The core's power is the
workload figure of its own sign-off run (``power_mw`` in its
``report.json``), and a vectorless estimate of its database while that run
does not exist. The stage fails above the chip's share of 0.6%.

.. list-table::
   :header-rows: 1

   * - Straps
     - Core power
     - VDD drop
     - VSS drop
     - Power at 0.6%
   * - 25 um every 80 um
     - 195.2 mW, vectorless
     - 6.96 mV, 0.58%
     - 7.75 mV, 0.65%
     - 181 mW
   * - 30 um every 80 um
     - 195.2 mW, vectorless
     - 6.04 mV, 0.50%
     - 7.00 mV, 0.58%
     - 201 mW
   * - 30 um every 80 um (this run)
     - 76.0 mW, the core's workload
     - 2.35 mV, 0.20%
     - 2.72 mV, 0.23%
     - 201 mW

The core's own run read 0.32% from its TopMetal1 to its cells, so the two
levels together drop 0.55% at the workload's power, against 1.6%.

Antenna protection and routing
------------------------------

An ``sg13g2_antennanp`` stands beside each of the 25 core inputs and beside
the input of each of the 24 output pads. Rows are kept only where the
diodes stand. The 49 pad-to-core nets route on Metal2 to Metal5 with no
global-route overflow and no violation in the detailed router's report::

    [stage] global route of 49 nets, overflow 0 (most 0 across, 0 up and down)
    [stage] detailed route: 0 violations in the router's report
    [stage] check_antennas: 0 net and 0 pin violations
    [stage] 49 routed nets, 0 pins without a wire of their net
    [stage] routed nets 41593 um in all, the longest out_data_c2p[19] at 1492 um and 132 fF of wire (extracted)

The chip's terminals are moved from TopMetal2 to the pad pin's Metal5 shape
of the same rectangle, because signals may not use a layer above Metal5.

After extraction two pad pins break their Liberty slew limit, both from the
core's side. The core's output ports are driven by the last cell of a delay
chain (``sg13g2_dlygate4sd3_1``), and its port budget assumes 100 fF, while
the chip's wires to the outermost east pads carry up to 300 fF:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew (ns)
     - Limit (ns)
     - Wire
   * - ``u_pad_e_out_data1/c2p``
     - 2.68
     - 2.50
     - 1,392 um, 272 fF
   * - ``u_pad_e_out_data17/c2p``
     - 2.54
     - 2.50
     - 1,305 um, 252 fF

The core's pins for the 24 outputs lie within 220 um of the middle of its
east edge, and the pads keep the earlier part's order over 2,600 um, so the
long nets stay. On the first clock-tree stand-in ``u_pad_s_rst_n/p2c`` also
read 1.26 ns against 1.20 ns, because the core's ``rst_n`` input was
481 fF. The core now buffers that input (21 fF). ``test_mode`` is 224 fF.

Seal ring, bond pads and GDS
----------------------------

The routed DEF is streamed with the kit's pad and cell layouts and the
core's GDS in place of their abstracts (``flow/chip/stream.py``). The chip's
own via cells get the prefix ``fireworm_chip_``, so that none merges with a
via cell of the core. A 70 um bond pad from the kit's PCell stands outside
each pad, joined to the pad pin by 4 um of exit metal. Without the exit the
pad opening stood 8.1 um from the pad cell's Activ, and the kit recommends
11.2 um (rule Pad.d1R). The exit also gives each pad the kit's recommended
7 um of metal beyond the pad opening (Pad.fR), which 362 markers broke when
the bond pad stood against the pad cell. The kit's ``sealring.py`` then
draws the seal ring 29.6 um clear of the bond pads, and the kit's seal ring
and pad tables pass with no marker::

    [stream] read 6_final.gds
    [stream] placed 67 bond pads of 70 um with 4 um of exit metal
    [seal] west: 29.60 um from the EdgeSeal's inner edge to the pad ring
    [drc] 0 markers in 1 reports

Fill and density
----------------

``flow/chip/fill.py`` fills the chip inside the seal ring, as shapes of the
top cell, after merging the seal ring and bond pads into it:

- Activ and GatPoly outside every cell's outline (1.5 um clear) and 12 um
  from the pad openings. Each 5.6 x 5.0 um unit holds a 4.4 x 3.6 um Activ
  square crossed by two 1.4 um GatPoly bars, which end 0.3 um past it and
  keep 0.4 um inside its sides.
- Metal1 to Metal5 everywhere else, over the core and the pad ring too,
  0.42 um from the layer's own shapes, in squares of 3.4 um at a pitch of
  4.5 um, then 1.2 um at 2 um. Metal2 gets 3.6 um squares and then 1 x 3 um
  bars along its tracks. The SRAMs are left out on Metal1 to Metal4.
- No TopMetal fill: the grid keeps both layers within range.

The kit's own filler (``filler.py``) was not used: it fills Activ over the
cells too, and its Activ step is too slow on a die of this size.

The routed core took Metal2 from 36.8% with the unrouted stand-in to 32.5%,
under the 35% minimum, because its wires leave only narrow channels for
fill. Bars of 1 um along the vertical tracks added 0.5 points. Fill over the
pad ring's cells, which had been left out whole, added the rest. The kit's
density deck (``make chip_density``) then passes with no marker:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before fill (stand-in)
     - Routed core, first fill
     - This run
     - Range
   * - Activ
     - 24.5%
     - 42.9%
     - 42.9%
     - 35 to 55%
   * - GatPoly
     - 5.5%
     - 19.4%
     - 19.4%
     - at least 15%
   * - Metal1
     - 26.1%
     - 43.5%
     - 46.7%
     - 35 to 60%
   * - Metal2
     - 10.9%
     - 32.5%
     - 44.7%
     - 35 to 60%
   * - Metal3
     - 27.9%
     - 48.6%
     - 50.0%
     - 35 to 60%
   * - Metal4
     - 29.2%
     - 50.7%
     - 52.1%
     - 35 to 60%
   * - Metal5
     - 25.4%
     - 51.0%
     - 52.4%
     - 35 to 60%
   * - TopMetal1
     - 40.7%
     - 43.1%
     - 43.1%
     - 25 to 70%
   * - TopMetal2
     - 52.9%
     - 59.8%
     - 59.8%
     - 25 to 70%

Two earlier faults of the fill are mended. It counted the chip's via cells
as cells and kept Activ off them, and Activ then reached only 35.2%, with
two 800 um windows over the core's east logic under the 25% window minimum.
Its GatPoly bars ended flush with the Activ squares' sides, which broke
GFil.j (the 0.18 um end cap over Activ fill) 113,830 times.

DRC, an early look
------------------

The kit's deck (``run_drc.py``, 4 parts of one thread, no density) ran in
full, recommended and extra rules included, on the chip with the core's
cell emptied. That GDS holds every shape that the chip level draws, and
took 11 minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
     - Cause and fix
   * - first fill, bond pads against the pad cells
     - GFil.j 113,830, Pad.d1R 67, Pad.fR 362
     - GatPoly bars flush with the Activ squares' sides; pad openings 8.1 um
       from the pads' Activ. The bars now keep 0.4 um inside, and 4 um of
       exit metal moves the bond pads out.
   * - this run, on the core's own views
     - 0
     - ``Number of DRC errors for maximum rule set: 0``

On the whole chip with the placed stand-in core, before the exit metal, the
main rules gave 3,596 NW.b markers over the core (the unrouted stand-in has
no filler cells), 11,264 metal1_pin_Offgrid markers inside the kit's SRAM
layouts, which hold 795 (512 x 64) and 385 (256 x 32) off-grid Metal1 pin
shapes each, and the 362 Pad.fR markers.

Strict antenna check
--------------------

The kit's antenna deck counts a gate as protected when any diode is on its
net, even one that only a higher metal joins. ``make chip_antenna_strict``
runs a copy of the deck, made at run time in the build folder, that counts
a diode only on the layers that reach it (12 minutes). On the chip with
the placed stand-in core it found no marker. With the core's routed GDS it
finds 2,766 markers (Ant.b, ratios of 200 to 947 against 200), every one
on a gate inside the core and none on a net that crosses the core's edge,
so the chip's diodes hold and the core's own nets need repair.

Sign-off trial
--------------

The chip's sign-off around the core's routed pass F4 is recorded in
``chip_second_build.rst``.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Time
   * - ``chip_core_views``
     - stand-in abstract, gate areas, netlist, DEF, three timing models, GDS
     - 30 s (unrouted), 3 min (routed)
   * - ``chip_detail_route``
     - floorplan, grid, diodes, global and detailed route, extraction
     - 50 s
   * - ``chip_ir``
     - core power, drop of both nets
     - 30 s
   * - ``chip-gds``
     - stream, seal ring and the kit's seal and pad tables, fill
     - 7 min
   * - ``chip_density``
     - the kit's density deck
     - 4 min
   * - ``chip_antenna_strict``
     - the stricter copy of the kit's antenna deck
     - 12 min
   * - ``chip-checks-bad``
     - faulty inputs of the own checks
     - 15 s

Checks
------

``make chip-checks-bad`` passes only when each own check fails on a faulty
input: the abstract check on a core without supply straps, the pad table
checks on two faulty tables, the gate areas on a core whose clock reaches
the SRAMs with only the cells' LEF read, the marker count on a report with
a Metal1 spacing marker (``tests/cases/drc_markers_fault.lyrdb``), and the
drop check at a limit of 0.01%.

Not checked
-----------

- The core's views are from a layout that fails its own sign-off, so the
  chip's timing, DRC and LVS over the core are not final.
- The chip is timed only by the sign-off trial.
- ESD, simultaneous switching of the 24 outputs and the current density of
  the grid were not analysed.
- The output pads' inputs have no gate area in the kit's LEF, so sign-off's
  antenna check does not see them. The diodes there are checked only by the
  strict deck.
