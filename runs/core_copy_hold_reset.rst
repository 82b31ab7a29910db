Copy hold and reset stages after the freeze
===========================================

The sign-off run on the third routing pass (``core_third_pass.rst``) missed
setup on the copy into staging and recovery on the core reset::

    fireworm_core:slack  setup -4.72 ns at the slow corner (u_estimator.token_q to
                         u_cfg_ring.copy_done, 734 endpoints), recovery -2.44 ns from
                         the core reset synchronizer to the estimator's registers,
                         removal -0.63 ns on rst_n into the staging reset synchronizer

The copy waited on an OR of five frame-start flags from the west strip, the
channels and the east strip, and its result enabled the 126 staging
registers, all in one cycle. The core reset synchronizer drove every core flop in every
area through one buffer tree, also in one cycle.

Two RTL changes answer them (7b11f92, ed9be8b and eb79651). Each unit
registers its own frame-start flag, the ring registers their OR beside
staging, and the link receiver flags a frame start from the head of the
input FIFO and holds each beat one more cycle before the code generator.
The core reset now clears a one-flop stage in each unit, which resets only
that unit and releases one edge later. The specification (sections Pipeline
and Reset release) gives both cycle by cycle. The first placement of the
stages found one flop driving all sixteen stage multiplexers from the east
strip, because synthesis had merged the stage flops, which have the same
inputs. The flop is now kept, and every stage flop stands beside its
multiplexer in its own area, the pairs' in their channels::

    u_tap_accum.u_pair0.u_reset_stage.released$_DFF_PN0_   563.3   258.9  C0  pair0
    u_estimator.u_region_reset_stage.released$_DFF_PN0_    907.9  2356.8  N
    u_estimator.u_reset_stage.released$_DFF_PN0_           985.2  2130.0  E
    u_code_gen.u_reset_stage.released$_DFF_PN0_             65.0  2364.4  N   west

The layout was not rebuilt past detailed placement. The figures below are
OpenSTA on ``3_2_detail_place.odb`` at the slow corner with ideal clocks and
placement parasitics, for 60d9bd4 (built from an archive of that commit) and
eb79651. They are estimates, kinder than the routed run, which found the
same two paths 3.7 and 8.9 ns worse.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 60d9bd4
     - eb79651
   * - slack into ``u_cfg_ring.copy_done``
     - 4.19 ns
     - 6.87 ns
   * - worst recovery from ``u_core_reset_sync``
     - 1.26 ns (``u_estimator.current_region``)
     - 3.91 ns (stage of pair 4)
   * - worst recovery from a reset stage
     - 
     - 4.35 ns (``u_mbist.wait_q``)
   * - worst recovery from ``u_staging_reset_sync``
     - 4.29 ns
     - 0.24 ns
   * - cells at the scan stage, share of the rows
     - 505,194 um2, 51.90%
     - 508,908 um2, 52.28%
   * - once placed and repaired
     - 61.44%
     - 61.86%

The staging reset drives the 126 staging registers, which stand beside
their units across the whole die, and the core half of the handshake,
through one tree. At
placement its worst recovery moved from 4.29 to 0.24 ns, with the same
structure and a longer chain of fanout buffers. It has the shape that the
core reset had, and after routing it may miss as the core reset did. It is
left as it is. The removal miss on ``rst_n`` into the staging synchronizer
is on the path from the port, which hold repair must delay, and no RTL
change shortens it.

``make place``, ``check-modes``, ``check-floorplan``,
``check-floorplan-bad``, ``check-utilization``, ``check-utilization-bad``,
and the early sign-off of both levels passed on eb79651. The clock trees,
routing, the sign-off timing, the crossings check, the scan shift and the
BIST simulations on a netlist were not run.
