Run table
=========

Each row is a run that decided something. Slack is at the slow corner with
5% derates and 255 ps uncertainty. Area is the standard-cell area. A dash
means the stage does not give the figure yet.

.. list-table::
   :header-rows: 1
   :widths: 18 9 14 8 8 8 9 7 12 20

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - size at 15 to 18 iterations
     - 9208487
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 442,563 at 16
     - ``size.rst``
   * - region memories in the east strip
     - before 189ef36
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 39% at best, failed
     - ``core_placement.rst``
   * - core placement
     - 189ef36
     - detailed placement
     - -0.105
     - -0.234
     - not repaired
     - 
     - 
     - 532,588
     - ``core_placement.rst``
   * - bank pair 2 at 66.66 to 43.98 um
     - 50ece85
     - global route
     - +1.163 at 62.88
     - 0
     - 
     - 0 down to 47.76 um
     - 
     - 23,369 (pair)
     - ``pair_trial.rst``
   * - first global route of the core
     - 50ece85
     - global route
     - 
     - 
     - 
     - 14,670 (6,341 with Metal5 open)
     - 
     - 532,588
     - ``core_global_route.rst``
   * - chip pad ring on the placed core's abstract
     - 1295377
     - global route (pad nets)
     - 
     - 
     - 
     - 0
     - 
     - die 8,018,016
     - ``chip_floorplan.rst``
   * - scan chains, clock trees, post-tree repair
     - fc1d0fb
     - clock tree, repaired
     - -0.905
     - -4.16
     - met (slow, fast)
     - 
     - 
     - 39,182 cells
     - ``core_cts.rst``
   * - placement regions for every unit (trial patch)
     - 50ece85
     - detailed placement
     - -0.572
     - -5.947
     - not repaired
     - 18,714 (11,186 with Metal5 open)
     - 
     - east strip 77.7% full
     - ``core_regions.rst``
   * - fenced west strip and channels, trees in the fences
     - 93a078a
     - clock tree (DPL-0017)
     - -0.849 placed
     - -6.536 placed
     - 
     - 
     - 
     - pair 3 fence 93% full after the trees
     - ``core_route.rst``
   * - fences lifted for the trees, repair with buffering
     - 93a078a
     - global route
     - -3.037
     - -103.8
     - met (slow, fast)
     - 25,376
     - 
     - 1,440 rebuffer cells added
     - ``core_route.rst``
   * - repair by sizing, routing tracks opened in the strips
     - 3d59657 less its input buffers and firm spares
     - global route
     - -1.407
     - -21.3
     - met (slow, fast)
     - 4,257
     - 
     - 
     - ``core_route.rst``
   * - first routed pass, five router passes, antennas unrepaired
     - 0c82abc
     - GDS, abstracts
     - -11.090
     - -692.9
     - -0.860 (func), -3.113 (shift)
     - 4,506
     - 9,720 router markers
     - 
     - ``core_route.rst``
   * - east area as one fence of three boxes (trial)
     - not committed
     - global placement
     - 
     - 
     - 
     - 
     - 
     - east cells spread over the banks
     - ``core_second_pass.rst``
   * - pair-reading fence, decap grid, frozen outline, legalization at a wide reach
     - e7f4afa
     - global route
     - -3.089 after the trees, -7.011 routed estimate
     - -126.4
     - -0.787
     - 26,678
     - 
     - cells moved up to 730 um
     - ``core_second_pass.rst``
   * - banks 1.92 um apart, joining cells moved inside their fences
     - 1f71b2b
     - global route
     - -1.465 after the trees, -6.092 routed estimate
     - -39.5
     - -0.786, -3.310 routed estimate
     - 4,249
     - 
     - 670,022 placed, routed
     - ``core_second_pass.rst``
   * - second routed pass, ten router passes, jumpers only
     - 74642cc
     - GDS, abstracts, sign-off
     - -9.203
     - -1041
     - -3.592
     - 4,249
     - 9,261 router markers, 820 DRC
     - 670,022
     - ``core_second_pass.rst``
   * - trial: 44 um west strip, area-aware trees and repair
     - fbb4ff3
     - global route
     - -2.100 after the trees, -11.524 routed estimate
     - -52.3
     - -1.080
     - 9,493
     - 
     - 
     - ``core_third_pass.rst``
   * - trial: 80 um west strip, every east unit east
     - fbb4ff3
     - global route
     - -1.588 after the trees, -2.696 routed estimate
     - -93.8
     - -2.136 (out_clk mixed corners), -2.204 routed estimate
     - 7,911
     - 
     - 
     - ``core_third_pass.rst``
   * - third routed pass: 100 um west strip with the phase unit, 17 router passes
     - 007924e
     - GDS, abstracts, sign-off
     - -1.418 after the trees, -2.001 routed estimate, -4.719 routed
     - -36.3 after the trees
     - -1.519
     - 525
     - 892 router markers, 40 DRC, 1 LVS short
     - 643,319 routed
     - ``core_third_pass.rst``
   * - core pins opposite their pads, chip on the clock-tree stand-in
     - 04b1456
     - trees and repair, chip detailed route
     - -1.350 after the trees
     - -16.1
     - -0.440 (slow), -0.230 (fast)
     - 
     - 
     - 
     - ``chip_pins.rst``
   * - pair sum chain, every gate of the pairs named
     - 94fd8f9
     - detailed placement
     - -0.959
     - -4.468
     - not repaired
     - 
     - 
     - 
     - ``pair_sum_chain.rst``
   * - pair sum chain, only the chain's gates named
     - 971b45e
     - detailed placement
     - -0.113
     - -0.217
     - not repaired
     - 
     - 
     - 554,023 placed
     - ``pair_sum_chain.rst``
   * - copy hold registered and reset stages, placement only
     - eb79651
     - detailed placement
     - -0.022 placement estimate
     - 
     - 
     - 
     - 
     - 508,908 at the scan stage
     - ``core_copy_hold_reset.rst``
   * - third pass's flow rebuilt, 8 threads, repair at global route tried
     - 60d9bd4
     - global route, stopped on 10 violations
     - -2.127 routed estimate
     - -186.3
     - 
     - 525
     - 
     - 
     - ``core_fourth_pass.rst``
   * - pass A, flow changes on the third pass's RTL
     - 1622c14
     - global route, stopped on 1 violation
     - -3.375 routed estimate
     - -259.8
     - 
     - 2,548
     - 
     - 
     - ``core_fourth_pass.rst``
   * - pass B1, pair sum chain and pins opposite their pads
     - 22a3924
     - global route
     - -1.836 routed estimate
     - -207.1
     - -1.154 (both corners)
     - 159
     - 6,098 router markers after 5 passes, stopped
     - 
     - ``core_fourth_pass.rst``
   * - pass B2, with the copy hold and reset stages, link tree padded to its latest sink
     - 17a856d
     - global route, stopped by hand
     - -8.034 before repair
     - -814.3
     - 
     - 4,039
     - 
     - 
     - ``core_fourth_pass.rst``
   * - pass B3, link tree padding reverted
     - a0cf37a
     - global route, stopped by hand
     - -8.991 before repair
     - -927.5
     - 
     - 4,435
     - 
     - 
     - ``core_fourth_pass.rst``
   * - pass B4, two via columns under the TopMetal1 straps
     - b3e6685
     - global route
     - -4.247 after timing repair
     - -464.8
     - -0.957 (both corners)
     - 1,625
     - 
     - 510,766 at the scan stage
     - ``core_fourth_pass.rst``
   * - pass B6, B4 with rst_n delayed at its pin in shift (dropped)
     - b3e6685 with flow/scripts/shift_hold.tcl edited, not kept
     - global route, stopped by hand
     - -4.209 before repair
     - -442.8
     - 
     - 1,674
     - 
     - 
     - ``core_fourth_pass.rst``
   * - pass C1, link mux at its tree's top, rst_n nets held in shift
     - 697664a (before the commit)
     - global route, stopped by hand
     - -2.246 after timing repair (output bus with both corners)
     - -122.2
     - -1.038 (both corners)
     - 35
     - 
     - 
     - ``core_fifth_pass.rst``
   * - pass C2, C1 with the BIST gate at its branch's top and the output bus per corner
     - 697664a
     - global route, crashed in its last repair round
     - -2.652 after timing repair
     - -198.8
     - 0.000
     - 23
     - 
     - 
     - ``core_fifth_pass.rst``
   * - pass C3, SRAM lead 0.80 ns, repair at 40% of the slew limit
     - 8118978 (before the commit)
     - global route, stopped by the stage's report
     - -3.632 after repair
     - -112.2
     - 0.000
     - 24
     - 
     - 
     - ``core_fifth_pass.rst``
   * - pass C4, the 40% aim moved to the repair after the trees
     - 8118978 (before the commit)
     - global route, stopped by hand
     - -2.674 after the electrical rounds
     - -178.4
     - -0.246
     - 133
     - 
     - 
     - ``core_fifth_pass.rst``
   * - pass C5, C3's trees with the repair at the slew limit
     - 8118978
     - global route (not routed in detail: 2,256 overflow after repair)
     - -2.434 after repair
     - -106.6
     - -0.001
     - 24
     - 
     - 
     - ``core_fifth_pass.rst``
   * - pass D1, phase unit in the east area
     - 50a4716 (before the commit)
     - clock trees, legalization failed
     - -3.420 at detailed placement
     - 
     - 
     - 
     - 
     - 
     - ``core_fifth_pass.rst``
   * - pass D2, code generator in the east area
     - 50a4716
     - global route
     - -1.631 after repair
     - -65.8
     - 0.000
     - 46 (55 after repair)
     - 
     - 
     - ``core_fifth_pass.rst``
   * - pass D3, D2 with the SRAM leaves padded by their capture registers and the setup repair buffering
     - d7b21b8
     - global route
     - -1.619 after repair
     - -41.2
     - -0.139
     - 42 (64 after repair)
     - 
     - 
     - ``core_fifth_pass.rst``
   * - pass E1, Booth multipliers (not kept)
     - d7b21b8 with SYNTH_ARGS = -booth
     - global placement, stopped (RSZ-2008)
     - 
     - 
     - 
     - 
     - 
     - 26,343 cells, 51.92%
     - ``core_fifth_pass.rst``
   * - pass D4, D3 with the region memories on a branch of their own
     - adb9343
     - global route
     - -1.668 after repair
     - -42.0
     - 0.000
     - 47 (56 after repair)
     - 
     - 
     - ``core_fifth_pass.rst``
   * - pass E2, whole flow with spare flops on leaves with room
     - 7c30787
     - global route, stopped
     - -1.425 before repair
     - -175.3
     - 
     - 63
     - 
     - 
     - ``core_sixth_pass.rst``
   * - pass E4, two spare flops over a leaf's fanout
     - 3992828 with the fanout allowance
     - global route, stopped (72 fanout violations)
     - -1.163 after the electrical repair
     - -158.8
     - 
     - 
     - 
     - 
     - ``core_sixth_pass.rst``
   * - pass E5, product registers pulled, no rebuffering at global route
     - fc57ca4
     - global route
     - -1.023 after repair
     - -59.6
     - 0.000
     - 43 (59 after repair)
     - 
     - 
     - ``core_sixth_pass.rst``
   * - pass E5, detailed route and sign-off
     - fc57ca4
     - final, ``signoff run`` (SIGNOFF FAIL)
     - -1.92 (sign-off), -1.128 (own, each corner alone)
     - -171.1 (sign-off)
     - -0.088 (shift)
     - 29 router markers
     - clean
     - 659,490
     - ``core_sixth_pass.rst``
   * - pass F1, slow wire capacitance x1.3
     - 5104bf5
     - global route, stopped (EST-0104)
     - -4.089 before repair
     - -445.9
     - 
     - 
     - 
     - 
     - ``core_seventh_pass.rst``
   * - pass F2, x1.12 and x0.88, repair margin 20%
     - 5104bf5 with the scaling changed
     - global route, stopped (EST-0104)
     - -2.302 before repair
     - -239.3
     - 
     - 
     - 
     - 
     - ``core_seventh_pass.rst``
   * - pass F3b, no scaling, no margin, antenna repair reported
     - ced9705's parent with margin 0
     - global route
     - -5.588 after the antenna repair (-2.566 before it)
     - -206.7
     - -0.010
     - 
     - 
     - 
     - ``core_seventh_pass.rst``
   * - pass F4, no antenna repair at global route
     - ced9705
     - global route
     - -1.668 after repair
     - -84.0
     - 0.000
     - 138
     - 
     - 
     - ``core_seventh_pass.rst``
   * - pass F4, detailed route, partial sign-off
     - ced9705
     - final, ``signoff run --only`` (PARTIAL)
     - -2.94 (sign-off), -2.602 (own, each corner alone)
     - -194.6 (sign-off)
     - met
     - 158 router markers
     - not run
     - 
     - ``core_seventh_pass.rst``
   * - chip around pass F4, sign-off without DRC
     - 3751c50
     - chip GDS, ``signoff run --only`` all but drc
     - +0.229 chip, by the core's model; -2.602 flat, inside the core
     - 
     - +0.328 by the model; -0.014 flat, inside the core
     - 0
     - 11,268, all inside the core (before the ``ring_cs_n`` delay)
     - 283 (chip cells)
     - ``chip_second_build.rst``
   * - pass F6, detailed route and sign-off
     - c598158
     - final, ``signoff run --record`` (FAIL, 20 passed)
     - -2.096 (sign-off), -1.611 at global route after repair
     - -249.6 (sign-off)
     - met; removal -0.463 in shift
     - 18
     - 6 markers (101 router markers after the diode rounds)
     - 691,849
     - ``core_eighth_pass.rst``
   * - pass F7, chain gates in the channels
     - 57338a7
     - detailed route (stopped in the first diode round)
     - -1.620 at global route after repair
     - -73.4
     - 0.000
     - 24
     - 6 router markers (3 in a pin band)
     - 
     - ``core_ninth_pass.rst``
   * - pass F8, chain gates in the sums strip
     - bb3d84e
     - final, ``signoff run --record`` (OPEN, 26 passed)
     - -1.363 (sign-off), -1.550 (own, each corner alone), -0.967 at global route after repair
     - -129.3 (sign-off)
     - +0.042 (sign-off)
     - 0
     - 0 (router, three diode rounds, sign-off)
     - 693,661
     - ``core_ninth_pass.rst``
   * - pass F8, ECO stage (not kept)
     - bb3d84e
     - ECO on sign-off's extraction
     - -1.046 (own, each corner alone)
     - -70.9
     - 0.000
     - 63 entries (ECO's own global route)
     - 36 router markers
     - 
     - ``core_ninth_pass.rst``
   * - chip around pass F8, sign-off without DRC
     - fad6fd1
     - chip GDS, ``signoff run --only`` all but drc
     - +0.173 chip, by the core's model; -1.550 flat, inside the core
     - 
     - +0.161 by the model; met flat
     - 0
     - 
     - 
     - ``core_ninth_pass.rst``
   * - pass F9, release run (``make signoff --record``, clean clone)
     - 8949a61
     - final, ``signoff run --record`` (OPEN, 25 passed)
     - -1.155 (sign-off), -1.452 (own, each corner alone), -1.413 at global route after repair (fitted layer values)
     - -27.7 (sign-off)
     - -0.0004 (sign-off, shift), -0.048 (own, shift)
     - 1 edge (first route)
     - 0 (router, three diode rounds, sign-off)
     - 696,853
     - ``core_tenth_pass.rst``
   * - pass F9, ECO stage (not kept)
     - 8949a61
     - ECO on sign-off's extraction
     - -1.928 (own, each corner alone); -1.278 on its repair before the reroute
     - -65.5
     - 0.000
     - 
     - 51 router markers
     - 
     - ``core_tenth_pass.rst``
   * - chip around pass F9, release run
     - 8949a61
     - chip GDS, ``signoff run --record`` (OPEN, 26 passed)
     - +0.112 chip, by the core's model
     - 
     - +0.090 by the model
     - 0
     - 0 (sign-off DRC, 863 rules)
     - 283
     - ``core_tenth_pass.rst``
   * - pass F10, trees change and second hold repair (``make signoff --record``, clean clone)
     - 86cb927
     - final, ``signoff run --record`` (FAIL, 24 passed: parasitics on one net that the extraction misreads, and the clocks row had nothing left to cover)
     - -1.264 (sign-off), -1.543 (own, each corner alone), -1.314 at global route after repair
     - -34.4 (sign-off)
     - -0.286 (sign-off, shift), -0.015 (sign-off, func)
     - 1 edge (first route)
     - 0 (router, three diode rounds, sign-off)
     - 698,306
     - ``core_eleventh_pass.rst``
   * - pass F10, ECO stage (not kept)
     - 86cb927
     - ECO on sign-off's extraction
     - -2.138 (own, each corner alone); -1.351 on its repair before the reroute
     - -100.6
     - 0.000
     - 
     - 125 router markers
     - 
     - ``core_eleventh_pass.rst``
   * - chip around pass F10
     - 86cb927
     - chip GDS, ``signoff run --record`` (OPEN, 26 passed)
     - +0.121 chip, by the core's model
     - 
     - +0.088 by the model
     - 0
     - 0 (sign-off DRC, 863 rules)
     - 283
     - ``core_eleventh_pass.rst``
   * - useful skew trials on pass F10's trees (not kept)
     - e82d529 with the step
     - global route, 4 threads
     - -2.086, -3.204 and -2.254 (three trials)
     - -72.9 and -80.2
     - 0.000
     - 
     - 
     - 
     - ``core_eleventh_pass.rst``
   * - open net repair on pass F10's detailed route
     - e6d43f2 (the stage's new part)
     - detailed route, 8 threads
     - 
     - 
     - 
     - 
     - 0 router markers, 0 open nets on sign-off's extraction
     - 
     - ``core_eleventh_pass.rst``
   * - pass F11, open nets routed again, ECO without setup repair (``make signoff --record``, clean clone, pass F10's unchanged stages reused)
     - e6d43f2
     - final, ``signoff run --record`` (OPEN, 26 passed)
     - -1.264 (sign-off), -1.543 (own, each corner alone)
     - -34.4 (sign-off)
     - -0.286 (sign-off, shift), -0.015 (sign-off, func)
     - 1 edge (pass F10's first route)
     - 0 (router, sign-off); 0 open nets
     - 698,306
     - ``core_eleventh_pass.rst``
   * - pass F11, ECO stage (not kept)
     - e6d43f2
     - ECO on sign-off's extraction
     - -1.553 (own, each corner alone)
     - -122.9
     - 0.000 in every mode and corner
     - 
     - 120 router markers
     - 
     - ``core_eleventh_pass.rst``
   * - retiming of the weight lanes, the CORDIC's last X step and the ambient share (reverted)
     - 21308e8
     - floorplan, stopped at 53.78% of the rows
     - 
     - 
     - 
     - 
     - 
     - 458,918 at synthesis (448,888 before)
     - ``core_twelfth_pass.rst``
   * - ECO trials on pass F11's detailed route, changed nets routed without layer adjustments
     - 0f4ca9b (trial 2)
     - ECO on sign-off's extraction (not kept, 1 net over the antenna ratio)
     - -1.505 (own, each corner alone)
     - -89.4
     - -0.006 (own, shift, fast)
     - 1 cell in the ECO's global route
     - 0 router markers
     - 
     - ``core_eleventh_pass.rst``
   * - pass F12, ECO that sizes drivers instead of repair_design (``make signoff --record`` in pass F11's clone, its stages to the detailed route reused)
     - 3d99e0e
     - final, ``signoff run --record`` (OPEN, 26 passed)
     - -1.248 (sign-off), -1.527 (own, each corner alone)
     - -31.1 (sign-off)
     - +0.048 (sign-off)
     - 1 edge (pass F10's first route)
     - 0 (router, sign-off); 0 open nets
     - 698,811
     - ``core_twelfth_pass.rst``
   * - pass F13, the mended RTL (output FIFO's clear, BIST fail bits), every stage from synthesis on a clean clone
     - 1e77e7c
     - final, sign-off of both levels (core FAIL, 24 passed)
     - -5.173 (sign-off), -6.309 (routed estimate)
     - -103 (sign-off)
     - +0.048 (sign-off)
     - 31 edges (first route)
     - 190 (router, after the ECO); sign-off 69 markers, 15 shorts, 3 LVS shorts; DRC clean
     - 697,900
     - ``core_thirteenth_pass.rst``
   * - pass F11's netlist built again on this machine, to the global route (4 threads)
     - 032ae5b
     - global route, timing repair
     - -1.291 (routed estimate, as pass F11)
     - -98.8
     - -0.086
     - 1 edge (as pass F11)
     - 
     - 
     - ``core_thirteenth_pass.rst``
   * - pass F14 trial B: weight lanes held in boxes 96 x 280 um beside the sums strip
     - 6ebc0d3 with its placement scripts changed
     - global route
     - -7.103 (first route)
     - -927.5
     - -1.794
     - 4,590 edges (first route)
     - 
     - 
     - ``core_fourteenth_pass.rst``
   * - pass F14 trial C: the same boxes 96 x 360 um
     - 6ebc0d3 with its placement scripts changed
     - global route
     - -9.557 (first route)
     - -2,205.8
     - -2.155
     - 8,265 edges (first route)
     - 
     - 
     - ``core_fourteenth_pass.rst``
   * - pass F14 trial D: the four lanes north of the banks
     - 6ebc0d3 with its placement scripts changed
     - global route
     - -9.004 (first route)
     - -3,618.3
     - -2.299
     - 13,993 edges (first route)
     - 
     - 
     - ``core_fourteenth_pass.rst``
   * - pass F14 trial H: the lanes' boxes as a seed, routability-driven placement from it, the capture registers between the region memories
     - 6ebc0d3 with its placement scripts changed
     - global route
     - -3.836 (first route)
     - -389.9
     - -1.871
     - 242 edges (first route)
     - 
     - 
     - ``core_fourteenth_pass.rst``
   * - pass F14: the lanes' boxes as a seed only (trial I)
     - 7def3d6
     - global route, timing repair
     - -1.812 (routed estimate), -1.786 (first route)
     - -128.6
     - 0.000
     - 0 edges (first route)
     - 
     - 
     - ``core_fourteenth_pass.rst``
   * - pass F14 with the ECO of 3a6ee21: the ECO kept, its antenna gates sized up; the chip with buffers at the core's output bus pins
     - 3a6ee21
     - core and chip sign-off
     - -1.503 (sign-off), -1.813 (flow)
     - -28.55 (sign-off)
     - +0.055
     - 0 edges (first route)
     - 0 (core sign-off)
     - 673,373
     - ``core_fourteenth_pass.rst``
   * - pass F15: pass F14's route with the ECO of a69926b (weak gates on failing paths sized up, 23 registers clocked late)
     - a69926b
     - core and chip sign-off
     - -0.910 (sign-off), -1.287 (flow)
     - -14.64 (sign-off)
     - +0.046
     - 0 edges (pass F14's first route)
     - 0 (core sign-off)
     - 674,382
     - ``core_fifteenth_pass.rst``
   * - pass F16: a clean build of 63e859d from synthesis; the ECO routes the nets on the detailed route's markers anew and buffers an SRAM output over its limit
     - 63e859d
     - core and chip sign-off
     - -0.761 (sign-off), -1.120 (flow)
     - -12.39 (sign-off)
     - +0.049
     - 0 edges (first route)
     - 0 (core sign-off)
     - 674,080
     - ``core_sixteenth_pass.rst``
   * - pass F17 (trial, not recorded): pass F16's detailed route through the ECO that lists pins near a limit without OpenSTA's violator filter, the derated timing views and the chip's delay cell on ring_din
     - 6766b16
     - core sign-off, chip, own checks
     - -0.761 (sign-off), -1.121 (flow)
     - -12.29 (sign-off)
     - +0.049
     - 0 edges (pass F16's route)
     - 0 (core sign-off)
     - 674,150
     - ``core_seventeenth_pass.rst``
