Design review
=============

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading
of the plan against the requirements found four more cases (R12 to R15).
Each finding below gives the failing case, its severity, the fix now in the
design or the reason for none, and the test or run that covers it. Test
names are the testbench's runs (``+test=NAME``) and the model's checks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The residual summed subframes 0 to S-2 against a second tap set of the
       same LFSR. At S = 2 the window is one subframe and the residual is the
       own signal; any odd window, or any shift of the same sequence, leaks
       own signal into the foreign-light estimate.
     - serious
     - The orthogonal chip is the PN chip with its sign alternated every
       subframe, the residual covers the largest even number of subframes
       before the last, and S is 3 to 4,095.
     - model check R1 (zero residual for 200 seeds, fails with an odd
       window); ``foreign``
   * - R2
     - One shadow copy at frame start served a pipeline about 20 cycles
       deep. With frames back to back, the last beats of frame N took frame
       N+1's calibration and weights.
     - serious
     - A frame-start bit travels with the first beat, and each unit loads its
       own fields from staging when the bit reaches it.
     - ``settings_race``
   * - R3
     - The frame-start copy read the ring's held register with no
       synchronizer, so a write near a frame start could tear a field (an
       offset from 0x7FF to 0x800 copied as 0x000). BIST done could be read
       before a final fail bit.
     - serious
     - Request toggle on the rise of ``ring_cs_n``, synchronized into the
       core, copy into staging, acknowledge, and a busy bit that blocks
       further loads. Fail bits freeze before done and are captured only
       under synchronized done.
     - sign-off crossings check; ``settings_race``; ``bist_inject``
   * - R4
     - A reset of the link or core domain alone cleared one side of each
       asynchronous FIFO, so the reader took stale entries and old stamps
       held the output. The link receiver could not tell that the core was
       in reset.
     - serious
     - The input FIFO resets as a whole from either side, synchronized
       across, and the output FIFO is emptied by a synchronized clear (R19).
       The core drops beats in flight and restarts at the next
       ``link_frame``.
       The framer drops late beats. A stopped ``link_clk`` follows the same
       rules.
     - ``resets``; ``link_stop``
   * - R5
     - The output FIFO had no stated depth. At full rate each beat waits
       about ten link cycles for its release, so an 8-entry FIFO overflows
       in every last subframe.
     - serious
     - 16 entries, derived from ``RELEASE_CYCLES`` less the shortest path
       plus the pointer return.
     - ``workload`` (throughput and latency figures); ``pause_seven``;
       overflow check in the testbench
   * - R6
     - A shadowed BIST start never started with the sensor idle, and with the
       sensor streaming it took the banks for about 4,000 beats and the next
       frame was built from cleared banks but marked valid.
     - serious
     - ``bist_start`` acts at once. Traffic is dropped and no depth beat is
       sent until the first ``link_frame`` after done.
     - ``bist_midframe``
   * - R7
     - The ring accepted any shift length, so one extra or missing edge
       shifted every setting and could fire the soft resets in mid-traffic.
     - serious
     - The ring counts edges while ``ring_cs_n`` is low and loads only at
       exactly the chain length, on a free-running ``ring_clk``.
     - ``ring_length``
   * - R8
     - A 60 um channel with BIST multiplexers, compare and hold cells was
       about 70% full with 348 macro pins on its edges; ten stacked SRAMs
       have failed global route with 40 um channels on this kit.
     - serious
     - The macros' own BIST pins remove the multiplexers, the compare is in
       the east strip, the early SRAM clock branch removes most hold cells,
       pairs abut back to back, and channels start at about 66 um.
     - placed and globally routed bank pair; channel utilization and
       overflow in the run table
   * - R9
     - Three CORDIC iterations per stage need 2.38 ns each, where a
       sign-controlled 20-bit add takes about 2.8 ns at the slow corner.
       Re-pipelining later would change the latency.
     - serious
     - Two iterations per stage, the ambient share computed once per region
       run, and a latency table that counts a late synchronizer edge.
     - placed timing at the slow corner; ``workload`` latency figures
   * - R10
     - The region SRAM pair across the middle of the east strip left 23 um
       for every north-south route, and ``core_clk`` at the middle of the
       south edge landed under the bottom bank.
     - serious
     - The region SRAMs sit at the north end of the east strip, and
       ``core_clk`` and ``rst_n`` enter on the south edge under it.
     - floorplan check in CI; congestion map in the run records
   * - R11
     - Saturation at 65,535 could never trigger with S limited, so its logic
       would be dead and leave mutants that no test catches.
     - minor
     - S is at most 4,095 and the accumulator has no saturation logic.
     - model check R11; ``subframes`` (partial, see the testbench's limits)
   * - R12
     - A core soft reset also reset the core's half of the settings
       handshake. After two earlier writes the ring's request toggle stood
       at 1 and the acknowledge was held at 0, so the ring stayed busy and
       refused the write that would release the reset.
     - serious
     - The core's half of the handshake and the staging register are reset
       by ``rst_n`` only.
     - ``soft_reset_release``
   * - R13
     - A copy into staging a few cycles after a frame start reached the code
       generator gave the frame the old seed and the new weights,
       calibration and subframe count. The window is under 20 cycles in a
       frame of at least 15,360 beats.
     - serious
     - The copy waits while a frame-start bit is between the code generator
       and the phase unit.
     - ``settings_race``
   * - R14
     - A link clock pause of about 20 periods in a last subframe overflowed
       the output FIFO while the core went on writing. A watchdog of 64 core
       cycles would miss it, and the frame would go on with pixels missing
       and no status.
     - serious
     - A write to a full output FIFO is taken as a link stop: every frame
       in flight is dropped, the FIFO emptied through a synchronized clear
       (R19) and ``link_lost`` set. A frame whose ``link_frame`` is sampled
       at one of the last two rising edges before that write is either
       dropped or processed in full.
       Pauses that add up to at most six link cycles within any 30 link
       cycles lose nothing.
     - ``link_stop``
   * - R15
     - An open net between a pair's write-data register and a macro's
       ``A_DIN`` bit passed both BIST (which writes through the BIST pins)
       and scan (which does not observe macro inputs).
     - serious
     - After the march, BIST writes and reads every macro through its
       functional pins, with both values on each data and address bit, and
       a miscompare sets that macro's fail bit.
     - ``bist_midframe``, ``bist_inject``; BIST run on the final netlist

Changes after the RTL freeze
----------------------------

Three RTL changes were made after the freeze, each for a report named in
the specification (section Outline and utilization). The pair sums pass to
the estimator through a chain of the pairs (2152289). Each unit registers
its own frame-start flag, the ring registers the copy hold, and the link
receiver flags a frame start from the head of the input FIFO (7b11f92). The
core reset is released through a one-flop stage in each unit (ed9be8b and
eb79651). The changes were read at 17a856d against the specification
(sections Pipeline, Tap banks, Reset release, Latency and FIFO depths), the
interface description and the checks beside sign-off, cycle by cycle where
a frame start or a reset release depends on it. No fault of the RTL was
found. The findings are faults of the checks and the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - ``make prove-survivors`` fails at 17a856d with three tasks wrong.
       The proof of mutant 107 (f9fd045) and the reset stages (ed9be8b)
       were made on different branches, and the merge left tasks m107,
       c107 and d107 reading the estimator without ``reset_stage.sv`` and
       ``kit_cells.sv``. Yosys stops on ``unknown module 'reset_stage'``,
       and the estimator miter leaves the new ``test_mode`` input open. The
       result in the checks beside sign-off (all 17 tasks as expected) is
       from f9fd045, before the merge.
     - minor
     - The three read lines take both files, and the miter ties
       ``test_mode`` to 0 in both estimator instances. A task whose
       elaboration gives a warning, as an open input port does, now counts
       as wrong. All 17 tasks are as expected at 7c4bc1f (m107 passes, c107
       fails as it must, d107 passes).
     - ``make prove-survivors``
   * - R17
     - The testbench cannot see the start of the copy hold, the one place
       where the registered hold has no cycle to spare. Without the FIFO-head
       term in the link receiver's ``frame_seen``, the hold starts at cycle
       A+3 instead of A+2. A copy decided in cycle A+2 then lands at edge
       A+3, after the code generator has loaded ``subframes`` and
       ``lfsr_seed`` and before the estimator and the phase unit load
       theirs, which is the mixed frame of R13. ``settings_race`` passes
       with that fault for seed 5 and for seeds 21 to 25, because it draws
       the end of each write over 700 ns and hits the one cycle about once
       in 80 frames. Mutant 7 of the core's draw at f9fd045, which left two
       flags out of the hold, also survived the testbench.
     - minor
     - A proof of the hold takes the six units and the ring from the RTL,
       with the FIFO head, ``flush``, the core reset and the ring's request
       free. It fails with the mutant above and with mutant 7's two flags
       left out of the OR, and a cover reaches the phase unit's load under
       the hold. CI runs it.
     - ``make prove-copy-hold``
   * - R18
     - The documents disagree with each other or with the repository in
       four places. The specification (section Outline and utilization)
       calls both the pair sum chain and the registered copy hold the third
       change after the freeze, where the history has the copy hold as the
       fourth and the reset stages as the fifth. Findings R2, R3 and R13
       named a testbench run ``ring_phase``, which has never existed. The
       integration notes (section Resets) describe the core's release as
       its two-flop synchronizer alone and do not mention the stages, which
       release every unit one edge later. The checks beside sign-off give
       the survivor proofs as passing (see R16).
     - minor
     - The specification numbers the changes third, fourth and fifth, the
       integration notes (section Resets) describe the stages, and the
       checks beside sign-off give the survivor proofs' result of 7c4bc1f
       with its command and date. R2, R3 and R13 now name
       ``settings_race``, the run that checks each frame against the old and
       the new settings.
     - reading of the documents

What was checked
~~~~~~~~~~~~~~~~

Every run below was made on 17a856d in a build folder of its own, with at
most three threads.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Question
     - Finding
     - Run
   * - Does the copy stay out of every frame start?
     - Yes. The flags of the units are 1 in cycles A+1 to A+22 without a
       gap, the hold register in A+2 to A+23, so no copy lands at edges A+3
       to A+24 and all loads of a frame (edges A+3 to A+13) see one staging
       register, as the specification's table gives. The proof takes the
       link receiver, code generator, demodulator, tap accumulator,
       estimator and phase unit from the RTL and restates only the OR of the
       flags and the ring's hold register. The input FIFO's head, ``flush``
       and the core reset are free in every cycle, so BIST starts and runs,
       link stops, FIFO resets and soft resets are all included. It shows that
       the hold register is 1 whenever a frame start is between the
       look-ahead register and the phase unit's load. The same proof fails
       at step 4 without the FIFO-head term, and a cover reaches the phase
       unit's load under the hold.
     - ``abc pdr`` proof, PASS; its control, FAIL as required
   * - Does a copy ever land with a frame start in flight in the testbench?
     - No. A probe bound to the testbench counted every copy in all twelve
       sign-off runs. None landed while a frame start was between the
       look-ahead register and the phase unit. Copies held to the end of
       the window landed at edge A+25 in ``settings_race`` and
       ``bist_inject``. Every run ended with ``BENCH PASS``.
     - 12 runs of ``fireworm_tb`` with the probe
   * - Is the settings round trip still within six ``ring_clk`` periods?
     - Yes. With frame starts at least 40 core cycles apart the copy waits
       at most 23 core cycles, and the acknowledge reaches the ring within
       about 250 ns, so ``busy`` clears within six periods with one late
       synchronizer edge on each side.
     - derivation
   * - Are the latency figures right?
     - Yes. The table of the specification adds to 22 core cycles (18.7
       link cycles) and 28.1 link cycles in the worst case, and the core
       pipeline can still grow to 24 core cycles. In the workload run every
       depth beat leaves 30 link cycles after its input beat, with no spread.
     - ``make latency``, LATENCY PASS
   * - Is the output FIFO occupancy as stated?
     - Yes. Outside the stops of ``link_clk`` in ``bist_midframe`` and
       ``link_stop``, at most 9 entries were in use as the writer sees them
       (7 in fact), so 7 are free, and fewer than 10 are used, as the
       specification gives. The 7 free entries hold the pauses of at most
       six link cycles within any 30 that the interface description gives.
     - probe, 12 runs
   * - Do all units leave reset at the same edge?
     - Yes. All 16 stages take ``core_reset_n`` itself, in the RTL and in
       the synthesized netlist (16 stage flops with ``RESET_B`` on
       ``core_reset_n``, each driving its own ``sg13g2_mux2_2``), so every
       unit leaves reset after edge 3, and the FIFO sides after edge 5, as
       the specification's release table gives. With the extra edge a beat
       is taken from the fifth link cycle after the link domain's release
       at the latest, inside the interface description's edge 10 after
       ``rst_n`` rises, and a beat sampled at edge 4 or earlier is still
       dropped.
     - ``make synth``; derivation
   * - Is ``test_mode`` still sound for scan and the four-state check?
     - Yes, as far as was run. In ``test_mode`` each stage passes
       ``core_reset_n``, which is ``rst_n`` there, and the stage flop is not
       selected. The functional constraints set ``test_mode`` to 0, so the
       bypass is not timed in ``func``. The four-state simulation passes,
       and its faulty form fails on ``out_valid``.
     - ``make reset-x``, BENCH PASS; ``make reset-x-bad``, fails as required
   * - Is the sum chain the old multiplexer?
     - Yes. Both are an AND-OR of the five sum registers with the same
       select register, so the result does not depend on the select being
       one-hot. The tap accumulator of 17a856d was proved equivalent to the
       same code with 2152289 reverted, in all 5,627 compared bits, among them
       ``t_sum``, ``bist_pair_ones``, ``bist_pair_zeros`` and every
       register, so ``t_sum`` keeps its cycle and the BIST compare is
       unchanged. A copy in which pair 2 reads pair 4's bus leaves the 64
       bits of ``t_sum`` unproved. In the netlist the cone of each of the 64
       bits of the estimator's sum register holds exactly the five pairs'
       sum bits and their five select flops, through an ``sg13g2_a21o_1``
       in pairs 1 to 3, a NAND and an inverter in pairs 0 and 4 and one
       ``sg13g2_or2_1``, with no tie cell.
     - Yosys ``equiv_simple``; ``make synth`` (27,422 cells)
   * - Is the BIST path unchanged?
     - Yes. Each broken macro pin gives its own fail bit, and a run whose
       fail bits the bench does not expect fails.
     - ``make test-bist-pins``, 5 runs pass

``make prove-survivors`` was run as well and fails as R16 describes. It
passes from cd5f74f on. The
clock trees, routing and sign-off timing were not run for any of the three
changes, so the copy enable into the 126 staging registers and the chain's
paths are known only from placement. The sign-off crossings check was not
run, although the frame bit of the input FIFO's head now reaches
``fs_busy_link`` through an AND with ``read_valid``. The scan shift and BIST
simulations were not run on a netlist with the reset stages, and only the
scan shift could show mutants 8 and 9 of the chip's draw. Sign-off's
coverage and mutants and ``make bench-long`` were not run either.

Faults found against the interface description
-----------------------------------------------

A reading of the RTL against the interface description found four faults of
the output FIFO's resets and of the BIST status. Each was reproduced at the
ports before its fix, and each run named below failed before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A link stop or a BIST run with ``link_clk`` stopped reset the output
       FIFO from the core side, which held its link-side synchronizer in
       reset until two link edges after the restart. The core flushed the
       pipeline while the writer was not ready, so a frame whose
       ``link_frame`` came at the first or second edge after the restart
       was lost.
     - serious
     - The output FIFO takes no reset but ``rst_n``. A clear request
       crosses to the link side through a two-flop synchronizer, and the
       reader pops every word and reports itself drained. A link stop
       flushes the pipeline for one cycle. The last beats of a dropped frame can
       be sent at the first five link edges after the event, or the first
       two after a restart.
     - ``output_fifo_stop``, ``link_stop``, ``bist_midframe``
   * - R20
     - A pause of exactly seven link cycles at full rate fired the FIFO's
       overflow assertion, although the framer handles the write to the
       full FIFO as a link stop.
     - minor
     - The output FIFO no longer uses the asynchronous FIFO with that
       assertion, which still guards the input FIFO. The probe inside the
       RTL checks the output FIFO's clear instead: no word may show once
       its reader has drained, until the writer has seen it.
     - ``pause_seven``; ``make output-steps``
   * - R21
     - A core-side reset of the output FIFO (soft reset, BIST start, link
       stop) cleared the head register at a time set by ``core_clk``, and
       ``link_soft_reset`` cleared the output registers that way. The 22
       output registers could take a torn beat, and the pins changed outside
       the output window.
     - serious
     - As R19. The head and the output registers reset only with ``rst_n``
       and change only at ``link_clk`` edges.
     - ``output_path_steps``
   * - R22
     - A BIST start cleared the fail bits at the same edge as
       ``bist_done``, while the ring could still show the last run's
       ``bist_done`` for up to three ``ring_clk`` periods, so a read could
       show ``bist_done`` 1 with the fail bits cleared. A core reset did the
       same.
     - minor
     - The fail bits see ``rst_n`` alone and are cleared at the end of a
       40-cycle setup.
     - ``bist_status``
