Checks beside sign-off
======================

The sign-off command runs the testbench, coverage and mutants on the RTL of
``fireworm_chip``, and judges the latency and throughput goals from the
figures that the testbench prints. The project's own scripts check what
it does not: that no control output is unknown after reset, which a
two-state simulator cannot show, the latency and throughput measured again
from a trace of the pins, proofs of the copy hold and of the mutants that
the testbench leaves, and the scan shift and memory BIST on the core's gate
netlist. This page tells you how to run them, what they check and what they
gave. The reset and latency scripts write to ``build/verif3``, the proofs to
``build/verif2/formal``, the gate simulations to ``build/gatesim``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Command
     - What it checks
     - Time
   * - ``make reset-x``
     - four-state simulation of the chip from reset through one frame
     - 5 s
   * - ``make reset-x-bad``
     - the same with one register kept out of reset, which must fail
     - 5 s
   * - ``make latency``
     - latency, spread and depth beats per link cycle from a trace of the
       workload run
     - 21 s with the build, 2 s after it
   * - ``make latency-bad``
     - three faulty traces, each of which must fail
     - 2 s
   * - ``make verif-checks``
     - the four targets above in turn
     - 31 s
   * - ``make prove-survivors``
     - that each mutant the testbench does not catch changes no output of
       its unit, with a harmful mutant of the same logic that must fail
     - 6 s
   * - ``make prove-copy-hold``
     - that no copy into staging lands while a frame start is in flight,
       with two faulty forms that must fail
     - 4 s
   * - ``signoff run signoff/fireworm_chip.toml --only coverage``
     - line and branch coverage of the twelve testbench runs
     - 104 s
   * - ``make scan-sim``
     - scan shift through all eight chains of the core's gate netlist
     - about 4 min
   * - ``make scan-sim-bad``
     - the same on a netlist with one chain a flop short, which must fail
     - about 4 min
   * - ``make bist-netlist``
     - memory BIST on the core's gate netlist, clean and with two injected
       miscompares
     - about 1.5 min
   * - ``make bist-netlist-bad``
     - the same with a stuck SRAM read-data bit, which must fail
     - about 1.5 min

Reset in four states
--------------------

Verilator has two states, so the sign-off testbench cannot show an unknown
value. ``make reset-x`` simulates the chip in Icarus Verilog instead, where
every register without a reset starts as X and the SRAM models start
unknown. Icarus cannot elaborate several constructs of the RTL, so Yosys
first elaborates it (``read_slang``, ``proc``, nothing optimized) and Icarus
runs that netlist with the kit's SRAM models and the project's cell models.
A multiplexer with an unknown select gives X where the RTL's ``if`` would
take its ``else`` branch, so this form can show more X than the RTL has,
never less.

The testbench ``reset_x_tb`` (in ``tests/sim/``) holds every input at a known
value from time 0, runs the three clocks at unrelated phases, and asserts
``rst_n`` for four ``ring_clk`` periods. From the second ``ring_clk`` edge of
the reset on, it samples the outputs as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sample
     - Must hold
   * - falling ``link_clk`` edge
     - ``out_valid``, ``out_frame`` and every bit of ``out_data`` are 0 or 1
   * - a quarter period after each ``link_clk`` edge
     - ``out_clk`` equals ``link_clk``
   * - falling ``core_clk`` edge
     - ``out_valid`` and ``ring_dout`` are 0 or 1
   * - 45 ns after rising ``ring_clk``
     - ``ring_dout`` is 0 or 1

After the release it waits 300 idle link cycles, reads the ring, which must
return exactly the reset values of the ring map, and sends one frame at the
reset settings (three subframes at full link rate). That frame must give
5,120 depth beats with one ``out_frame`` mark. The run passes when its last
line is ``BENCH PASS`` and no error was counted once the checks started.
The assertions of the RTL fire on unknown state before ``rst_n`` is first
asserted, so their messages count only from then on.

``make reset-x-bad`` builds the same testbench with ``RESET_X_FAULT``, which
holds the core's link-domain reset away from the output FIFO's head register
and the output registers. ``out_valid`` then turns X, and the target passes
only when the check fails with that message.

Latency and throughput
----------------------

The specification counts latency from the rising ``link_clk`` edge that
samples an input beat to the rising ``out_clk`` edge after which its depth
beat is on the pins. It must be at most 32 link cycles and the same for
every beat, and the chip must send at least one depth beat per link cycle
over a last subframe at full link rate.

``make latency`` builds ``fireworm_tb`` inside a small wrapper
(``tests/sim/latency_trace.sv``) that dumps the six pins of the depth path
(``link_clk``, ``link_valid``, ``link_frame``, ``out_clk``, ``out_valid``,
``out_frame``) to a VCD file, and runs the workload with the plusargs that
sign-off gives it. The testbench must pass. ``scripts/latency.py`` then reads
the trace alone. It takes an input beat at every rising ``link_clk`` edge
with ``link_valid`` at 1, and a depth beat wherever ``out_valid`` is 1 at the
falling edge of ``out_clk``, launched by the rising edge before it. It
splits both streams into frames at ``link_frame`` and ``out_frame``, pairs
the beats of each last subframe with the depth beats in order, and counts
link edges between them.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Figure
     - Meaning
     - Goal
   * - ``latency_link_cycles``
     - largest latency of any pair
     - at most 32
   * - ``latency_spread_link_cycles``
     - largest less smallest latency
     - 0
   * - ``depth_beats_per_link_cycle``
     - 5,120 over the link cycles from a frame's first depth beat to its last
     - at least 1.0

The goals are read from the chip's limits file. The script also fails when
a figure differs from the ``FIGURE`` line that the testbench printed in the
same run, when a frame has other than SUBFRAMES x 5,120 input beats or
5,120 depth beats, and on any line of the trace that it cannot parse.

``make latency-bad`` edits the good trace with each case file
``tests/cases/latency_*.txt`` and runs the script on the result. An edit is
``shift SIGNAL NS`` (move every change of a pin), ``gap BEAT`` (lose one
``out_clk`` cycle before a depth beat) or ``truncate NS``. Each case must
fail with its own message.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Edit
     - Expected failure
   * - ``late_beats``
     - every depth beat 30 ns later
     - latency 33
   * - ``gap``
     - one cycle lost before depth beat 2,000
     - spread 1
   * - ``truncated``
     - trace cut at 140 us, in the last subframe
     - frame 0 short of input beats

Copy hold proof
---------------

A copy into staging must not land while a frame start is between the link
receiver's look-ahead register and the phase unit's load (specification,
section Pipeline). The testbench can hardly show the first cycle of the
hold, because a settings write meets it about once in 80 frames.
``make prove-copy-hold`` proves the hold with SymbiYosys
(``tests/formal/copy_hold.sby``) and ends with
``copy hold proof: all tasks as expected``.

The harness ``copy_hold_harness`` takes the link receiver, code generator,
demodulator, tap accumulator, estimator, phase unit and ring from the RTL,
each with its reset stage, on one clock. These are free in every cycle:

- the head of the input FIFO, which a stand-in of the FIFO takes from the
  link capture registers (``tests/formal/copy_hold_stubs.sv``), so any
  sequence of beats and frame starts reaches the link receiver;
- ``flush`` and the core reset, so BIST starts, link stops, FIFO resets and
  soft resets are all included. Staging is reset only together with the
  core, and the run starts in reset;
- the ring's request into the core, whose synchronizer output the script
  cuts, so a copy can be asked for in any cycle;
- every setting, the BIST and functional-pin inputs of the tap accumulator
  and the estimator, and the read data of the macros, which are left empty.

The harness restates one line of the core, the OR of the six frame-start
flags, and the script stops when that line differs from the one in
``fireworm_core``. A frame start counts as in flight from the cycle in which
it is at the code generator's input to the cycle of ``b_load``, so a copy
made in those cycles would land at one of the edges A+3 to A+13 of the
specification's table. In every such cycle the harness asserts that the
ring's hold register is set (``hold_in_flight``) and that the ring makes no
copy (``no_copy_in_flight``).

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Task
     - Design
     - Engine
     - Must
   * - ``hold``
     - the RTL
     - ``abc pdr``
     - pass
   * - ``hold_head``
     - the FIFO-head term left out of the link receiver's ``frame_seen``,
       written by ``tests/formal/mutate.py``
     - ``abc pdr``
     - fail
   * - ``hold_flags``
     - the code generator's and the demodulator's flags left out of the OR
       (``FLAGS_LEFT_OUT``)
     - ``abc pdr``
     - fail
   * - ``hold_cover``
     - the RTL
     - ``smtbmc yices``, cover of depth 40
     - reach all three covers

The covers are a copy made in cycle A+1, which lands before the code
generator loads, the phase unit's load under the hold, and the first copy
after a hold that held such a load, with no flush or reset between. In the
last trace the frame start is at the FIFO head in step 2, the hold lasts
from step 4 to step 25 (A+2 to A+23) and the copy is made in step 26, so it
lands at edge A+25. A task counts as wrong when its elaboration gives a
warning, and the model script stops when the cut selects other than one
wire. ``scripts/checks.sh`` runs the proof after the survivor proofs.

The proof runs the link and core sides on one clock and puts a free head in
place of the FIFO's crossing. It holds ``test_mode`` at 0. That the OR in
the core is the restated one is checked by its text alone. That each unit
loads its fields from staging only with its frame start is read from the
RTL and not proved.

Coverage
--------

Sign-off measures line and branch coverage of all twelve testbench runs
together, and requires 90% of each. Run it on the chip's configuration::

    signoff run signoff/fireworm_chip.toml --only coverage --out build/verif3/cov -j 4

The core's configuration builds the same testbench through the chip, since
it lists the pad cells' Liberty among its corners. At f9fd045 it gave lines
99.72% (712 of 714) and branches 99.61% (258 of 259). The file
``coverage/uncovered.txt`` in the run's folder lists what was not reached.

The ``resets`` run ends with a round in ``test_mode``, written from the
interface description. With ``rst_n`` asserted, ``test_mode`` is set and
``link_clk`` stopped. A ring read clocked by ``core_clk`` then begins at the
first ``core_clk`` edge after ``rst_n`` rises, and must return the reset
values. That works only while the ring's reset synchronizer is bypassed.
A write and a read-back follow on ``core_clk``. Throughout the round
``out_clk`` must follow ``core_clk`` and ``out_valid``, ``out_frame`` and
``out_data[19:8]`` must stay 0 (``out_data[7:0]`` carry the scan outputs).
The chip then leaves ``test_mode`` under ``rst_n`` and a frame at the reset
settings is checked in full. With the bypass of the ring's reset removed
from a copy of the RTL, the run fails on the first read.

One branch is not reached by the twelve runs: the clamp of the ambient share
to 65,535 (``ambient_share``, the ``if`` on ``scaled[17:16]``). It needs a
region sum of about 2^22 at the largest ambient gain, which takes about 240
subframes of the strongest foreign light, about 10 s of simulation. The
4,095-subframe frame of ``make bench-long`` reaches it and checks that the
model clamps at least one region. No exclusion is needed for it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - Result
     - Commit
   * - ``make reset-x``
     - BENCH PASS, 17,410 link, 20,458 core and 1,741 ring samples, 5,120
       depth beats
     - this commit
   * - ``make reset-x-bad``
     - fails on ``out_valid is X or Z`` at 448 ns, as it must
     - this commit
   * - ``make latency``
     - 30 link cycles for all 5,120 beats, spread 0, 1.0 depth beats per
       link cycle, equal to the testbench's figures
     - this commit
   * - ``make latency-bad``
     - all three cases fail with their expected message
     - this commit
   * - coverage, ``--only coverage``
     - lines 99.74% (762 of 764), branches 99.64% (278 of 279)
     - this commit
   * - mutants, ``--only coverage,mutants``
     - 26 of 30 and 17 of 20 caught (``runs/mutants.rst``)
     - this commit
   * - mutants, chip configuration, sign-off 1.6d
     - 28 of 30 and 16 of 20 caught, the same six survivors
     - f9fd045
   * - mutants, core configuration, sign-off 1.6d
     - 26 of 30 and 19 of 20 caught, five survivors of its own draw, none
       answered yet
     - f9fd045
   * - ``FORMAL_JOBS=3 make prove-survivors``
     - all 17 tasks as expected (m107 passes, c107 fails, d107 passes),
       7.5 s. Before cd5f74f, m107, c107 and d107 stopped on
       ``unknown module 'reset_stage'`` (Design review, finding R16)
     - 7c4bc1f, 2026-12-23
   * - ``FORMAL_JOBS=3 make prove-copy-hold``
     - ``hold`` passes, ``hold_head`` and ``hold_flags`` fail
       ``hold_in_flight`` at steps 4 and 7, ``hold_cover`` reaches its covers
       at steps 3, 14 and 26, 3.7 s
     - 7c4bc1f, 2026-12-23
   * - gate level on the synthesized core, with the pad corners added to a
       copy of the core's configuration
     - every run passes from three random starts and from all ones, the
       ``test_mode`` round included. The final netlist was not run
     - 75846b3, not run since the reset stages

The records ``runs/reset_x.rst``, ``runs/latency.rst``,
``runs/coverage.rst`` and ``runs/mutants.rst`` hold the tool output of these
runs.

Gate-level simulations
----------------------

The scan shift and the memory BIST are simulated on the gate netlist of
``fireworm_core``. The targets take ``build/fireworm_core/6_final.v`` once
it exists, and otherwise write a netlist from ``4_3_cts_repair.odb``
without its fill, decap and antenna cells. ``GATE_STAGE=NAME`` names
another stage. Icarus Verilog runs the kit's own cell and SRAM models with
``FUNCTIONAL`` defined, read where the PDK keeps them. Every script writes
to ``build/gatesim``, and none of them runs in CI, which builds the core
only through global placement.

The kit's models have no delays, and a zero-delay clock tree lets a flop
deep in the tree take the new value of a flop nearer the root. Every
register is therefore given 100 ps from clock to output by SDF annotation,
and every other cell and the clock tree stay at zero delay. The
simulations check function. Setup and hold are left to static timing.

Scan shift
~~~~~~~~~~

``make scan-sim`` first traces the chains in the database, from each
``link_data`` bit through buffers, delay cells and lockup latches to the
``test_mode`` mux of its ``out_data`` bit, and holds them to the stitching
record ``scan_chains.txt`` element by element. A lockup latch passes its
bit on in the same cycle, so a chain is as many shift cycles long as it has
flops.

The testbench ``scan_shift_tb`` (in ``tests/gates/``) sets ``test_mode``,
holds ``link_valid`` (``scan_en``) at 1 and shifts all chains at once at
50 ns. The pattern is 0011 repeated with one bit inverted, at a different
phase and place in each chain, and runs for twice the longest chain plus
48 cycles. Each chain must give back its pattern after exactly its length,
and at no shorter lag. The testbench then takes one capture clock with
``scan_en`` at 0 and shifts the complement, which must again arrive after
each chain's length. The capture must leave each chain in a state other
than its shifted-in state and other than one more shift of it.

``make scan-sim-bad`` feeds one flop of chain 2 from the scan input of the
flop before it, so that chain is one flop short, and passes only when the
testbench reports that chain one cycle short.

Memory BIST
~~~~~~~~~~~

``make bist-netlist`` runs ``bist_netlist_tb`` with the core, link and
ring clocks at 8.51, 10 and 100 ns and unrelated phases. The testbench
resets the core, reads the ring and compares it with the reset values of
the ring map, writes ``bist_start`` through the ring, and reads the status
until ``bist_done`` is 1 (at most 40,000 core cycles). It runs three times:
with no fault, where all 12 fail bits must be 0, and with ``bist_inject``
at 6 and at 12, where exactly the fail bit of tap bank 5 or of the residual
memory must be set. ``make bist-netlist-bad`` holds bit 17 of the read data
of tap bank 5 at 0 and passes only when BIST reports that macro alone.
