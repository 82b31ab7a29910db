Fireworm-DPP testbench
======================

The testbench drives ``fireworm_chip`` at its pins and checks every depth beat
against its own reference model. It knows nothing of the units inside. The
top is ``fireworm_tb`` in ``tb/fireworm_tb.sv``, and the reference model is
the class ``depth_model`` in ``tb/fireworm_model.sv``, written from the
arithmetic of the specification (section Function) at frame level.

How a depth beat is checked
---------------------------

Every beat that the link samples is fed to the reference model of its frame.
In the last subframe the model returns the depth beat of that pixel, and the
scoreboard expects it on the output pins exactly 30 link cycles later: a beat
sampled at rising ``link_clk`` edge k must be on ``out_valid``, ``out_frame``
and ``out_data`` between rising ``out_clk`` edges k + 30 and k + 31. The pins
are sampled at the falling edge of ``out_clk``. A beat that is missing, late,
early, out of order or wrong fails the run, and so does any depth beat where
none is expected. When ``out_valid`` is 0, ``out_frame`` and ``out_data`` must
be 0. The testbench also counts the rising edges of both clocks and fails when
``out_clk`` does not follow ``link_clk``.

The ``output_path_steps`` run holds the outputs to a stricter rule. They
may change only within 4 ns of a rising ``out_clk`` edge, whatever reset
other than ``rst_n`` acts, and they must read 0 whenever ``out_valid`` is 0,
also just after a change.

Because of this check, an output FIFO overflow in a normal run is seen as a
lost beat. Every run also ends with a ring read that requires ``link_lost``,
``access_error`` and ``busy`` to be 0, except where a run sets them on
purpose.

Each frame is checked in one of four ways, chosen by what the interface
description promises for it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Used for
   * - full
     - a normal frame: all 5,120 depth beats must appear
   * - prefix
     - a frame that a reset, BIST, a link stop or a new frame start cuts
       short: the beats that do appear must be right and on time, none may
       follow a missing one, and none may appear after the last link edge
       that the drop allows (below)
   * - all or nothing
     - a frame that starts while a reset is being released: the first beat
       decides, and the frame is then either complete or absent
   * - dropped
     - a frame that starts while the core may take no beat: no depth beat
       at all

A frame that is dropped can still send depth beats for a few rising
``link_clk`` edges after the event, as the interface description gives in
section Resets. The testbench sees the pins only, so it does not know when the
event happens inside the chip. It takes the latest time that the event can
have, counts the rising ``link_clk`` edges up to it, and allows the frame's
depth beats up to the edge given below. When ``link_clk`` is stopped from the
moment the drop is known until that latest time, the last beat may instead
come at the second rising edge after the restart. A depth beat within the
bound is checked like any other, for its value, its ``out_frame`` bit and its
edge, and the line that closes the frame gives how many beats it sent after
its drop. A beat after the bound fails the run. ``rst_n`` clears the outputs
at once, so no beat of a frame may appear after ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Event
     - Latest time taken
     - Last depth beat
   * - copy into staging of ``core_soft_reset`` or ``bist_start``
     - six ``ring_clk`` periods, the longest round trip of the settings
       handshake, after the edge that ends the ring access or after the
       last frame start of a burst closer than 40 core cycles, whichever is
       later
     - fifth edge after it
   * - copy that sets ``link_soft_reset``
     - as above
     - fourth edge, because ``out_valid`` is 0 from the fifth
   * - write to a full output FIFO in a stop of 40 link cycles or more
     - before the restart, because the stop outlasts the latency
     - second edge after the restart
   * - write to a full output FIFO after a pause of seven
     - before the 31st rising edge after the restart, because 30 link
       cycles without a pause lose no beat
     - fifth edge after it, the 35th after the restart

A frame can see the settings in staging before or after a ring write. When
the write ends between 170 ns before the frame's first beat and 1.2 us after
it, the frame gets two models, one with each set, and one of them must match
every beat. Outside that window only one set is legal. The window covers the
ring's round trip of six ``ring_clk`` periods and the wait for a frame start
in flight.

Clocks and input timing
-----------------------

``core_clk`` runs at the period given by ``+period_ns`` (8.51 ns in sign-off),
``link_clk`` at 10 ns and ``ring_clk`` at 100 ns. Each clock starts at a phase
drawn from the seed, so the three are asynchronous and their relation changes
from run to run. A run can stop ``link_clk`` held low or held high, right
after a rising edge, so that an exact number of edges is missed.

.. list-table::
   :header-rows: 1

   * - Input
     - Driven
   * - ``link_valid``, ``link_frame``, ``link_data``
     - 2 ns after the rising edge of ``link_clk``; random values on
       ``link_frame`` and ``link_data`` while ``link_valid`` is 0
   * - ``ring_cs_n``, ``ring_din``
     - 35 ns after the rising edge of ``ring_clk``
   * - ``rst_n``
     - asserted at any time, released 2 ns after a rising ``core_clk`` edge
   * - ``test_mode``
     - 0

``ring_dout`` is read 45 ns after the rising edge and again just before the
next one, and the two must agree, because the ring may change it only up to
40 ns after the edge. In the same way the depth outputs are read in the
middle of each ``out_clk`` cycle and again 4 ns later. There they may only
fall to 0 in between, and only where ``rst_n`` is asserted, because no other
reset clears them at once.

A ring access sends the word with bit 141 first, and after 142 edges it checks
that the first bit sent is on ``ring_dout``. A read sends back the settings
that the ring should hold, so that it loads nothing new. Every write is
followed by a read that compares each writable field and requires ``busy``
and ``access_error`` to be 0. Accesses are at least eight ``ring_clk``
periods apart, except in the ``bist_status`` run, which keeps ``ring_cs_n``
high for the minimum of four.

Note that the copy into staging waits while any frame start is in the core
pipeline. When frame starts follow each other closer than the pipeline depth
(the ``bist_inject`` run sends one in every link cycle), the copy waits for the
last of them, and ``busy`` stays 1 for longer than the six ``ring_clk``
periods of the round trip. The testbench therefore polls only after such a
burst has ended.

Runs
----

Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``. Every run
starts with a ``rst_n`` pulse and prints a line for each step and each frame.
It ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the count of errors.
A watchdog ends a run that has not finished after 8 ms of simulated time.
An assertion of the design that fails ends the run at once with ``%Error``,
so it never reaches ``BENCH PASS``.

Sign-off takes at most twelve runs, so the last four tests of the table run
behind a related test in one run, for example
``+test=link_stop,output_fifo_stop``. A test that follows another starts
after a ``rst_n`` pulse and from its own seed, as it would alone, and only
these four can follow. Each can also be run alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``+test=``
     - What is run and checked
   * - ``workload``
     - The reset values of the ring map, then one frame at SUBFRAMES = 3 at
       full link rate with high ambient light (counts of 12 to 15). It prints
       the figures below.
   * - ``gaps``
     - Four frames with random ``link_valid`` gaps and idle bursts, random
       settings (SUBFRAMES written as 1, an LFSR seed of 0), beats after the
       end of a frame that must be ignored, and a frame abandoned in its last
       subframe by the next frame start.
   * - ``max_subframes``
     - A saturated frame at SUBFRAMES = 3. Then SUBFRAMES = 4,095 is written
       and read back, eight saturated subframes are sent with no depth beat
       allowed, and a new frame at SUBFRAMES = 3 starts in the middle and is
       checked in full.
   * - ``resets``
     - ``rst_n`` in a last subframe, with a ring access that begins in reset
       (it must load nothing and set no error) and a frame start in the first
       link cycle after the release (the frame must be dropped, so a whole
       frame of beats follows it). Then a ``rst_n`` pulse with a frame start
       in the twelfth link cycle after it, checked in full with the reset
       settings. Then ``core_soft_reset`` and ``link_soft_reset``, each
       written in a last subframe, a frame that must be dropped while it is
       set, its release with a frame start in every link cycle around it and
       a ring read right after, and a full frame that must use the settings
       kept in staging. Last, ``rst_n`` during the settings handshake of a
       write, with a frame start in every link cycle: the ring must read its
       reset values, and a new write and a full frame must work. Then a round
       in ``test_mode``: with ``rst_n`` asserted ``test_mode`` is set and
       ``link_clk`` stopped, a ring read clocked by ``core_clk`` begins at the
       first ``core_clk`` edge after the release and must return the reset
       values, and a write and read-back follow on ``core_clk``. Throughout it
       ``out_clk`` must follow ``core_clk``, and ``out_valid``, ``out_frame``
       and ``out_data[19:8]`` must stay 0. The chip then leaves ``test_mode``
       under ``rst_n`` and a frame at the reset settings is checked in full.
   * - ``settings_race``
     - Five frames back to back at full rate, with a write that changes every
       shadowed field ending at a random time from 400 ns before to 300 ns
       after each frame start. A frame is checked against the old and the new
       settings and must match one of them in full.
   * - ``soft_reset_release``
     - ``core_soft_reset`` set after two settings writes, a dropped frame, the
       release through the ring and a full frame with the kept settings. The
       same again after an odd number of loads, so that both phases of the
       handshake are released.
   * - ``ring_errors``
     - Accesses of 141 and 143 edges during two full frames: no settings
       change, ``access_error`` is set and the next access that loads clears
       it. Then ``core_clk`` is stopped so that a write stays ``busy``: a
       read shows ``busy``, ends with ``access_error`` and loads nothing.
       After ``core_clk`` runs again the written settings are used by a full
       frame.
   * - ``bist_midframe``
     - ``bist_start`` written in a last subframe while ``link_clk`` is
       stopped with depth beats waiting in the output FIFO: none of them may
       appear after the second rising edge of the restart. Frames sent
       during BIST give no depth beat, ``bist_done`` comes within 40,000
       core cycles with all fail bits 0, and the first frame started after
       ``bist_done`` is checked in full.
   * - ``bist_inject``
     - Two BIST runs, with ``bist_inject`` on a tap bank and on a region
       memory. Each must give exactly that fail bit. The first starts in a
       last subframe with the link running, which must cut the frame
       short. The second starts with a frame start in every link cycle.
       ``bist_done`` and ``bist_fail`` read as 0 while a run is going and
       after ``core_soft_reset``. A full frame follows each.
   * - ``link_stop``
     - Pauses of three and five link cycles in a last subframe lose nothing
       and leave ``link_lost`` at 0. A stop of 2 us in a last subframe ends
       the frame (no depth beat of it after the second rising edge of the
       restart) and sets ``link_lost``, which ``status_clear`` clears. A
       full frame follows.
   * - ``foreign``
     - Frames at SUBFRAMES = 6 and 4 with light from a foreign sensor on
       another PN code in one region in seven, with ``foreign_shift`` at 1
       and 3. The model must show a residual in exactly those regions, and
       the residual must raise at least one ambient share.
   * - ``model_vectors``
     - The cases ``model_s2``, ``model_s3`` and ``model_s4`` of the reference
       model in ``model/``. The ring word of each case is compared with the
       bench's packing of its settings, the bench model is compared with the
       expected depth beats, and the chip is then checked against the
       expected depth beats themselves.
   * - ``output_fifo_stop``
     - Frames at the reset settings and full link rate, each followed at once
       by a stop of 40 to 100 link cycles, held high or low, in which the
       depth beats in flight overflow the output FIFO. The stopped frame is
       checked as a prefix with no depth beat after the second rising edge
       of the restart, and ``link_lost`` must read 1. The next frame starts
       on the first or the second rising edge after the restart and is
       checked in full. The same follows a frame cut short in its last
       subframe by a new frame start.
       Then two BIST runs in a stopped link, after 50 idle cycles and right
       behind a frame at full rate: ``bist_done`` reads 1 while the clock is
       still stopped, ``link_clk`` restarts within five ``ring_clk`` periods,
       and a frame that starts on the first rising edge is checked in full.
   * - ``pause_seven``
     - Four frames at the reset settings and full link rate, each with a pause
       of exactly seven link cycles, held low and high in turn, at pixels
       1,000 to 1,003 of its last subframe. Each frame must end as a link
       stop, with no depth beat later than the 35th rising edge after the
       restart, and ``link_lost`` must read 1. No assertion of the design
       may fire. A full frame follows. The pixel moves by one from frame to
       frame because the clock phases decide where in a core cycle the
       overflow falls.
   * - ``output_path_steps``
     - ``core_soft_reset``, ``link_soft_reset`` and ``bist_start``, each
       written in a last subframe at full link rate, and then a pause of
       seven there, with the outputs held to the stricter rule above. A full
       frame follows.
   * - ``bist_status``
     - BIST runs with ``bist_inject`` at 6 (``bist_fail`` 0x020). In five
       rounds ``bist_start`` is written to 0 and then to 1 while frames start
       every 15 link cycles, the last of them sampled 8 to 128 ns (in steps
       of 30 ns) before the rising ``ring_clk`` edge that ends the write, so
       that the copy into staging is held. The next read follows after four
       ``ring_clk`` periods and must show ``bist_done`` 1 with ``bist_fail``
       0x020, or ``bist_done`` 0 with 0x000. Three more rounds write
       ``core_soft_reset`` in the same way. At least one read must find
       ``busy`` at 1, which shows that the copy was held.

A long run, ``+test=max_subframes_full``, sends one whole frame at
SUBFRAMES = 4,095 (21 million beats) and checks its depth beats. It also
confirms that the frame reaches the largest tap sum (61,425) and both clamps
of the ambient share. It takes about two and a half minutes and is not part
of sign-off.

Figures
-------

The ``workload`` run prints these lines. The power window is the output of
the last subframe.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``depth_beats_per_link_cycle``
     - depth beats of the last subframe over the link cycles they span
   * - ``latency_link_cycles``
     - largest latency measured, in link cycles
   * - ``latency_spread_link_cycles``
     - largest less smallest latency
   * - ``workload_start_ns``
     - ``out_clk`` edge of the first depth beat
   * - ``workload_end_ns``
     - end of the cycle of the last depth beat

Running it
----------

Sign-off builds and runs the testbench with
``signoff run signoff/fireworm_chip.toml --only design,bench``. To run it by
hand from the project's root, build it with Verilator together with the RTL
and models of the kit cells that the RTL instantiates::

    verilator --binary --timing --top-module fireworm_tb \
        rtl/fireworm_pkg.sv tb/fireworm_model.sv rtl/<units>.sv <kit models> \
        tb/fireworm_tb.sv
    obj_dir/Vfireworm_tb +test=workload +seed=1 +period_ns=8.51

The bench reads the model vectors with ``$readmemh`` from ``tests/cases/`` and
writes no file. When a run fails, the first error names the frame, the pixel,
the expected and the seen beat and, for a beat at the wrong time, the latency
that it had.

``make output-steps`` runs ``output_path_steps`` once more inside a wrapper,
``tests/sim/output_steps.sv``, that probes the RTL. While the run watches the
steps, ``head_valid`` of the output framer and the output registers must
change only at rising ``link_clk`` edges, ``rst_n`` aside, and the output
FIFO must show no word while its reader is draining and has reported itself
drained. The probe fails when it sees no change or no drained cycle. The probe names
registers that a netlist need not keep, so it stays out of sign-off, whose
runs also simulate the netlists. This run goes on past a failed assertion, so
that every step is probed, and the target fails on the assertion all the
same.

Known limits
------------

- ``test_mode`` stays 0. The scan path is tested by the scan shift
  simulation on the netlist.
- The first access after a reset is tested at both ends of the window that
  the interface description gives (dropped in the first link cycle, taken
  from the twelfth link cycle after ``rst_n``). The cycles between, whose
  outcome depends on the clock phases, are only checked as all or nothing.
- The clamps of the ambient share need about a thousand subframes, so only
  the long run reaches them.
- The copy into staging that drops a frame is known only to within six
  ``ring_clk`` periods, so with ``link_clk`` running a dropped frame is
  allowed about 60 more rising edges than the design needs to empty the
  output FIFO. The write to a full output FIFO after a pause of seven is
  bounded just as loosely, by the 30 edges after the restart. A drain that
  takes an edge too many is only caught where the drop falls in a stopped
  link, as in ``bist_midframe``, ``link_stop`` and ``output_fifo_stop``.
- An overflow of the input FIFO cannot be provoked from the pins while
  ``core_clk`` runs, and is not tested.
- ``busy`` can only be held from the pins by stopping ``core_clk``, which the
  ``ring_errors`` run does with the link idle.
- A change that costs only power is out of its reach. Mutant 107 of the
  chip's draw, which reads the region memories ahead in every run instead of
  only where the specification (section Region memories) allows, survives
  for that reason and is proved harmless at the estimator instead.
