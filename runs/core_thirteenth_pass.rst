Thirteenth routing pass of the core
==================================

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
