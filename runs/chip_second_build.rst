Chip around the core's pass F4
==============================

``fireworm_chip`` was rebuilt around the core's pass F4, the seventh routed
pass (ced9705), whose final views were written by the flow of main at
67b1ac6: ``6_final.odb``, ``6_final.gds``, ``6_final.v``, the abstract,
the three Liberty views (each corner in a session of its own) and the
SPEF. The chip had last been built around the second pass (74642cc), and
its sign-off then missed setup, hold, the output pads' slew, the shift
clocks, DRC and LVS. The chip flow ran at 3 threads with the commits from
c1f3b63 to 3751c50. Pass F4 does not pass its own sign-off
(setup -2.94 ns, 158 router markers, 240 antenna nets), so every figure
here that reads inside the core is provisional.

.. image:: fireworm_chip_layout.png

The picture is drawn from the final GDS by ``make chip_layout_picture``.

Rebuilding around a new core
----------------------------

The chip reads the core only through its final views. They used to be
read from ``build/fireworm_core``, where the core's own make rules build
them, so a chip target in a checkout without the core's stamps started the
core's flow again from synthesis. ``CHIP_CORE_FROM`` now
names any core build folder. The chip flow copies the ten views into
``build/chip/core_views`` before its first stage, renews only a view whose
content changed, and reads nothing else of the core. The stages' content
stamps then rerun only what a new core touches. To rebuild the chip around
a core that has just landed, run::

    make chip-gds CHIP_CORE_FROM=/path/to/build/fireworm_core NUM_CORES=3

and sign it off against the same copy::

    signoff run signoff/fireworm_chip.toml -j 3 -D core_views=build/chip/core_views \
      -D core_gds=build/chip/core_views/6_final.gds

From an empty ``build/chip`` the first command took 23 minutes (22:59)
while another 3-thread job ran beside it. The stages alone, on the first
build of this record:

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Time (s)
   * - ``chip_core_copy``, ``chip_core_views``
     - copy of the views, gate areas on the core's inputs
     - 4
   * - ``chip_floorplan``, ``chip_pdn``
     - die, pad ring, core, rows, grid
     - 25
   * - ``chip_route``, ``chip_detail_route``
     - diodes, global and detailed route, extraction
     - 57
   * - ``chip_ir``
     - vectorless core power, drop of both nets
     - 49
   * - ``chip_seal_ring``
     - stream with the core's GDS, seal ring, the deck's seal and pad tables
     - 480
   * - ``chip-gds``
     - fill (394 s) and the kit's density deck
     - 853

Sign-off without DRC took 15 to 18 minutes at ``-j 3``. DRC of the whole
chip takes far longer and runs in a sign-off of its own (below).

Timing and the output pads
--------------------------

The second pass's misses came from long chip wires and an old timing
model. Its core pins stood in rows at the middle of each edge, so the wires
to the outer east pads ran up to 1,490 um, four ``c2p`` inputs broke the
2.5 ns slew limit and ``out_data[18]`` missed setup by 3.10 ns. Pass F4
has its pins opposite their pads (04b1456), and the chip's routed wires
now end at 327 um::

    [stage] core pins stand up to 139.6 um along their edges from their pads, the farthest out_data[19] at 332.7 um from its pad's pin
    [stage] routed nets 14136 um in all, the longest out_data_c2p[19] at 327 um and 27 fF of wire (extracted)
    [stage] 0 slew and 0 capacitance violations after extraction

The worst ``c2p`` slew is 0.82 ns (``u_pad_e_out_data19/c2p``, slow
corner), so the chip needs no drivers of its own. The output setup and the
rst_n checks against the core's model now pass in every mode and corner,
and the ``slack`` and ``electrical`` checks fail only on their stale
pending rows. Three items of the run's ``report.json``::

    PASS  setup/func/slow_1p08V_125C: 0.91004 ns (at least 0), rst_n to u_core/rst_n
    PASS  output_setup/func/slow_1p08V_125C: 0.22904 ns (at least 0), u_core/out_data[7] to out_data[7]
    PASS  output_hold/func/fast_1p32V_m40C: 0.32833 ns (at least 0), u_core/out_data[18] to out_data[18]

The rst_n figures moved with the core's view, since the chip's rst_n path
is only its pad and a short wire. Pass F4's slow view gives the core's
rst_n pin a setup time of 3.92 ns and a hold time of -1.64 ns to
``core_clk``. The pads and wires add 0.28 ns to the data and 0.25 ns to the
clock, so the 3.4 ns budget leaves 0.91 ns.

Flat timing found one miss at the chip's boundary that the model did not
show. At the fast corner ``ring_cs_n`` reached the core's
``u_cfg_ring.armed`` 9 ps too early (-0.009 ns), where the model read
+0.123 ns. The flow now puts an ``sg13g2_dlygate4sd3_1`` beside the core's
``ring_cs_n`` pin (``CHIP_HOLD_DELAY_PINS``), which gives +0.230 ns flat and
+0.363 ns against the model. The ring runs at 100 ns, so its setup margin
is unchanged in effect. The pad-side net routes with no antenna violation
by ``check_antennas``.

Reset crossing
--------------

Since 9d01870 the chip's constraints bound rst_n into the core's link and
ring domains by a maximum delay. Sign-off then takes rst_n as
asynchronous, and its crossing check failed in func and bist::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core.rst_n (core_clk+link_clk+ring_clk)

The synchronizers lie inside the core, whose own run checks them as scheme
``reset``. At the chip an entry of scheme ``reset`` fails, because the
chip sees only the macro pin (``rst_n reaches u_core.rst_n, which is no
flip-flop``), so the chip lists the crossing as scheme ``other`` with its
reason. Sign-off prints it as not verified at this level.

Shift clocks and the core's view
--------------------------------

In shift no clock reaches a register of the chip, and the core's
``link_clk`` and ``ring_clk`` pins have none. Both come from the one timing
view that sign-off reads for the core in every mode. It is written in
func, where only ``link_clk`` and ``ring_clk`` launch outputs, and
``core_clk`` appears only in the checks of ``rst_n``, so the timer counts
no ``core_clk`` pin as a register's clock. A view written in shift from the
same database and SPEF (``write_timing_model`` with the core's shift
constraints) gives every output and check to ``core_clk``, and would close
both items.

Sign-off 1.6d cannot take it. ``[[macro]]`` still has only ``lef``,
``gds``, ``lib``, ``model``, ``netlist`` and ``report``, and ``lib`` takes
one file a corner role. A trial configuration named the view by a mode's
variable and by ``$SIGNOFF_MODE``, and both stayed literal::

    error run: corner slow_1p08V_125C: there is no file build/chip/core_modes/$core_mode/fireworm_core_slow.lib
    error run: corner slow_1p08V_125C: there is no file build/chip/core_modes/$SIGNOFF_MODE/fireworm_core_slow.lib

A mode's own corners could carry the shift view in their ``extra_lib``
ahead of the macro's file, but which of two views of one cell the timer
then binds rests on the order in which it reads them, so that was not
used. Shift is timed flat instead (below).

DRC
---

Sign-off's DRC (``--only drc``, out folder ``so1_drc``) ran on the first
build of this record, before the ``ring_cs_n`` delay. It ran the kit's 863
rules and the density deck in 2 hours 28 minutes at 3 threads, with up to
17 GB in one part, and found 11,268 markers::

    fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1542.40, 1577.33) in fireworm_chip, (1509.76, 1581.91) in fireworm_chip
    fail rule/metal1_pin_Offgrid: 11264 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' ...

``make chip_drc_split`` puts every one of them inside the core's outline::

    [drc] M2.b: 2 markers, 2 inside the core and 0 outside it
    [drc] M3.b: 1 markers, 1 inside the core and 0 outside it
    [drc] M4.b: 1 markers, 1 inside the core and 0 outside it
    [drc] metal1_pin_Offgrid: 11264 markers, 11264 inside the core and 0 outside it
    [drc] core outline (619.20, 445.62) to (1691.04, 3019.80) um: 11268 markers inside it, 0 outside it

The deck ran flat, so it names the top cell for every marker. Every shape
within 0.4 um of the four spacing markers belongs to ``fireworm_core`` or
its via cells, and none to the chip's fill, so they are pass F4's own
routing faults. The off-grid Metal1 pins are those of the kit's SRAM
layouts (795 in each 512 x 64 and 385 in each 256 x 32), as on the earlier
builds. The chip's own shapes (pad ring, grid, pad wires, diodes, seal
ring, bond pads and fill) gave no marker. The second pass's run had
12,084 markers, 414 of M4.b and 27 of M2.b among them at the core's
places.

Antennas at the core's edge
---------------------------

An ``sg13g2_antennanp`` stands beside each core input and each output
pad's input, as before. Sign-off's antenna check passes, but it cannot see
the output pads' inputs, which have no gate area in the kit's LEF.
``make chip_antenna_strict`` ran the stricter copy of the kit's deck on the
final GDS in 13 minutes at 3 threads and found 2,783 markers (Ant.b on
Metal2 to TopMetal2), all inside the core's outline::

    [drc] Ant.b_Metal2: 24 markers, 24 inside the core and 0 outside it
    [drc] Ant.b_Metal4: 660 markers, 660 inside the core and 0 outside it
    [drc] core outline (619.20, 445.62) to (1691.04, 3019.80) um: 2783 markers inside it, 0 outside it

None lies on a net that crosses the core's edge, so the chip's diodes hold,
and the markers are pass F4's 240 unrepaired antenna nets.

The first split of this report put 1,489 of the markers outside the core.
KLayout's deep runs report a marker in the frame of the cell that holds
it, and 2,757 of them lay in ``fireworm_core``'s frame, which the split
read as the chip's. ``flow/chip/drc_markers.py`` now adds each cell's
place (3751c50), and stops where a cell cannot be placed. The faulty-input
report of ``make chip-checks-bad`` has a marker in the core's frame, which
the old split put outside the core.

Flat timing
-----------

``make flat-timing PHYS_ODB=build/chip/core_views/6_final.odb`` times the
chip with the core's gates, the core's SPEF and the chip's extracted SPEF,
one session a mode and corner. The core's flow writes one extraction
under the three corners' names, so the corners differ by their Liberty
alone.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst hold through the core's pins (ns)
   * - func, slow
     - -2.602 (TNS -80.188)
     - -0.014 (TNS -0.033)
     - 0.632 (``link_data[4]``)
   * - func, typical
     - met
     - met
     - 0.398 (``ring_cs_n``)
   * - func, fast
     - met
     - -0.013 (TNS -0.018)
     - 0.230 (``ring_cs_n``)
   * - shift, slow
     - met
     - -0.014 (TNS -0.034)
     - 0.138 (``link_data[4]``)
   * - shift, typical
     - met
     - met
     - 0.342 (``link_data[4]``)
   * - shift, fast
     - met
     - -0.013 (TNS -0.018)
     - 0.467 (``link_data[4]``)

Bist reads the functional constraints and gives the func figures at every
corner. The worst output through the core's pins is ``out_data[7]`` at
+0.457 ns at the slow corner. Each session took 13 to 17 seconds at 2
threads::

    FAIL  func slow setup: WNS -2.602 ns, TNS -80.188 ns
    FAIL  func fast hold: WNS -0.013 ns, TNS -0.018 ns
    PASS  shift slow setup: WNS 0.000 ns, TNS 0.000 ns

The setup miss is the core's own (``weight_q[1]`` to ``scaled_q[15]`` in
weight lane 1, -2.602 ns in the core's flow as well). The hold misses of
13 and 14 ps lie inside the core, on an SRAM input of pair 1 at the slow
corner and between two words of the output FIFO at the fast corner. The core's sign-off, which extracts
afresh, met hold on the same layout.

Before and after
----------------

The second pass's figures are those of its sign-off at 74642cc. This
record's come from ``signoff run signoff/fireworm_chip.toml -j 3 --only``
every check but drc, with the two ``-D`` settings above, on the final
build (0a8ec73 with 3751c50; out folder ``so2``)::

    SIGNOFF FAIL fireworm_chip (not signed off): 22 passed; failed: slack, electrical, record; open: lvs, clocks, constrained, levels; not applicable: lock, frozen, rebuilt, faults; not run: drc

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass (74642cc)
     - Pass F4
   * - slack, output setup
     - -3.10 ns, ``out_data[18]``
     - +0.229 ns, ``out_data[7]``, slow corner
   * - slack, rst_n
     - setup -2.21 ns, hold -2.84 ns
     - setup +0.910 ns (slow), hold met
   * - slack, worst hold
     - -2.84 ns
     - +0.328 ns, ``out_data[18]``, fast corner (+0.123 ns on ``ring_cs_n`` before its delay)
   * - electrical
     - 4 ``c2p`` inputs over 2.5 ns, the worst 3.09 ns
     - 0 pins over, the worst ``c2p`` 0.82 ns
   * - longest pad-to-core wire
     - 1,490 um
     - 327 um (14,092 um in all)
   * - crossings
     - pass
     - pass, 7 of 7, rst_n listed as scheme other
   * - clocks, constrained
     - shift fails
     - shift fails, the core's one view (tool)
   * - lvs
     - open, the core's own run fails
     - open, only ``inside/fireworm_core``; the top compared 252 instances, 103 nets and 53 ports
   * - levels
     - open
     - open: ``no run of its own has judged this GDS``
   * - power
     - 99.59 mW
     - 23.89 mW, the pads alone
   * - drc
     - 12,084 markers
     - 11,268 markers, all inside the core (11,264 off-grid SRAM pins, 4 spacing faults of the core's route), on the build before the delay

``slack`` and ``electrical`` fail only because nothing fails under their
pending rows any more, and ``record`` because the figures differ from the
recorded ones, which this record did not overwrite.

Not checked and open
--------------------

- The core's pass F4 fails its own sign-off, and no run of it is recorded,
  so ``levels`` and ``lvs`` stay open. Without that run sign-off counts no
  power for the core, so its power figure (23.89 mW) is the pads' and its
  drop check read 0 mV. ``make chip_ir`` reads the core's vectorless
  estimate instead: VDD 5.99 mV (0.50%) and VSS 6.57 mV (0.55%) at
  195.1 mW, under the chip's share of 0.6%.
- The shift clocks and the shift clock pins stay open as a tool limit of
  sign-off 1.6d, and shift is timed only flat.
- Flat timing fails on the core's own setup (-2.602 ns) and on hold
  misses of 13 and 14 ps inside the core. The core's SPEF is one
  extraction under three corners' names.
- The ``ring_cs_n`` delay rests on flat timing at one core pass. It was
  not tried on the next pass.
- Sign-off's DRC ran on the build before the ``ring_cs_n`` delay, so the
  delay cell and its wires were checked by the router, ``check_antennas``,
  the strict antenna deck and the density deck, but not by the full DRC
  deck. DRC stays open on the core's markers and the SRAMs' off-grid pins.
- ESD, simultaneous switching of the 24 outputs and the grid's current
  density were not analysed.
