Fireworm-DPP release 1.0
========================

Release 1.0 is the design and flow of commit 8949a61, built and judged by
one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of that commit
with ``build/`` empty (the release run, pass F9, recorded in the run
record "Tenth routing pass of the core (release run)"). The commit that
records the run's figures (b890f72: ``runs/signoff.csv``, the README's table, the
final figures page, the run table and this page) changes documents only,
so a checkout of it builds the same layout. Later commits that change the
flow are not part of 1.0; each says so in the run record that measures
it.

Neither level is signed off. ``fireworm_core`` ends SIGNOFF OPEN, with
three checks open on their rows in ``signoff/pending``: setup at the slow
corner, the link port registers' spread and a few slew and capacitance
pins. ``fireworm_chip`` ends SIGNOFF OPEN around it: its own timing,
routing, DRC, LVS and IR drop pass, and it stays open on the core and on
the two rows where the sign-off command reads one timing view of the core
for every mode. The release is made from the best routed databases that
the flow builds, as they stand.

Verdicts of the release run
---------------------------

The release run's sign-off lines, at 8949a61::

    SIGNOFF OPEN fireworm_core (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN fireworm_chip (not signed off): 26 passed; open: clocks, constrained, levels; not applicable: lock, frozen, rebuilt, faults, record

The project's own checks in the same run: scan shift, memory BIST on the
final netlist, the four-state reset check, latency, decap and spares and
utilization pass; the SRAM clock-lead check and flat timing fail, each on
its row in ``signoff/pending``. ``make signoff`` therefore ended with
``failed: check-clock-tree flat-timing``.

``signoff run signoff/NAME.toml --release`` on the same layouts, each
with its own ``--out``, applies the release bars, under which an open item
fails. The core's run::

    PASS  drc          3 of 3 items passed, 973 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  electrical   19 of 28 items passed, 1091 s
    FAIL  slack        60 of 63 items passed, 1092 s
    FAIL  clocks       17 of 21 items passed, 1322 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fireworm_core (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The chip's run::

    FAIL  clocks       2 of 3 items passed, 248 s
    FAIL  constrained  25 of 26 items passed, 249 s
    PASS  drc          3 of 3 items passed, 1773 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fireworm_chip (not signed off): 27 passed; failed: clocks, constrained, levels; not applicable: lock, frozen, rebuilt, faults

The release bars fail exactly the items that the sign-off runs left open;
no other check fails under them.


What is closed
--------------

- The specification, interface description, integration notes and design
  review (``doc/``), the reference model, the RTL (frozen, with its changes
  after freeze named in the specification), the testbench with coverage
  and mutants, and the constraints of every mode at both levels.
- The core flow from synthesis to GDS, its abstract and timing views, and
  the chip flow to a sealed, filled GDS, both rebuilt by ``make signoff``.
- At the core: design rules, LVS, routing (no marker), antennas,
  parasitics at every corner, equivalence of the final netlist to the
  synthesized netlist and the RTL, the bench on the RTL and on the final
  netlist, coverage, mutants, crossings, power and IR drop, the SRAM clock
  lead, and the project's own checks listed below where they pass.
- The hand-off views of both levels and their manifest (``make handoff``).

What stays open, and why
------------------------

- Setup of the core at the slow corner: -1.155 ns at sign-off (weight
  lane 0's product, ``excess_q[2]`` to ``scaled_q[16]``, then the CORDIC
  stages and the ambient share), 83 endpoints. These are two dependent
  additions or a product a stage; synthesis cannot speed them inside the
  outline's 52% rule (run record "Ninth routing pass of the core").
  Separately, the lane's output registers (``weighted``) stand between the
  east and west strips, 1,000 um from the logic that drives them. Closing
  setup needs a faster product, placement work or a pipeline stage in the
  RTL.
- Hold in ``shift``: -0.0004 ns at the link capture registers' clock gate
  (``link_valid``, which is scan enable, to ``_41376_/GATE``), since that
  gate hangs late on the link tree; flat timing also reads -0.035 ns at
  the fast corner on ``ring_cs_n`` and up to -0.024 ns inside the core.
  The ECO stage repairs hold, but its layout was rejected for its router
  markers (below), so the detailed route went on.
- The link port registers' spread: 0.878 ns (0.5 allowed). Their clock
  gate stands at the west edge, 2,560 um from the link tree's top, and
  hangs on a node whose branch crosses the bank column.
- Slew and capacitance: 2 slew and 4 capacitance pins at the slow corner
  (pass F8 had 105).
- The SRAM clock lead of the region memory ``u_cm_mem``: up to 1.011 ns
  (1.0 allowed), by the project's own check.
- The ECO stage: its resized drivers of weight lane 0's long D nets were
  rerouted through pair 2's pin bands, where Metal4 meets the banks'
  supply pins, and left 51 router markers, so the stage kept the detailed
  route.
- At the chip: levels, since the core is not signed off, and two rows that
  the sign-off command cannot yet serve (one timing view of the core for
  every mode, so ``shift`` has no clock at the core's ``link_clk`` and
  ``ring_clk`` pins). ``make flat-timing`` times ``shift`` across the
  hierarchy in their place.
- Not analysed at either level: ESD, simultaneous switching of the 24
  outputs and the grid's current density.

Reproducing the release
-----------------------

From a clean checkout with the machine's tools, the IHP SG13G2 kit in
``$PDK_ROOT`` and the ``signoff`` command installed::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The first rebuilds both levels, signs them off and runs the project's own
checks (about three hours at the pinned thread counts); the second writes
the hand-off views under ``build/handoff/`` with their manifest. Each stage
runs at the thread count that the core's ``config.mk`` pins, so the layout
repeats at those counts.
