Mutant runs and their survivors
===============================

The sign-off mutant check plants one fault at a time in the RTL of
``fireworm_chip`` (an operator, condition, constant or register bit inverted
or stuck, or a reset lost) and runs the twelve testbench runs against it. A
mutant is caught when a run fails or hangs. Of 30 mutants drawn over all
modules at least 85% must be caught, and of 20 more in control logic at least
70%. You repeat the run with::

    signoff run signoff/fireworm_chip.toml --only lock,design,bench,mutants -j 8

Every run of one configuration used the default seed, so those runs drew
the same mutants. The core's configuration (``signoff/fireworm_core.toml``)
runs the same testbench through the chip but draws a set of its own, with
numbers of its own, so its mutant 107 is not the chip's.
``mutants/mutants.csv`` in the run's folder gives each mutant's place and
verdict, and ``mutants/runs/NUMBER.log.cmd`` repeats its last run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 12 26

   * - Run
     - All modules caught
     - Control caught
     - Set aside
     - Survivors
     - Survivors answered
   * - 9208487, first testbench
     - 26 of 30
     - 14 of 20
     - 1
     - 10
     - none
   * - 50ece85, testbench complete
     - 28 of 30
     - 16 of 20
     - 1
     - 6
     - none
   * - 50ece85, with the survivor proofs
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - 1
     - 6
     - 5 proved at their unit, 1 argued
   * - f9fd045, chip, sign-off 1.6d
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - 0 (1 proved equivalent)
     - 6
     - 6 proved at their unit
   * - f9fd045, core, sign-off 1.6d
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 2 (2 proved equivalent)
     - 5
     - none
   * - eb79651, registered frame-start flags and reset stages
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 0
     - 7
     - 4 proved at their unit, 3 argued

The testbench of 50ece85 caught four of the first ten survivors (2, 20, 90
and 108). The last run repeated the draw with the same testbench and gave the
same verdict for all 51 mutants in 3 min 5 s (bench 89 s, mutants 184 s)::

    PASS  mutants      2 of 2 items passed, 184 s
    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Mutant 22 (the BIST clock gate left open after a run) is set aside by the
check's own rule, because it only clocks the macros' idle BIST pins.

The chip run of f9fd045 (``--only lock,design,bench,mutants -j 3``, bench
206 s, mutants 461 s) kept the same six survivors, mutant 107 among them,
with the estimator miter in place. The proofs are not part of the sign-off
check, so its count is unchanged::

    PASS  mutants      2 of 2 items passed, 461 s
    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    survivor 107 (control): rtl/estimator.sv:165: '(t_last & ~last_run) | (t_penult & last_run)' stuck at 1 ...

The core run of f9fd045 (``--only lock,design,bench,coverage,mutants -j 3``,
bench 329 s, coverage 328 s, mutants 593 s) drew other mutants and left five
survivors, listed in the section Survivors of the core draw below::

    PASS  mutants      2 of 2 items passed, 593 s
    86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF PARTIAL fireworm_core (not signed off): 5 passed

No stimulus within the interface description can show any of the six
survivors of the chip draw, so none of them was answered by a testbench
run, and the testbench is unchanged. Each has an argument from the RTL below
and a proof that compares the unit that holds the mutant with a copy that
carries it.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Mutant
     - Change
     - What it alters
     - Answer
   * - 14
     - ``rtl/demod.sv:45``, ``!flush`` stuck at 1 in ``a_frame_start``
     - ``a_frame_start`` for one cycle with ``a_valid`` at 0, and so the
       copy into staging by one core cycle
     - proof ``m14``, argument for the copy
   * - 15
     - ``rtl/sync_2ff.sv:14``, ``u_cfg_ring.u_ack_sync.q`` never reset
     - nothing outside ``test_mode``
     - proof ``m15``
   * - 101
     - ``rtl/demod.sv:51``, ``a_pixel`` loaded in every cycle
     - ``a_pixel`` in cycles with ``a_valid`` at 0
     - proof ``m101``, argument for the units after
   * - 105
     - ``rtl/code_gen.sv:119``, ``a_penult`` loaded only without a beat
     - ``a_penult`` of beats that follow a subframe boundary with no idle
       cycle between
     - proof ``m105`` under the input rate
   * - 107
     - ``rtl/estimator.sv:165``, prefetch at pixel 1 of every run
     - region memory reads, the capture registers and the ambient share's
       internal registers
     - proof ``m107``, argument for BIST
   * - 109
     - ``rtl/demod.sv:39``, ``a_frame_start`` never reset
     - nothing after the core reset is released
     - proof ``m109``

Mutant 14
~~~~~~~~~

When ``flush`` rises in the cycle in which a frame-start beat leaves the code
generator, the mutant registers the frame-start flag although the beat is
dropped, so ``a_frame_start`` is 1 for one cycle with ``a_valid`` at 0. The
tap accumulator takes the flag only together with ``a_valid``, so the one
effect is ``fs_busy_demod``, which registers it, and through the ring's hold
register holds the copy into staging for one cycle, two cycles later.
A flush lasts at least two cycles, except the one-cycle flush of a link
stop. Either way the mutant's flag only holds the copy one more cycle, and a
frame start in the next cycle holds it anyway, so the copy is at most one
core cycle later. That
moves only the moment at which the immediate fields act and the acknowledge
reaches the ring, by 8.51 ns. The copy's cycle already moves by one core
cycle with the phase of the request synchronizer, and the interface
description (section Settings handshake) bounds the round trip only by six
``ring_clk`` periods. No check written to it can tell the two designs apart. Proof ``m14`` shows that the
demodulator's outputs match in every cycle in which ``a_valid`` is 1, and
that ``a_valid`` always matches.

Mutant 15
~~~~~~~~~

Outside ``test_mode`` the ring domain leaves reset two ``ring_clk`` edges
after ``rst_n`` rises. The first stage of the acknowledge synchronizer is
reset, so the first of these edges loads 0 into the unreset second stage.
The shift register, which has no reset, takes its status again at the
second edge, from the cleared stage, and the ring counts no edge before the
release. Proof ``m15`` runs both rings from the same power-up state with free
``ring_clk``, ``core_clk`` and ``rst_n``. It shows that ``ring_dout`` and
every setting in staging always match, and that the shift register and
``busy`` match from the release on.

In ``test_mode`` the reset synchronizers are bypassed, and a ``rst_n`` pulse
with no ``core_clk`` edge leaves ``busy`` at 1 in the first status that the
ring captures. The interface description defines ``test_mode`` only for scan,
where the chains load every register, so this is left to the scan tests of
the netlist.

Mutant 101
~~~~~~~~~~

The code generator updates its beat fields whenever it takes a beat, also in
the cycle in which ``flush`` drops it. The mutant copies such a field into
``a_pixel``, where the design keeps the last valid value, so the two differ
only while ``a_valid`` is 0. Proof ``m101`` shows exactly that. Every unit
after the demodulator uses a beat's fields only under its valid bit: the tap
accumulator's bank count and read requests under ``accept``, the estimator's
run logic under ``accept``, and the free-running data registers of both and
of the phase unit only where ``t_valid``, ``b_valid`` or ``c_valid`` is 1.
The output framer writes its FIFO only with ``c_valid``.

Mutant 105
~~~~~~~~~~

The mutant loads ``a_penult`` only in cycles without a beat, so a beat
carries the subframe state of the last idle cycle before it. The estimator
uses ``t_penult`` only at pixel 1 of the last run of a subframe (pixel
5,113), to prefetch the first region of the last subframe. There it is wrong
only if 5,114 beats reach the code generator with no idle core cycle between
them. The link delivers at most one beat per 10 ns, the core reads one per
8.51 ns, and the input FIFO with its capture register holds 9 beats, so a
run of W back-to-back beats needs W <= 10 + 0.851 W, which gives at most 67.
Proof ``m105`` assumes at most 100 beats back to back. It shows that every
output of the code generator matches, ``a_penult`` on every beat from pixel
100 of its subframe on.

Mutant 107
~~~~~~~~~~

The mutant reads both region memories at pixel 1 of every run, in every
subframe. The design does so only in the last subframe, except its last run,
and in the last run of the subframe before it, as the specification (section
Region memories) gives it. The extra reads cost power and change no output
or write:

- A run's write follows its pixel 7 by two edges, and the next pixel 1 comes
  at least two beats later, so an extra read never meets a write, and the
  write address is never the prefetch's.
- The accumulating read at pixel 3 loads the capture registers again before
  the write after pixel 7 uses them.
- The share register loads only at pixel 0 of a run in the last subframe.
  The read before it is at pixel 1 of the run before, which is a prefetch in
  both designs, and the mutant adds no read between them. The extra read in
  the last run of the last subframe is followed by pixel 0 of a new frame,
  whose first subframe is never the last.

Proof ``m107`` shows this for the estimator. Its beat source follows the
code generator: a frame starts at pixel 0 of subframe 0 and counts pixels in
raster order, any number of subframes come before the last two, and a flush,
a reset or a new frame start ends the frame. The residual window of every
subframe after the first, the taps, stamps, tap sums and settings are free.
The region memories are replaced by a model whose reads return a word that
the proof chooses (``tests/formal/sram_256x32_model.sv``). A read that both
copies make gets the same word, and a read of the mutant alone gets a word
of its own. That is sound because the proof also shows that the writes
match, so both memories hold the same words. The miter asserts that in
every cycle:

- all outputs of the unit except ``bist_cm_q`` and ``bist_res_q`` match;
- the write enables match, and address and data match on every write;
- every read of the design is also made by the mutant, at the same address;
- neither copy reads and writes a memory in one cycle.

Induction of depth 4 proves it with 47 invariants. Miter registers follow
the slot of the last beat taken, the read at pixel 3 of the run and the
design's prefetch with its age, and mark each word, stage by stage, that came
from a read of the mutant alone. The products of the four weight lanes and
the two share multipliers are assumed equal in both copies one cycle after
their operands are. That holds for the RTL, which loads each product
register from its operands in every cycle, but the solver could not show it
for two multipliers bit by bit (the induction ran over 15 minutes without a
result before the assumption).

Task ``c107`` moves the prefetch to pixel 0 of every run, where it meets the
write of the run before, and must fail. Task ``d107`` reaches a read of the
mutant alone and a cycle in which ``bist_cm_q`` differs. These were also run
by hand and are not in the script: with all invariants the proof fails on
the ``c107`` mutant (base case, ``cm_extra_after_pixel_1`` at step 1) and on
a design without the prefetch in the last run before the last subframe
(induction, ``cm_read_kept``), and each of three
false assertions added to the miter (no ``b_valid``, ``share_q`` always 0,
no share load) gives an induction counterexample, so the assumptions do not
empty the proof.

The proof holds the BIST and functional-pin test inputs at 0 and feeds the
estimator straight from the beat source, where the core puts the
demodulator and tap accumulator between them. Both of those pass beats in
order and drop every beat in flight at a flush, so the estimator sees the
same kind of stream. The capture registers, which differ after an extra
read, are also the unit's BIST outputs. The BIST controller compares them
only at its strobes, each a fixed number of cycles after a read of its own,
and a BIST run holds ``flush``, so no prefetch is made while it runs.

Mutant 109
~~~~~~~~~~

The flag's input comes from code generator registers that a reset clears
at the same time, since the code generator and the demodulator each leave
reset through a stage of their own, both three ``core_clk`` edges after
``rst_n`` rises or after the copy that clears ``core_soft_reset``. The flag
has loaded 0 by then. While the reset is asserted, the flag feeds only the
demodulator's frame-start flag register, which the same reset holds at 0,
and the tap accumulator, which is in reset too. A reset from ``rst_n``
resets staging as well, and ``core_soft_reset`` is set by a copy, which
waits while a frame start is in flight, so ``a_frame_start`` is already 0
when the soft reset rises. Proof ``m109`` shows that the demodulator's
outputs match from the release and that ``a_frame_start`` and the flag
register match whenever staging is out of reset. With the copy allowed in
any cycle the proof fails on ``a_frame_start`` at step 10, in the cycle
after a soft reset rises, while the flag register and the stream still
match. That run was made on a scratch copy of the miter and is not kept.

Proofs
------

``make prove-survivors`` writes the mutant sources with
``tests/formal/mutate.py`` into ``build/verif2/formal/src`` and runs the
tasks of ``tests/formal/survivors.sby`` with SymbiYosys, four at a time. Each
mutant is an edit of the module's source that must match exactly once, so a
change of the RTL stops the proofs instead of comparing the design with
itself. Each miter holds the unit as designed and its mutant, fed by the
same free inputs. A ``c`` task must fail on a mutant of the same logic that
does change the outputs, and a ``d`` task must reach a cycle in which the
mutant differs at the unit's ports, so that no proof is empty. A task whose
elaboration gives a warning counts as wrong, because slang only warns about
an input port left open.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Task
     - Miter
     - Engine
     - Result
   * - ``m14``
     - demodulator
     - ``abc pdr``
     - pass
   * - ``c14``
     - ``!flush`` stuck at 1 in ``a_valid``
     - ``abc pdr``
     - fails ``valid_same`` at step 3
   * - ``m101``
     - demodulator
     - ``abc pdr``
     - pass
   * - ``c101``
     - ``a_pixel`` never loaded
     - ``abc pdr``
     - fails ``fields_same`` at step 3
   * - ``m105``
     - code generator, at most 100 beats back to back
     - ``smtbmc yices``, induction with five invariants
     - pass
   * - ``c105``
     - ``a_penult`` never loaded, no invariants
     - ``abc pdr``
     - fails ``penult_same`` at step 129
   * - ``m109``
     - reset synchronizers, code generator and demodulator with their reset
       stages, ``core_soft_reset`` changing only when no frame start is at
       the code generator
     - ``abc pdr``, ``core_clk`` and ``rst_n`` free
     - pass
   * - ``c109``
     - ``a_frame_start`` reset to 1
     - ``abc pdr``
     - fails ``frame_start_same`` at step 4
   * - ``m15``
     - reset synchronizers and the whole ring, both clocks free
     - ``smtbmc yices``, induction with six invariants
     - pass
   * - ``c15``
     - acknowledge synchronizer reset to 1, no invariants
     - ``abc pdr``
     - fails ``busy_same`` and ``shift_same`` at step 3
   * - ``m107``
     - estimator, beat source after the code generator, read words shared
     - ``smtbmc yices``, induction of depth 4 with 47 invariants
     - pass
   * - ``c107``
     - prefetch at pixel 0 of every run, no invariants
     - ``smtbmc yices``, BMC of depth 12
     - fails ``cm_word_same``, ``res_word_same`` and ``no_write_through``
       at step 9
   * - ``d14``, ``d101``, ``d105``, ``d109``, ``d107``
     - as the ``m`` tasks
     - ``smtbmc yices``, cover
     - each reaches a differing cycle within 12 steps (``d107`` a read of
       the mutant alone at step 2, a differing ``bist_cm_q`` at step 4)

All 17 tasks took 5.7 s at f9fd045 with ``FORMAL_JOBS=3``, which sets the
number of tasks run at once (4 by default). ``scripts/checks.sh`` runs them.
The merge of the reset stages left the estimator's tasks without
``reset_stage.sv`` and ``kit_cells.sv``, so m107, c107 and d107 stopped on
``unknown module 'reset_stage'``. With both files read and ``test_mode``
tied to 0 in both estimator copies (cd5f74f), ``FORMAL_JOBS=3 make
prove-survivors`` at 7c4bc1f on 2026-12-23 took 7.5 s and printed::

    running 17 proof tasks
    ...
    ok    m107: PASS
    ok    c107: FAIL
    ok    d107: PASS
    survivor proofs: all tasks as expected

Every failing and covering task gave the step and the assertion of the
table above.

After the post-freeze changes
-----------------------------

The fourth and fifth changes after the freeze (registered frame-start flags,
and a reset stage in each core unit) add logic to most units, and the draw
moved with them. Both configurations were run on ed9be8b, and again on
eb79651, which only keeps the stage flops through synthesis, with four jobs.
Both runs gave the same draw and the same verdicts::

    signoff run signoff/fireworm_chip.toml --only lock,design,bench,coverage,mutants --out DIR -j 4
    signoff run signoff/fireworm_core.toml --only lock,design,bench,coverage,mutants --out DIR -j 4

The core's configuration was also run on 60d9bd4, before the changes, for a
comparison. Its draw differs from the chip's, because the instance names
differ.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Configuration
     - Figure
     - Before
     - After (eb79651)
   * - chip
     - all modules
     - 28 of 30 (50ece85, above)
     - 26 of 30, 1 proved equivalent
   * - chip
     - control
     - 16 of 20
     - 17 of 20
   * - chip
     - survivors
     - 14, 15, 101, 105, 107, 109
     - 8, 15, 16, 23, 101, 105, 107
   * - core
     - all modules
     - 26 of 30 (60d9bd4), 2 proved equivalent, 1 set aside
     - 26 of 30, 1 proved equivalent, 1 set aside
   * - core
     - control
     - 19 of 20
     - 20 of 20
   * - core
     - survivors
     - 2, 7, 15, 19, 105
     - 2, 9, 16, 20

Both runs pass both bars, the "all" bar of 26 with no mutant to spare. In
the chip's draw, 15, 16, 101, 105 and 107 are the former 14, 15, 101, 105
and 107, and their answers above stand. Mutant 109 is no longer drawn. Mutant
23 is the former 22, the BIST clock gate left open after a run. The check's
analysis that set it aside is a PDR run limited to 11 s of CPU
(``mutants/proofs/spread23.log``), which ran out this time, so it now counts
as a survivor. The BIST controller changed only by its reset stage.

In the core's draw, 7 was the copy hold with the code generator's and the
demodulator's flags left out. It is not drawn after the change. The copy
hold proof (Checks beside sign-off, section Copy hold proof) fails with the
same two flags left out of the OR. Mutants 2,
16 and 20 (16 and 20 were 15 and 19 before) are BIST mutants that the chip's
draw does not hold: a term of the expected value in the BIST compare
(``~pipe_q[TAP_MARCH_STAGE].ftest`` held at 0), ``A_BIST_REN`` of one tap
bank held at 1, and the BIST clock gate's test enable held at 0. They were
not answered and stay open.

Mutants 8 (chip) and 9 (core) are new, and both sit in the multiplexer of a
reset stage:

- 8 inverts the select of the tap accumulator's stage. Outside
  ``test_mode`` the accumulator then takes ``core_reset_n`` itself and leaves
  reset one edge before the other units. After any core reset, ``flush``
  holds every unit until the input FIFO's read side is released, two edges
  after the link receiver's stage, and the accumulator changes its bank
  count and pipeline only with a beat, so no output changes.
- 9 inverts the ``test_mode`` input of the code generator's stage, which is
  used only in ``test_mode``.

In ``test_mode`` both hold a unit in reset while ``rst_n`` is high (9), or
reset it whenever a 0 passes through the stage flop in a scan chain (8).
The interface description defines ``test_mode`` only for scan, and the RTL
has no chains, so no testbench run can show either. The scan shift
simulation of the netlist (``make scan-sim``) would lose the chains through
that unit, as it lost two chains to the soft resets before the first change
after the freeze. It was not run on a netlist with the reset stages.

What stays open
---------------

- Proof ``m107`` assumes the multiplier products as described above, holds
  BIST off and connects the estimator straight to the beat source. Those
  three parts are argued.
- The read-ahead rule of the specification saves power only. No testbench
  run can see it, because the testbench watches the pins alone and may not
  look inside the chip, so the sign-off check still counts mutant 107 as a
  survivor.
- For mutants 14 and 101 only the demodulator is proved. That the units after
  it use ``a_frame_start`` and ``a_pixel`` only under ``a_valid`` is argued.
- Proof ``m105`` assumes the input rate. The bound of 67 beats back to back
  is derived above and not proved from the link receiver.
- Mutant 15 shows in ``test_mode`` with a reset pulse between clock edges.
  No scan test of the netlist exists yet.
- The sign-off check counts seven survivors in the chip's draw and four in
  the core's after the post-freeze changes. Both pass both bars, with no
  mutant to spare on the "all" bar.
- Mutants 8 and 9 are argued. The scan shift simulation that would show
  them was not run on a netlist with the reset stages.
- Mutant 23 was set aside before and is now undecided within the check's
  time limit. The core draw's BIST survivors 2, 16 and 20 are not answered.
- Covers ``d14`` and ``d101`` are reached at step 0 while the core reset is
  asserted, where the unreset beat fields of the two copies start apart, so
  they do not show a difference that the mutant makes. No cover that waits
  for the release and a beat has been written.

After the output FIFO's clear
-----------------------------

The change that empties the output FIFO by a synchronized clear, the
framer's link stop and the BIST fail bits' setup (0ad45fc to 1e77e7c) added
a module and moved the draw's numbers. ``make check`` of 3911242, on a clean
clone, gave (mutants 460 s)::

    PASS  mutants      2 of 2 items passed, 460 s
            note: survivor 8 (all): rtl/reset_stage.sv:28: u_core.u_tap_accum.u_pair0.u_reset_stage.test_mode inverted at pin S of u_core.u_tap_accum.u_reset_stage.mux_cell
            note: survivor 14 (all): rtl/sync_2ff.sv:14: u_core.u_cfg_ring.u_ack_sync.q is never reset
            note: survivor 17 (all): rtl/demod.sv:57: '!flush' stuck at 1 in 'in_valid && in_frame_start && !flush', in the logic of u_core.u_demod.a_frame_start
            note: survivor 24 (all): rtl/mbist.sv:238: u_core.u_mbist.clock_enable_q stuck at 1 in 'end else if (!pass_q) begin', in the logic of u_core.u_mbist.clock_enable_q
            note: survivor 98 (control): rtl/demod.sv:63: u_core.u_demod.in_valid stuck at 1 as the condition of 'if (in_valid) begin', in the logic of u_core.u_demod.a_pixel

Each survivor is one answered above under its former number: 8 is the
reset stage's select (mutant 8), 14 the acknowledge synchronizer's second
stage (mutant 15), 17 the demodulator's frame-start flag (mutant 14, whose
argument now covers the one-cycle flush of a link stop), 24 the BIST clock
gate left open (mutant 23) and 98 the demodulator's pixel field (mutant
101). ``make prove-survivors`` passes on the same clone. No mutant of the
new output FIFO or of the changed framer and BIST controller survives this
draw. The core's draw of the same commit is in the sign-off run of pass
F13 (``runs/core_thirteenth_pass.rst``).

In the chip's sign-off of pass F14 with the ECO of 3a6ee21 (``signoff run
signoff/fireworm_chip.toml --record`` in the pass's clone) the same draw
passed both bars (all 86.7%, control 85%) but left two more control
survivors than the run of 3911242::

    note: survivor 102 (control): rtl/code_gen.sv:130: u_core.u_code_gen.accept inverted as the condition of 'if (accept) begin', in the logic of u_core.u_code_gen.a_penult
    note: survivor 105 (control): rtl/estimator.sv:187: '(t_last & ~last_run) | (t_penult & last_run)' stuck at 1 in 'accept & (slot == 3'd1) & ((t_last & ~last_run) | (t_penult & last_run))', in the logic of u_core.u_estimator.prefetch

Survivor 102 loads ``a_penult`` only in cycles without a beat, which is
mutant 105 above (proof ``m105``), and survivor 105 prefetches at pixel 1
of every run, which is mutant 107 above (proof ``m107``). Why the run of
3911242 caught them and this one did not was not studied.

Survivors of the core draw
--------------------------

The core run of f9fd045, before the registered frame-start flags and the
reset stages, left these, numbered in its own draw. They were not
studied further in this round.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - Change
   * - 2 (all)
     - ``rtl/mbist.sv:303``, ``~pipe_q[TAP_MARCH_STAGE].ftest`` stuck at 0
       in the logic of ``u_mbist.expect_one``
   * - 7 (all)
     - ``rtl/fireworm_core.sv:242``, ``fs_busy_code | fs_busy_demod`` stuck
       at 0 in the logic of ``u_cfg_ring.copy_hold``
   * - 15 (all)
     - ``rtl/sram_512x64.sv:21``, ``u_mbist.bist_ren`` stuck at 1 at pin
       ``A_BIST_REN`` of tap bank 1
   * - 19 (all)
     - ``rtl/clock_gate.sv:11``, the test enable of the BIST clock gate
       stuck at 0
   * - 105 (control)
     - ``rtl/mbist.sv:100``, ``u_mbist.start_level_q`` never reset
