Pair sum chain
==============

The third routing pass's global route overflowed 525 edges, 458 of them
vertical over pair 3's upper bank (y = 1,400 to 1,600 um) and the region
memories, and the pair sums were among the nets there. Each pair drove its
64-bit sum register out of its channel, and one multiplexer in the
pair-reading fence picked the beat's pair, so five buses of 64 wires met in
the east strip. This change makes the selection a chain. Each pair ORs its
sum into a bus from the pair before on its own beats and passes it on, so
one bus runs along the column at any height. ``t_sum`` is still
combinational from the sum registers, so the estimator and the latency do
not change.

Chain order
-----------

The estimator's sum register is placed by its nets in the east strip. In
this run's detailed placement its 64 flops lie at y = 639 to 1,183 um (mean
906 um), between the mouths of pair 1 (680 um) and pair 2 (1,131 um). The
chain therefore runs in two halves: pairs 0 and 1 from the south, pairs 4,
3 and 2 from the north. One OR of the two halves stands in the pair-reading
fence at a mean of y = 911 um. The bus is about 660 um long in the south
half and 1,110 um in the north half. Splitting after pair 2 instead would
run two buses side by side between pair 2's mouth and the estimator.

Synthesis
---------

Synthesis is flat, and ABC would rebalance a flat chain into a tree and name
its gates after no pair. ``flow/scripts/synth.tcl`` therefore marks every
pair's module (the front end gives each instance its own) with
``keep_hierarchy`` when the design is read, and flattens the pairs right
after ABC. The gates between a pair's registers and its bus output first
take public names, so that they carry ``u_tap_accum.u_pairN.`` and the
region rules put them in the pair's fence. ``SYNTH_OPT_HIER`` carries the
tied bus input of pairs 0 and 4 into those pairs. The netlist that leaves
synthesis is flat, as before, so scan insertion, the region rules, the
floorplan's macro search and the netlist checks read the same names.

A trace of every bit of ``t_sum`` through ``1_synth.v`` found the chain in
all 64 bits: an ``sg13g2_or2_1`` in the tap accumulator that reads only the
outputs of pairs 1 and 2, and in each pair one gate (``sg13g2_a21o_1``, or a
NAND and an inverter in pairs 0 and 4) that reads only its own sum bit, its
select register and the output of the pair before it. The same trace fails
on every bit of the netlist of 60d9bd4.

The first build (94fd8f9) named every gate of each pair. The reduction of the sum
word for the BIST compare then went into the channel, and its last gate
drove the wire to the controller from there::

    u_tap_accum.u_pair0._759_/Y (sg13g2_nor4_2)   cap 0.36 pF, slew 4.64 ns, 3.79 ns
    u_mbist.bist_fail[0]$_DFF_PN0_/D              slack -0.96 (VIOLATED)

Only the chain's gates are named now, and the reduction stays in the
pair-reading fence as before (971b45e).

Results
-------

Both columns were built with ``make place NUM_CORES=4`` from a clean build
folder, and the function checks ran with
``signoff run signoff/fireworm_core.toml --only design,bench,coverage,mutants -j 4``.
Slack is at the slow corner on the placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 60d9bd4 (multiplexer)
     - 971b45e (chain)
   * - cells after synthesis
     - 31,003
     - 27,286
   * - of which synthesis buffers
     - 5,172
     - 1,401
   * - cell area at the floorplan, flops as scan flops (um2)
     - 505,593
     - 506,958
   * - utilization at the floorplan
     - 51.94%
     - 52.08%
   * - east cells that read the pairs
     - 681
     - 324
   * - pair-reading fence after detailed placement
     - 12,418 um2, 27.1%
     - 7,314 um2, 15.9%
   * - each pair channel after detailed placement
     - 61.1 to 61.3%
     - 64.0 to 64.1%
   * - WNS and TNS after detailed placement (ns)
     - -0.009, -0.009
     - -0.113, -0.217 (CORDIC stages in the west strip)
   * - worst path into the estimator's sum register (ns)
     - +2.96
     - +2.66
   * - worst path into the BIST fail bits (ns)
     - +1.38
     - +3.07
   * - mutants caught, all modules and control
     - 26 of 30, 19 of 20
     - the same verdict for every drawn mutant
   * - coverage, lines and branches
     - 99.72%, 99.61%
     - 99.72%, 99.61%

Synthesis buffers fall because ABC no longer sees the nets that fan out
into all five pairs (the count broadcast, the test values and the BIST
select) as one net. The floorplan stage removes synthesis buffers in any
case, so the cell area there is the figure to compare: the chain adds
1,365 um2. The mutant survivors (2, 7, 15, 19 and 105 of that draw) are the
same in both runs, none of them in the changed lines.
``make test-bist-pins``, ``make check-floorplan``, ``make check-utilization``
(52.04% at the scan stage) and
``signoff run signoff/fireworm_core.toml --early`` on the placed database
pass on 971b45e.

Not run
-------

The clock trees, the global route and sign-off were not run on the chain,
so its effect on the overflow is not measured yet. Equivalence (``equiv``
and ``rtl``) and the netlist simulations need a final layout and were not
run. The bank-pair trial scripts in ``flow/trial/`` cut pair 2 from
``1_synth.v`` and were not rerun with the pair's new ports.
