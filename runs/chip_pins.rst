Core pins opposite their pads
=============================

The core's signal pins used to stand in rows at the middle of each edge,
10.08 um apart, while the pads spread over 2.6 mm. On the second pass the
chip's wires from the core's output pins to the outer east pads ran up to
1,490 um, so four output pads' ``c2p`` inputs broke the 2.5 ns slew limit
(3.09 ns at ``u_pad_e_out_data18/c2p``) and ``out_data[18]`` missed setup
by 3.10 ns at the slow corner.

Each pin now stands opposite its own pad (commit 04b1456). The core
floorplan sizes the chip's die and places the core in it by the chip
floorplan's own procedures (``flow/chip/geometry.tcl``), reads each pad's
centre from the pad ring table and puts the pin on the nearest track. Pins
keep the pin pitch, stay level with a row, and the north and south pins stay
over the east strip. ``out_data[0]`` and ``out_data[19]`` stop 27 um short of
their pads' centres at the ends of the east edge, ``ring_clk`` stands 140 um
east of its pad and ``test_mode`` 114 um west of its pad.

Runs
----

On this branch the core ran through ``make cts_repair`` (4 threads), and
the chip through ``make chip_detail_route`` on the stand-in views that the
chip flow builds from the core's clock-tree database. For the earlier pins
the same chip stages ran on a copy of the clock-tree database of the core
at 60d9bd4. Both timing models come from placement-estimated wires, so the
timing figures compare the two floorplans and are not final. Output timing
was read in a scratch OpenSTA session with the chip's ``func`` constraints,
the extracted SPEF and propagated clocks, after the forwarded-clock rewrite
of each model (``flow/scripts/forwarded_clock_arc.py``)::

    [stage] core pins stand up to 139.6 um along their edges from their pads, the farthest out_data[19] at 332.7 um from its pad's pin
    [stage] routed nets 14132 um in all, the longest out_data_c2p[19] at 327 um and 27 fF of wire (extracted)
    [stage] 0 slew and 0 capacitance violations after extraction

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins in rows at the middle
     - Pins opposite their pads
   * - longest pin-to-pad distance
     - 1,495 um (``out_data[19]``)
     - 333 um (``out_data[19]``)
   * - routed pad-to-core nets
     - 41,882 um, the longest 1,490 um and 210 fF
     - 14,132 um, the longest 327 um and 27 fF
   * - worst ``c2p`` slew, slow corner
     - 2.70 ns (``out_data[18]``)
     - 0.60 ns (``out_data[19]``)
   * - output setup, slow corner
     - -2.46 ns (``out_data[18]``)
     - -0.56 ns (``out_data[5]``)
   * - output hold, slow corner
     - 2.01 ns
     - 1.94 ns
   * - output hold, fast corner
     - not run
     - 0.52 ns

Chip drivers
------------

The chip gets no drivers of its own. A pad wire of 327 um on Metal3 at its
minimum width has 170 ohm by the kit's LEF (0.103 ohm per square) and was
extracted at 27 fF, so with the pad's 37 fF input the core's
``sg13g2_dlygate4sd3_1`` drives 65 fF, less than the 100 fF of the core's
port budget. The wire adds about 10 ps, and the worst ``c2p`` slew is
0.60 ns against 2.5 ns.

The remaining output setup miss is not the wires'. The data pads see 0.4
to 0.6 ns of input slew and the ``out_clk`` pad 0.29 ns, which costs the
bus about 0.1 ns of pad delay. The core's own output check reads -0.17 ns
at this stage (``out_data[7]``), and the rest, about 0.3 ns, lies between
the core's output budget, which counts from the mean ``out_clk`` arrival at
its registers, and the chip's timing against ``out_clk`` at its pad. It has
to be closed in the core's output path or its budget.

Effects inside the core
-----------------------

The pad registers still stand beside their pins (link capture at most
32.4 um away, output registers 25.2 um), but they now spread along the
whole west and east edges, and the logic that feeds and clocks them
spreads with them.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - 60d9bd4
     - Pins opposite their pads
   * - ``link_clk`` insertion after the trees
     - 2.752 to 3.201 ns, skew 0.449 ns
     - 3.172 to 4.165 ns, skew 0.992 ns
   * - worst ``link_clk`` setup after the trees
     - 1.47 ns (a clock gate)
     - 0.36 ns (``u_out_framer.out_data[4]``)
   * - worst output setup after the trees
     - -0.03 ns
     - -0.17 ns
   * - setup after the trees
     - -0.741 ns
     - -1.350 ns (``u_phase_amp`` CORDIC stage 7)

The tree builder of ``flow/scripts/cts.tcl`` does not balance the capture
registers over 2.2 mm of the west edge: ``capture_data[0]`` to ``[2]`` at the
south end come latest. At these figures the sign-off check of the port
registers' clock arrival would fail until the west branch is balanced. The worse core setup
lies in the phase unit, which shares the west strip with the capture
registers. Neither was analysed further.

Checks
------

``make chip-gds`` on the same stand-in views took 14 minutes at 4 threads.
The kit's seal ring and pad tables and its density deck pass with no
marker (Metal2 48.6%, Activ 41.7%).

``make check-floorplan`` passes all eight checks on the placed core, and
``make check-floorplan-bad`` still fails on its faulty floorplan. ``make
chip-checks-bad`` passes, with the marker split on a report that holds a
marker inside the core's outline and two outside it.

Not checked
-----------

- The core was not routed with these pins, and the chip was not signed off
  around it. Every timing figure above rests on placement-estimated models.
- Fast-corner hold of the earlier pins was not run, and the fast figure
  uses the same extracted SPEF as the slow one.
- The chip DRC split has not been run on a sign-off DRC report of the chip.
