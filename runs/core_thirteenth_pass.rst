Thirteenth routing pass of the core
===================================

Pass F13 lays out the RTL after four faults of the output FIFO's resets
and of the BIST status were mended. It is the first pass since the RTL
freeze whose netlist differs from pass F11's, and the first on this
machine, so every stage from synthesis on ran again.

The faults and their mends
--------------------------

Each fault was reproduced at the ports by a testbench run written for it,
which failed on 032ae5b and passes on the mended RTL (``doc/design_review.rst``,
R19 to R22).

- A core-side reset of the output FIFO (link stop, BIST drop, core reset)
  cleared the link side's reset synchronizer at once. With ``link_clk``
  stopped, the writer stayed unready until two link edges after the
  restart, and the core flushed the pipeline while the writer was not
  ready, so a frame whose ``link_frame`` came at the first or second edge
  after the restart was lost (``output_fifo_stop``)::

      ERROR at 257823.6 ns: frame 1 (full) matches no settings candidate: [candidate 0: depth beat of pixel 0 (input edge 25712) missing at edge 25742]

- The asynchronous FIFO's overflow assertion fired on a legal pause of
  seven link cycles (``pause_seven``)::

      %Error: async_fifo.sv:154: Assertion failed in fireworm_tb.dut.u_core.u_out_framer.u_output_fifo.overflow

- The same reset cleared the head register, whose due flag feeds the 22
  output registers, at a time set by ``core_clk``, and ``link_soft_reset``
  cleared the output registers themselves that way (``output_path_steps``
  and ``make output-steps``)::

      ERROR at 343549.9 ns: depth outputs changed 8.060 ns after the rising edge of out_clk, to out_valid 0 ...
      head_valid 0 and output registers 235fff changed 9.140 ns after the rising edge of link_clk

- A BIST start cleared the fail bits at the edge that cleared
  ``bist_done``, while the ring could still show the last run's
  ``bist_done`` (``bist_status``)::

      bist_done 1 with bist_fail 000 after a write 10.9 ns behind a frame start, the last run failed 020

The output FIFO (``rtl/output_fifo.sv``) now takes no reset but ``rst_n``.
A clear request from the writer crosses to the link side through a two-flop
synchronizer; the reader pops every word in step with ``link_clk``, holds
the head and the output registers empty meanwhile, and reports itself
drained through a second synchronizer. ``link_soft_reset`` resets the input
FIFO from its core side and empties the output FIFO by the same clear. A
link stop flushes the pipeline for one cycle. The BIST fail bits see
``rst_n`` alone and are cleared at the end of a 40-cycle setup.

The synchronizer costs the output side two link edges. A beat of a dropped
frame can still leave at the first two edges after ``link_clk`` restarts,
or within five edges of the event when it runs, where the old reset took
effect at once. The interface description (section Resets) now states that
bound, and the testbench holds every dropped frame to it (a copy of the RTL
whose head lets one more beat out fails it, 7 errors in the link stop
runs).

A first build of the mended RTL reached the global route and was stopped:
the testbench's ``output_path_steps`` found ``link_lost`` set by a
``link_soft_reset`` in a last subframe, because the framer took a beat
refused during the clear as a link stop. Only a write to a full FIFO is a
link stop again (1e77e7c), and the run started over.

Size
----

The output FIFO lost its two reset synchronizers and the BIST controller
counts its setup in the March address, so the netlist is smaller::

    [stage] cell area 448122 um2, with scan flops 510407 um2
    [stage] core 1051.68 x 2551.50 um, free rows 973409 um2, utilization 52.43%

``check_floorplan`` in CI reads 510,001 um2 of cells in 973,409 um2 of rows,
52.39% at the scan stage (52.47% on pass F11's netlist).

Placement and routing
---------------------

Every stage from synthesis on ran again in a clean clone of 1e77e7c, at the
pinned thread counts. The placement of this netlist routes much worse than
pass F11's. The first global route overflowed 31 edges (pass F11: 1), and
the timing repair there ended far behind::

    [stage] global route: setup WNS -2.485 ns, TNS -373.192 ns, hold WNS -1.768 ns (worst of both corners)
    [stage] design repaired, round 2: setup WNS -2.850 ns, TNS -292.079 ns, hold WNS -1.210 ns (worst of both corners)
    [stage] timing repaired: setup WNS -6.216 ns, TNS -225.965 ns, hold WNS 0.000 ns (worst of both corners)
    [stage] hold repaired again: setup WNS -6.309 ns, TNS -244.366 ns, hold WNS 0.000 ns (worst of both corners)

The repair itself reached -2.519 ns in its session (643 cells sized up, 422
pin swaps); the routed estimate after it read -6.216 ns. The worst path is
weight lane 2's multiply, from ``excess_q[0]`` to ``scaled_q[15]``, where
single-drive NAND and NOR gates drive 0.08 to 0.17 pF with slews of 0.7 to
1.4 ns, and lane 2's registers spread over 740 um of the east strip
(y = 589 to 1,327 um). Lane 0's registers sit beside pair 3 (y = 1,160 to
1,704 um), and its 32 output registers are pulled west across the die.
Of the first route's overflow, the gcells between x = 650 and 1,000 um and
y = 1,350 and 1,800 um, at pair 3, hold most; their nets are the pair sum
bus (268 of the gcells' net entries), pair 3's sum registers and weight
lane 0's registers.

To tell the netlist from the machine, 032ae5b (pass F11's netlist) was
built again on this machine to the global route, at 4 threads. It gave
pass F11's figures to the last digit::

    [stage] global route: setup WNS -2.090 ns, TNS -791.396 ns, hold WNS -1.805 ns (worst of both corners)
    [stage] timing repaired: setup WNS -1.291 ns, TNS -98.781 ns, hold WNS -0.086 ns (worst of both corners)

with one overflowed edge on the first route. The flow and the machine
repeat; the placement differs because the netlist does, and the
placement's areas leave where each weight lane lands in the east strip to
global placement. That lane 2 met setup by 0.44 ns on pass F12 was this
freedom falling well, not a margin.

The detailed route left 215 router markers after 17 passes (203 shorts and
12 spacing markers, 89 of them between x = 700 and 800 um at pair 3's
height, most on Metal4 against the grid's straps). The three diode rounds
ended at 76, 150 and 221 markers, with one net over the antenna ratio.
A detailed route is normally started only with no overflow and timing
nearly met. This run was carried on to sign-off all the same, because the
mended RTL has to be judged by sign-off's function, equivalence and
crossing checks on a layout, and no better placement of this netlist was
at hand in the time.

Sign-off
--------

The ECO sized up the drivers of 21 pins over a limit, repaired hold and
delayed 12 scan inputs that missed hold in shift. Its reroute of 102
changed nets ended with 190 router markers, fewer than the detailed
route's 221, and no net over the antenna ratio, so its layout was kept::

    [stage] ECO, func slow: setup WNS -5.506 ns, TNS -142.062 ns, hold WNS 0.000 ns, TNS 0.000 ns
    [stage] antennas2: detailed route done, 190 router markers left, 0 nets over the antenna ratio

The steps of ``make signoff SIGNOFF_FLAGS=--record`` then ran on the same
clone (its commit b2138b4 differs from 1e77e7c only in documents, tests and
run records, none of them an input of a stage): the core's sign-off while
the chip was built, then the chip's sign-off and the own checks. The core
ends SIGNOFF FAIL, 24 checks passing::

    OPEN  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -5.1731 ns (at least 0), u_estimator.g_lane[2].u_weight_lane.excess_q[0]$_SDFF_PP0_/Q to u_estimator.g_lane[2].u_weight_lane.scaled_q[15]$_DFF_P_/D; 100 of 10585 endpoints miss
    OPEN  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_estimator.u_cm_mem.macro/A_DOUT[20] 67.2 fF (at most 64)
    FAIL  routing      3 of 6 items passed
            fail rules/Short/Metal4: 67 ...
            fail shorts: 15 shorts ...
    FAIL  lvs          10 of 11 items passed
            fail shorts: 3 shorts ...
    SIGNOFF FAIL fireworm_core (not signed off): 24 passed; failed: routing, lvs; open: slack, electrical

Every function, logic and crossing check passes on the mended RTL and its
layout: design, bench (17 of 17), coverage (lines 99.75%, branches
99.66%), mutants (86.7% of 30, 100% of 20 in control), gatesim (24 of 24),
size, structure, equivalence, the RTL check and crossings (14 of 14, the
output FIFO's clear and drained synchronizers among them). So do hold in
every mode and corner (+0.048 ns), clocks, constrained, exceptions, sdc,
power (75.00 mW), IR drop (0.34%, 4.10 mV), antenna and DRC. The router's
shorts fail routing and LVS; DRC passes because a short is no rule of the
deck. The core draw's mutant survivors (3, 9, 17 and 21) are the former 2,
9, 16 and 20 of ``runs/mutants.rst``.

The own checks on the final database: ``scan-sim`` (every chain), 
``bist-netlist`` (all 12 macros, each injected miscompare reported),
``check-decap-spares`` (lowest window 4.62%, spares 2.49%, every cell within
114.6 um of a group), ``check-utilization`` (52.39%), ``reset-x`` and
``latency`` (30 link cycles for all 5,120 beats, spread 0) pass.
``check-clock-tree`` fails on four SRAM clocks that lead their capture
registers by up to 1.047 ns (1.0 allowed), and ``flat-timing`` fails on
the core's setup (-5.506 ns) and on a shift hold miss of 35 ps at the
boundary, from ``link_valid`` to the link capture registers' clock gate.

The chip's sign-off of the same run timed the output bus by the core's view
and found ``out_frame`` late::

    fail output_setup/func/slow_1p08V_125C: -0.2873 ns (at least 0), u_core/out_frame to out_frame; 1 of 23 endpoints miss

Its gate simulation from all ones, where the core runs from its RTL, stopped
on the output FIFO's ``quiet_while_drained`` assertion at 1 ns, before the
bench first asserts ``rst_n``::

    [1000] %Error: output_fifo.sv:144: Assertion failed in fireworm_tb.dut.u_u_core.u_out_framer.u_output_fifo.quiet_while_drained: 'assert' failed.

An all-ones state is no state the FIFO can reach, so the check moved to the
RTL probe of ``make output-steps`` (4752dee), which fails with a reader
that acknowledges before it is empty (17 errors). Synthesis of 4752dee gives
pass F13's netlist and database byte for byte, so the layout stands for it,
and ``signoff run signoff/fireworm_chip.toml --only gatesim`` of 4752dee on
the same build passes::

    PASS  gatesim      24 of 24 items passed, 193 s
The chip's DRC, LVS and level checks were still running when this part was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass F12 (3d99e0e)
     - Pass F13 (1e77e7c)
   * - cells at the scan stage, share of the rows
     - 52.47%
     - 52.39%
   * - first global route, overflowed edges
     - 1 (pass F10)
     - 31
   * - routed estimate after the repairs
     - -1.314 ns (pass F10)
     - -6.309 ns
   * - router markers after the ECO
     - 0
     - 190
   * - setup at sign-off, slow corner
     - -1.248 ns, 84 endpoints
     - -5.173 ns, 100 endpoints
   * - hold at sign-off
     - +0.048 ns
     - +0.048 ns
   * - pins over a limit
     - 1
     - 2
   * - routing, LVS
     - pass
     - 69 markers and 15 shorts; 3 LVS shorts
   * - power, IR drop
     - 75.31 mW, 0.42%
     - 75.00 mW, 0.34%
   * - core sign-off
     - OPEN, 26 passed
     - FAIL, 24 passed

What was not done
-----------------

No placement of the mended netlist that routes was found in this pass; the
layout is the first one the flow gave. The bench's bound for a dropped
frame after a copy into staging is loose by about 60 link edges while
``link_clk`` runs, because the copy's time is known at the pins only within
the handshake's six ring periods (``doc/testbench.rst``, Known limits).

Next
----

Give each weight lane, with its output registers, rows of its own in the
east strip beside the channel that carries its outputs west, and the
phase unit's input registers rows beside that channel in the west strip,
so that no lane's place is left to global placement. Judge it at the
global route against pass F11's netlist on this machine (1 overflowed
edge, -1.291 ns after the timing repair) before routing.
