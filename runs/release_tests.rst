Test runs on a routed netlist
=============================

The release's own test runs were tried on pass F4, the seventh routing
pass of the core (ced9705), to show that they run on a routed netlist. The
figures are pass F4's, not the release's. Its final files
(``6_final.odb``, ``.v``, ``.def``, ``.gds``, the SPEF of each corner, the
abstract, the Liberty files and ``scan_chains.txt``) were copied from the
core's build into a build folder of their own, and every run below read
that copy. ``6_final.v`` holds 40,536 instances, the 12 SRAMs among them,
without fill and decap. Each run used one thread, and at most two ran side
by side. Icarus Verilog 13.0 simulated the kit's own cell, pad and SRAM
models, with 100 ps from clock to output on each of the 4,432 registers, as
in the run record "Gate-level simulations of the core".

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Target
     - Result
     - Time
   * - ``make scan-sim``
     - BENCH PASS. The eight chains traced in ``6_final.odb`` match the
       stitching record element by element, and each shifts exactly its
       length in both loads and after the capture
     - 379 s
   * - ``make bist-netlist``
     - BENCH PASS in all three runs. With no fault all 12 SRAMs pass after
       14,195 core cycles (``bist_fail`` 000), and ``bist_inject`` 6 and 12
       are reported at tap bank 5 (020) and at the residual memory (800)
     - 545 s, one run at a time
   * - ``make reset-x-netlist``
     - BENCH PASS. Every control output is known from the second
       ``ring_clk`` edge of the reset on, the ring reads back its reset
       values and the frame gives 5,120 depth beats
     - 418 s
   * - ``make reset-x-netlist-bad``
     - BENCH FAIL, as required. ``out_valid`` is X from 448 ns on, 0 depth
       beats, 72,597 errors
     - 365 s
   * - ``make bist-netlist-bad``
     - BENCH FAIL, as required. The stuck ``A_DOUT[17]`` of tap bank 5 fails
       that macro alone (020)
     - 189 s
   * - ``make scan-sim-bad``
     - BENCH FAIL, as required. With the 200th element of chain 2
       bypassed, that chain alone arrives after 535 shift cycles, not 536
     - 311 s

The chains on pass F4::

    chain 0: 536 flops, 1 lockup latches, as recorded
    chain 1: 537 flops, 1 lockup latches, as recorded
    chain 4: 536 flops, 2 lockup latches, as recorded
    chain 6: 537 flops, 2 lockup latches, as recorded
    BENCH PASS
    scan-sim: every chain shifts its own length on 6_final

The reset run on the netlist gives the same samples and beats as the run on
the RTL::

    [17717.9 ns] ring read 000eb3858000800800800800000800000000
    [174323.1 ns] checked 17410 link, 20458 core and 1741 ring samples, 5120 depth beats, 1 frame marks
    BENCH PASS
    reset-x-netlist: every control output known after reset on 6_final

Reset check on the netlist
--------------------------

``make reset-x`` simulated only the RTL, as Yosys elaborates it, so it said
nothing about the routed netlist. ``make reset-x-netlist`` now runs the
same testbench on the chip netlist of ``make chip_synth`` around the core's
netlist of ``GATE_STAGE`` (the final one by default). The pads are the
kit's own models. The negative run forces the read-side reset net of the
output FIFO (``u_out_framer.read_active``), which keeps that name in the
routed netlist, high from the start. The testbench names it by the
netlist's hierarchy when ``CORE_NETLIST`` is defined.

Nothing else had to change for the routed netlist. The repair's buffers,
the hold buffers and the antenna diodes sit between the chains' flops
without breaking the trace, and the SRAM instance of the stuck-bit case
keeps its name. The BIST runs now start at most ``GATE_JOBS`` at a time
(3 by default), and these ran one at a time.

Other checks on the same files
------------------------------

``make check-clock-tree`` ran on pass F4's final database with the extracted
parasitics of each corner, where it had run only on placement-estimated
wires before. Pair 3's even bank still leads its capture registers by too
much at the slow corner, now by up to 1.063 ns (1.0 ns allowed). The other
11 macros pass::

    FAIL  slow lead u_tap_accum.u_pair3.u_bank_even.macro: A_CLK at 2.321 ns leads its 64 capture registers by 0.885 to 1.063 ns (mean 0.965) (limit 0.6 to 1.0 ns)
    check_clock_tree slow: 12 passed, 1 failed

``make check-decap-spares`` on the final database gives what it gave on
the global route: decap total 33.60%, spares pass, and 21 of 641 windows
under 4% in the west strip's last site column.

``make handoff`` wrote all 13 views of the core from the copied database in
about six minutes with one thread, each Liberty file in its own session.
The Liberty files, the abstract and the ``func`` constraints came out
identical to those of the core's own build. The GDS differs from the core
build's in 1,650 bytes, all of them in the library's and the cells' header
records, which hold the time of writing. The
chip has no routed database in this build, so the run failed for the chip
by name and wrote no manifest::

    fireworm_chip: no routed database at build/chip/4_detail_route.odb, run make chip-gds first
    FAIL  missing view: fireworm_chip/fireworm_chip.gds
    handoff failed: fireworm_chip manifest

``make handoff-core`` then wrote the manifest of the core's 13 views.

To run the chip's part as well, ``make handoff`` ran once more on copies of
pass E5's final files (fc57ca4) and of the chip that was routed around
them, with ``BUILD_DIR``, ``CHIP_DIR``, ``CHIP_CORE_BUILD`` and
``HANDOFF_DIR`` pointing at the copies. It wrote all 19 views and the
manifest in 1,524 s with one thread. The core's GDS was streamed again, so
the chip's GDS was rebuilt around it: the seal ring, the kit deck's seal
ring and pad tables (0 markers, about 17 minutes) and fill (436 s) took
nearly all of the time. No flow stage of either level ran::

    fireworm_chip/fireworm_chip.gds: 212794036 bytes
    fireworm_chip/fireworm_chip_shift.sdc: 15021 bytes
    handoff_manifest: wrote .../e5/handoff/MANIFEST.txt, 19 views, commit 689ed9b, tree clean

A first try of that run stopped at the core's GDS, because the copy had no
``logs`` folder for the stream's log. ``make handoff`` now creates the log
folders of both levels before it starts.

Not run
-------

- The chip was not built around pass F4, so flat timing, the chip's views
  on pass F4 and its sign-off were not run.
- ``make latency`` and ``make check-utilization`` were not run on pass F4.
  Latency is a figure of the RTL, and the utilization check needs the
  floorplan database of the same pass, which was not kept.
- The simulations check function with zero cell delays. Timing is left to
  static analysis.
