Fireworm-DPP specification
==========================

Fireworm-DPP is the depth pixel processor of an indirect time-of-flight
safety scanner. It sits beside an 80 x 64 SPAD array, receives each pixel's
four tap counts over a source-synchronous link, accumulates them over the
subframes of a frame under a pseudo-noise phase code, removes ambient and
foreign-sensor light region by region, and sends a 12-bit depth and an 8-bit
log amplitude for every pixel. It is built in IHP SG13G2 with a core clock of
117.5 MHz, about 31,000 standard cells and 12 SRAM macros, as a hardened core
(``fireworm_core``) inside a ring of 67 pads (``fireworm_chip``).

The ports, the ring map, the resets and what happens where requests meet are
given in the interface description. This page gives the function bit by bit,
the pipeline, the clocks, the floorplan and the budgets behind them.

Function
--------

The reference model in ``model/`` computes exactly what is written here, from
input beats to output beats. Where this page and the model differ, both are
wrong until they agree.

Frames and pixels
~~~~~~~~~~~~~~~~~

Let S be the effective ``subframes`` setting (3 if the field is below 3).
A frame is S subframes of 5,120 beats. In subframe s (0 to S-1), beat p is
pixel p, with raw tap counts n0 to n3 (4 bits each, ``n_k =
link_data[4k+3:4k]``).

- row = p div 80, column = p mod 80
- region r = 10 (row div 8) + (column div 8), 0 to 79
- tap bank = p mod 10, bank address = p div 10

PN code
~~~~~~~

The code generator is a 16-bit Fibonacci LFSR, as the pseudo-random sequence
generator of "VLSI Testing", chapter 5, section Built-in Self-test. Its state
Q is loaded with ``lfsr_seed`` at frame start (0xFFFF if the seed is 0) and
steps once at each subframe boundary::

    Q' = {Q[14:0], Q[15] ^ Q[13] ^ Q[12] ^ Q[10]}

The polynomial x^16 + x^14 + x^13 + x^11 + 1 is primitive, so the period is
65,535. The chip c_s of subframe s is Q[15] after s steps.

The orthogonal chip is the PN chip with its sign alternated every subframe,
o_s = c_s XOR (s mod 2).

Demodulation
~~~~~~~~~~~~

When c_s is 1 the demodulator swaps tap 0 with tap 2 and tap 1 with tap 3:
d_k = n_(k XOR 2) if c_s = 1, else d_k = n_k.

Tap accumulation
~~~~~~~~~~~~~~~~

Each pixel has four 16-bit tap sums, one 64-bit word at its bank address
with tap k in bits 16k+15 to 16k::

    A_k = d_k(0) + d_k(1) + ... + d_k(S-1)

Subframe 0 writes d_k without adding. With S at most 4,095 and counts at most
15, A_k is at most 61,425, so it never wraps and there is no saturation.

Region sums
~~~~~~~~~~~

Two sums are kept for each region, over the region's 64 pixels:

- common-mode: CM = sum of (n0 + n1 + n2 + n3), over subframes 0 to S-2
- residual: RES = sum of o'_s ((d0 - d2) + (d1 - d3)), over subframes 0 to
  W-1, where W = 2 floor((S-1)/2) is the largest even number of subframes
  before the last, and o'_s is +1 for even s and -1 for odd s

Written against the raw counts, the residual term is the orthogonal chip
(+1 for o_s = 0, -1 for o_s = 1) times (n0 - n2) + (n1 - n3); both forms are
equal. The sensor's own light adds the same (d0 - d2) + (d1 - d3) to every
subframe, so over an even window it cancels exactly, for any seed. Light that
is equal on all taps (ambient) gives zero too. A foreign sensor's light on an
unrelated code does not in general cancel, and RES measures it. With a
window of two subframes (S = 3 or 4), the two codes agree on the window's
alternation for about half of all seed pairs, and RES is then 0 although
foreign light is present. Longer windows miss less often.

CM is at most 64 x 60 x 4,094 = 15,720,960 < 2^24, and the magnitude of RES is at most
64 x 30 x 4,094 < 2^23. Each is stored as a 32-bit word, RES in two's
complement. The first access of a region in subframe 0 writes without adding.

Ambient share
~~~~~~~~~~~~~

At the last subframe each region gets one ambient share, a 16-bit count that
is taken from each of its pixels' tap sums. The sum before the clamp needs
27 bits::

    X     = min(2^24 - 1, CM + (|RES| << foreign_shift))
    share = min(65535, (X * ambient_gain) >> 22)

For pure ambient light the share per tap over a whole frame is CM S / (256
(S - 1)), so you set ``ambient_gain`` to about 2^14 S / (S - 1) (0x6000 for
S = 3, 0x4000 for large S). ``foreign_shift`` adds the foreign light, as
measured by the residual, to what is subtracted.

Weights
~~~~~~~

For each pixel of the last subframe and each tap k::

    v_k = A_k - share if A_k > share, else 0
    y_k = min(65535, (v_k * tap_weight_k) >> 11)

Phase and amplitude
~~~~~~~~~~~~~~~~~~~

I = y0 - y2 and Q = y1 - y3, both 17-bit signed. The phase unit runs CORDIC
vectoring with N = ``CORDIC_ITERATIONS`` iterations on X, Y (two's complement,
2 fractional bits, 22 bits wide, which never overflows) and a 20-bit angle Z
(2^20 is one turn, taken modulo 2^20):

- if I >= 0: X = 4 I, Y = 4 Q, Z = 0; else X = -4 I, Y = -4 Q, Z = 2^19
- for i = 0 to N-1: if Y >= 0, X, Y, Z become X + (Y >>> i),
  Y - (X >>> i), Z + a_i; else X - (Y >>> i), Y + (X >>> i), Z - a_i

Here >>> is an arithmetic shift (rounding towards minus infinity), and
a_i = round(2^20 atan(2^-i) / 2 pi): 131072, 77376, 40884, 20753, 10417,
5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1 for i = 0 to 17.

The outputs are::

    M      = X after N iterations (X never decreases, so M >= 0)
    phase  = ((Z + 128) >> 8) mod 4096
    d      = (phase - phase_offset) mod 4096
    depth  = min(4095, (d * depth_gain) >> 11)
    logamp = 0 if M = 0, else 8 e + f, with e = floor(log2 M) and
             f = ((M << 3) >> e) mod 8

``out_data`` is {logamp, depth}. logamp is at most 159. A pixel whose taps
are all at or below the share has I = Q = 0, logamp 0 and a depth that
carries no information (phase 1136, the sum of the a_i): read depth only
where logamp is above a threshold of your own. Because the shifts round
down, M is biased up by up to N quarter units, and very short vectors can
have a phase error of many steps.

Pipeline
--------

Every unit is in the core domain except the two halves of the FIFOs, the
output registers and the ring's shift register.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Work
   * - ``link_rx``
     - captures ``link_valid``, ``link_frame`` and ``link_data`` beside the
       west pads, stamps each beat with an 8-bit free-running link cycle
       count, and writes {frame, data, stamp} into an 8-entry asynchronous
       FIFO with Gray pointers. The core reads one entry per cycle when
       the FIFO is not empty, and holds it one more cycle in a look-ahead
       register before the code generator
   * - ``code_gen``
     - tracks the frame (pixel, subframe, idle), loads ``subframes`` and
       ``lfsr_seed`` at frame start, steps the LFSR, and tags each beat with
       its pixel, c_s, and the flags first, last, common-mode window,
       residual window and parity
   * - ``demod``
     - swaps the taps by c_s
   * - ``tap_accum``
     - read-modify-writes the ten banks; on the last subframe sends the four
       tap sums down
   * - ``estimator``
     - adds each region run of eight pixels in registers and makes one
       read-modify-write of each region memory per run; on the last
       subframe reads the region's sums ahead of its run, computes the share,
       subtracts it and applies the weights
   * - ``phase_amp``
     - CORDIC, calibration and log
   * - ``out_framer``
     - writes {frame, depth beat, stamp} into a 16-entry asynchronous FIFO,
       releases each entry in the link domain when the link count equals its
       stamp plus ``RELEASE_CYCLES``, drops entries that are late, and drives
       the output registers and ``out_clk``. A link stop, a BIST start and
       the soft resets empty the FIFO by a clear request that the link side
       takes through a synchronizer and answers once it has popped every
       word
   * - ``cfg_ring``
     - the ring, the settings handshake and the staging register
   * - ``mbist``
     - March C- and the functional-pin check on all 12 macros

A frame-start bit travels with the first beat of every frame through
``code_gen``, ``demod``, ``tap_accum``, ``estimator`` and ``phase_amp``, and
each unit loads its own fields from staging when the bit reaches it: the code
generator ``subframes`` and ``lfsr_seed``, the estimator ``ambient_gain``,
``foreign_shift`` and the four weights, the phase unit ``phase_offset`` and
``depth_gain``. Each unit sends only what the next one needs, so beats of
subframes before the last end at the estimator, but the frame-start bit goes
on to the phase unit.

The copy into staging must not land while a frame start is on its way
through these units. Each unit registers a flag for the frame start that it
holds, and the ring's logic registers the OR of the flags beside the staging
register, so the copy sees a frame start two cycles after a unit holds it.
The link receiver makes up for the two cycles: it flags a frame-start beat
from the cycle in which the beat is at the head of the input FIFO, and the
look-ahead register holds every beat one cycle longer before the code
generator. Counted from cycle A, in which the frame-start beat is at the
FIFO head, the frame start passes the units as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Cycles
     - Unit
     - Loads from staging
   * - A, A+1, A+2
     - ``link_rx``
     - none (FIFO head, fetch register, look-ahead register)
   * - A+3
     - ``code_gen``
     - ``subframes`` and ``lfsr_seed`` at edge A+3
   * - A+4
     - ``demod``
     - none
   * - A+5 to A+8
     - ``tap_accum``
     - none
   * - A+9 to A+12
     - ``estimator``
     - ``ambient_gain`` and ``foreign_shift`` at edge A+9, the weights at
       edge A+10
   * - A+12 to A+21
     - ``phase_amp``
     - ``phase_offset`` and ``depth_gain`` at edge A+13

Each unit's flag is 1 in the cycle after each cycle listed for it, and the
ring's hold register one cycle later, so the hold lasts from cycle A+2 to
A+23. A copy lands at the edge after the cycle that decides it, so no copy
lands at edges A+3 to A+24, and every load of the frame, from edge A+3 to
A+13, sees the same staging register. A copy that lands at edge A+2 or
earlier is used by the whole frame. Frame starts less than 23 cycles apart
hold the copy until the burst ends.

Tap banks
~~~~~~~~~

Pixel p is read at edge t (address and read enable registered at the macro),
its word is captured at edge t+1 in a register beside the macro's pins with
no logic between, the sum is registered at edge t+2 and written at edge t+3.
The next access to a bank is ten pixels later, so no bypass is needed.
Banks 2k and 2k+1 form a pair with one adder and one write-data register in
the channel between them. Their pixels arrive in different cycles, so the
adder is never asked twice at once.

The estimator registers the sum of each pixel at edge t+3, from ``t_sum``,
which has no register in the tap accumulator. The pairs pass the sum along
the column as a chain. Each pair ORs its sum register into a 64-bit bus from
the pair before when the beat is its own, and passes the bus on. Pairs 0 and
1 form the south half of the chain and pairs 4, 3 and 2 the north half, and
one OR joins the halves beside the estimator's sum register, which the
placer puts at the height of the channels of pairs 1 and 2. One bus
therefore runs north or south along the column's east side at any height.
The AND and OR of each pair stay in the pair's module through synthesis, so
that they keep the pair's name and are placed in its channel.

Region memories
~~~~~~~~~~~~~~~

Raster order brings eight consecutive pixels of one region, and the region
comes back 80 pixels later. The estimator adds a run's eight contributions in
registers and makes one read-modify-write per run of each memory whose sum
covers the subframe: the read at the run's pixel 3 and the write after its
pixel 7. In the last subframe the estimator reads both sums of the next run's
region at pixel 1 of the current run, so the share is ready before the run's
first pixel. This read-ahead is made in every run of the last subframe except
its last, and in the last run of the subframe before, and in no other run, to
save power. A region memory therefore sees at most two reads and one write in
a run (in the last run before the last subframe), and never a read and a
write in one cycle.

BIST path
~~~~~~~~~

The BIST controller drives each macro's ``A_BIST_*`` pins; the functional
pins carry no test multiplexer. ``A_BIST_CLK`` comes from a branch of
``core_clk`` that a clock gate opens only during BIST. Read data returns
through the functional capture registers to the pair's sum register. Since a
March or functional-pin read expects a word of all ones or all zeros, each
pair reduces that register to two bits beside it (all ones, all zeros), and
only those ten bits cross to the controller in the east strip, where they
are compared with the expected background. For the functional-pin check, the address and
write-data registers in front of each macro take a test value under a select
from the controller.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - pad, south
     - 8.51 ns (117.5 MHz); 50 ns in ``shift``
     - the pipeline, the core halves of the FIFOs, BIST, the staging
       register
   * - ``link_clk``
     - pad, west
     - 10.0 ns
     - capture registers, link count, FIFO write side, output FIFO read side
       and output registers
   * - ``out_clk``
     - core port, east
     - generated from ``link_clk``
     - forwarded beside the output registers
   * - ``ring_clk``
     - pad, north
     - 100 ns
     - shift register, edge count, held settings

The three source clocks are asynchronous. Every crossing is one of these:
a two-flop synchronizer of a single bit (reset releases, request,
acknowledge, the output FIFO's clear request and drained acknowledge,
``bist_done``, ``link_lost``), a Gray
pointer through a two-flop synchronizer, or held data (FIFO words, the held
settings, the BIST fail bits) whose use is qualified by a synchronized bit
from its own domain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - Clocks
     - Runs
   * - ``func``
     - 0
     - all four
     - normal processing
   * - ``shift``
     - 1
     - ``core_clk`` at 20 MHz
     - eight scan chains; every register is clocked from the ``core_clk`` pad
       through the test clock muxes; ``scan_en`` (on ``link_valid``) is free
   * - ``bist``
     - 0
     - all four
     - memory BIST at the core clock

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with
the test enable on ``scan_en``. Test clock muxes are behind ``clock_mux``,
synchronizers behind ``sync_2ff`` and the core's reset stages behind
``reset_stage``.

The clock trees are balanced but for the SRAMs' early branch (section SRAM
read and hold budgets) and one exception made after routing. A register
that misses setup by more than 0.8 ns, and whose own outgoing paths
keep at least 1 ns beyond the delay, is clocked later through a delay cell
between its leaf net and its clock pin (about 0.3 or 0.6 ns at the slow
corner). The same cell stands on its scan input, so that the chain's shift
hold is kept. On the current layout these are 20 registers of CORDIC
stages 3, 4 and 7 and of weight lane 0's product. None of them is a port
register or an SRAM's capture register.

Reset release
~~~~~~~~~~~~~

``rst_n`` is released in each domain through a two-flop synchronizer, and
``core_soft_reset`` asserts at the input of the core's synchronizer.
``link_soft_reset`` resets the link receiver's core side through its stage,
and with it the input FIFO. Neither soft reset reaches a register of the
link domain's output side: they empty the output FIFO through its clear
request, so the output registers change only at ``link_clk`` edges. In the core the synchronizer's output
(``core_reset_n``) drives no unit directly. It clears a one-flop stage in
each unit, placed in the unit's own area, and each stage resets only the
flops of its unit. A stage asserts at once with ``core_reset_n`` and
releases one ``core_clk`` edge after it, so its reset net is short and its
release is a path of one cycle from one flop. Every stage takes
``core_reset_n`` itself, so every core unit leaves reset at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Stage
     - Area
     - Resets
   * - ``u_link_rx.u_reset_stage``
     - west strip
     - the link receiver's core side and the input FIFO's read side
   * - ``u_code_gen.u_reset_stage``
     - west strip
     - the code generator
   * - ``u_demod.u_reset_stage``
     - west strip
     - the demodulator
   * - ``u_tap_accum.u_reset_stage``
     - west strip
     - the bank count and the beat pipeline of the tap accumulator
   * - ``u_tap_accum.u_pair0.u_reset_stage`` to ``u_pair4``
     - channels 0 to 4
     - each pair's read and write control
   * - ``u_estimator.u_region_reset_stage``
     - north end
     - the region memories' pin registers, the run logic and the ambient
       share
   * - ``u_estimator.u_reset_stage``
     - east strip
     - the estimator's beat pipeline
   * - ``u_phase_amp.u_reset_stage``
     - west strip
     - the phase unit
   * - ``u_out_framer.u_reset_stage``
     - east strip
     - the framer's link-stop and drop registers
   * - ``u_cfg_ring.u_reset_stage``
     - east strip
     - ``link_lost``
   * - ``u_mbist.u_reset_stage``
     - east strip
     - the BIST controller
   * - ``u_control_reset_stage``
     - east strip
     - ``flush`` and the ``bist_start`` edge detector

Edges are counted from the first ``core_clk`` edge after ``rst_n`` rises,
or after the copy that clears ``core_soft_reset``, as edge 1. ``rst_n`` is
timed against ``core_clk``, and the soft reset comes from a core register,
so neither meets a synchronizer's first stage at an undecided time.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Registers
     - Released after edge, ``rst_n``
     - Released after edge, ``core_soft_reset``
   * - staging register, the core half of the handshake, the output
       FIFO's write pointer and clear request, and the BIST fail bits
     - 2
     - not reset
   * - ``core_reset_n`` (stages only)
     - 2
     - 2
   * - every core unit, through its stage
     - 3
     - 3
   * - input FIFO read side, through its own synchronizer after the
       unit's stage
     - 5, or two edges after the link domain's release if that is later
     - 5
   * - output FIFO writer, once the link side reports the FIFO drained
     - about 5 link cycles after the link domain's release
     - about 5 link cycles after the copy

The link and ring domains leave reset two edges of their own clocks after
``rst_n`` rises. In
``test_mode`` every synchronizer and every stage passes ``rst_n`` straight
through, and the soft resets are held off. The stage's multiplexer is a
named cell so that placement keeps it in its unit's area.

Latency
-------

Latency is counted from the rising ``link_clk`` edge that samples an input
beat to the rising ``out_clk`` edge after which its depth beat is on the
pins. It is the same for every beat because the framer releases each beat
at its stamp plus ``RELEASE_CYCLES``. The stamp is the link count in the
cycle after the capture edge k, the release compare runs in cycle k + 29
and the output register loads at edge k + 30, so ``RELEASE_CYCLES`` is 29
for a latency of 30 link cycles. The path up to the release compare must
reach the framer's head register by edge k + 29 in its worst case.

.. list-table::
   :header-rows: 1

   * - Section
     - Core cycles
     - Link cycles
   * - capture register to input FIFO write
     - 
     - 1
   * - input FIFO: two-flop Gray synchronizer with one late edge, and read
     - 4
     - 3.4
   * - look-ahead register
     - 1
     - 
   * - ``code_gen``
     - 1
     - 
   * - ``demod``
     - 1
     - 
   * - ``tap_accum``: address, read, capture, sum
     - 4
     - 
   * - ``estimator``: share, subtraction, weight multiply, clamp
     - 4
     - 
   * - ``phase_amp``: I and Q, ceil(N/2) CORDIC stages, calibration and log
     - 10
     - 
   * - output FIFO write
     - 1
     - 
   * - core pipeline in all (N = 16)
     - 22
     - 18.7
   * - output FIFO: two-flop Gray synchronizer with one late edge, and head
       register
     - 
     - 4
   * - release compare and output register
     - 
     - 1
   * - worst case to the output register
     - 
     - 28.1

The core pipeline may grow to 24 core cycles before a beat misses its
release, so N = 17 or 18 (one more CORDIC stage, 23 core cycles) still fits.
The testbench measures 30 link cycles for every beat, with no spread.

Test
----

Eight scan chains of about equal length are inserted after synthesis,
clocked from the ``core_clk`` pad in ``test_mode``, with lockup latches where
a chain crosses tree branches. No chain ends on a synchronizer's first stage.
Scan inputs are ``link_data[7:0]``, ``scan_en`` is ``link_valid`` and scan
outputs are ``out_data[7:0]``, selected by ``test_mode`` in the core. SRAMs
are not scanned. They are tested by memory BIST, which covers their
functional pins as well as their BIST pins.

Floorplan
---------

The core's ten tap banks stand in one column as five facing pairs. In each
pair the lower bank is mirrored, so both banks face their pins into a channel
between them, which holds only the pair's read registers, adder, write-data
register and their pipeline. Pairs stand back to back, 1.92 um apart, since
closer than 1.8 um the macros' wells break the kit's NW.b and NW.b1 rules. The
two region memories stand on top of the stack, flush with its west side,
facing each other across the region logic's channel, so that the rows east
of them join the east strip. West of the column, a strip of 100 um holds the
link capture registers beside their pins, the input FIFO, the code generator,
the demodulator and the phase unit, and feeds the counts into the five
channel mouths. East of the column, a strip of about 146 um holds the
estimator's per-pixel part, the region statistics, the ring logic, the BIST
controller and the clock muxes, with the output framer along the east edge.
The column leaves the two strips about 250 um between them for all wiring
from north to south, and the phase unit went west because in the east strip
its pipeline took the tracks that the estimator and the pair sums need.
Pins face their pads: the link bus on the west edge, the output bus on the
east edge, the ring and ``test_mode`` on the north edge over the east strip,
and ``core_clk`` and ``rst_n`` on the south edge under the east strip. Each
pin stands opposite the centre of its own pad where its edge allows. The
core floorplan reads the pad ring table and the chip's settings, sizes the
chip's die and places the core in it exactly as the chip floorplan does, and
puts each pin on the track nearest its pad's centre. Pins keep at least
10.08 um apart and stay level with the rows, and the north and south pins
stay over the east strip. Only the power grid and Metal5 signal wires cross
the banks, and the global router is given no Metal4 over them. No wire may
cross a bank from north to south: the clock trees grow one subtree for each
area (each strip, the north and each channel), enter a channel's subtree
through a buffer at its mouth and put their repeaters on paths through the
strips, and a repair buffer joins a channel only if all its loads belong to
that pair.

The core is 1051.68 x 2551.50 um. The pair pitch is 449.82 um, and the
channels are 65.22 um wide (62.92 um at the region memories). The west strip
and each channel are exclusive placement fences, so that no other unit's
logic fills them. The east logic that reads the pairs' registers (the OR
that joins the two halves of the sum chain and the BIST compare) has a fence
of its own, a strip 34 um wide along the banks' east side from
the first channel to the last. The rest of the east strip has no fence.
Each weight lane, from the tap sum registers it reads to its product
register, is seeded in a box of its own beside that strip, and global
placement then opens the boxes and places the east logic once more from the
seed, so that each lane stays in one piece without shutting the other east
logic out of the strip. A signal net that reaches several channels is
buffered at each channel's mouth, so that its tree never runs north to south
through a channel. One sg13g2_decap_8 is fixed every 72 um of each row before
placement, so that rows which the logic fills keep their decap.

The plan put the region memories at the north end of the east strip. They
are 416.64 um wide, so the east strip could not be narrower than about
437 um, and the core then had room for only 39% utilization. On top of the
stack they cost no width, and the east strip is sized by the 52% rule
instead. The region memories see one access in eight cycles, so the longer
wire to them costs no per-pixel path.

Decap cells fill at least 4% of the standard-cell area in every 100 um
window of placed logic, and spare groups (an inverter, a NAND, a NOR, a mux
and a scan flop, with inputs tied) take at least 2% of the cell area, with
every logic cell within 150 um of one. The spare flops are clocked by
``core_clk`` and stay out of the scan chains.

Power
-----

The core's grid has Metal5 straps running east to west over the rows and
across the banks' Metal4 supply pins, and TopMetal1 straps running north to
south, which are the core's supply pins. The chip adds a core ring and
TopMetal2 straps from the five VDD and five VSS pads, joined to the core's
TopMetal1 by vias. Signals use Metal1 to Metal5.

Derived figures
---------------

IR drop
~~~~~~~

The static drop limit is 2% of the supply at 1.25 times the workload's power.
Drop is linear in current, so that equals 1.6% at the workload's power. The
chip level takes 0.6% (pads to the core's TopMetal1) and the core 1.0% (its
TopMetal1 to the cells, fed where the chip's TopMetal2 straps cross it).

SRAM read and hold budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the 512x64 macro's clock-to-``A_DOUT`` is 6.4 to 6.7 ns.
Of the 8.51 ns period, 0.255 ns of uncertainty, a 5% derate on the launch
(0.34 ns) and a scan flop's setup (about 0.25 ns) leave about 0.85 ns, so
``A_DOUT`` drives a register beside the pins with no logic between. The
256x32 macro's 5.1 to 5.4 ns leaves about 2.2 ns, and its data is also
registered first. The macros' input hold is 0.85 ns on ``A_ADDR`` and
1.05 ns on ``A_DIN`` at the slow corner. The macro clock branch is built to
arrive 0.6 to 1.0 ns before the channel registers' clock, which covers most
of that hold and lengthens the read path by the same amount.

CORDIC stages
~~~~~~~~~~~~~

A CORDIC iteration is a sign-controlled add of 22 bits, about 2.8 ns at the
slow corner with the sign's fanout. Two iterations fit a stage of 8.51 ns
less 0.9 ns of margin; three would need 8.4 ns. The phase unit therefore
has ceil(N / 2) CORDIC stages: eight for N = 16, nine for 17 or 18.

FIFO depths
~~~~~~~~~~~

The link delivers at most one beat per link cycle, and the core reads one
per core cycle, 1.175 times faster, so the input FIFO holds at most the
beats written during its synchronizer delay, about four. Eight entries leave
room for one late edge on each side.

In the output FIFO, a beat waits from its write until its release. Its
occupancy at full link rate is the wait of the beat on the shortest path,
``RELEASE_CYCLES`` less that path, plus the three link cycles that the read
pointer needs to return to the writer through its synchronizer. That is
under 10 beats for the pipeline as built. With 16 entries, pauses of the link
clock that add up to at most six link cycles within any 30 link cycles lose
nothing at full rate, as the interface description gives (section Link clock
stop). A longer pause at full rate fills the FIFO and is taken as a link
stop.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The stack is five pairs at a pitch of 449.82 um (119 rows of 3.78 um): two
macros of 191.34 um, a channel of 65.22 um and the 1.92 um gap. The region
memory group on top takes 302.40 um (two macros of 118.78 um, a channel of
62.92 um and the gap), so the core is 5 x 449.82 + 302.40 = 2,551.50 um high.

The width follows from the 52% rule: placed standard cells fill 52% of the
core area that macros (1,600,001 um2) and their keep-outs (10 um at the sides,
3.78 um at the pin edges) leave. At synthesis the cells, with one tie cell
for each tied pin, no synthesis buffers and every flop counted as its scan
twin, take 505,751 um2, which needs 972,598 um2 of rows. A core of
1,051.68 x 2,551.50 um leaves 973,409 um2, which gives 51.96%. With the
partition's margin the core's die is 1,071.84 x 2,574.18 um. These figures
are fixed. The outline was first fixed at RTL freeze as 1,052.16 x
2,532.60 um with the pairs 0.48 um apart. It was set once more when the
first full DRC run found 6,754 NW.b1 markers between the back-to-back
banks, because the 1.92 um gap takes one more row in each pair pitch.

The chip's die is a 3:2 rectangle around the core and its pad ring. The
core's height plus 445 um on each side (pads of
180 um, 140 um for the seal ring and bond pads, 125 um for the core ring)
gives 3,464.18 um, rounded up to 3,465 um on the 3:2 grid, and the die is
2,310 x 3,465 um (8,004,150 um2).

The RTL is frozen with this outline. From the freeze on, a change to the
RTL needs a reason from a report, a review or a failing test, and its
commit names that reason. The first change after the freeze holds the soft
resets off in ``test_mode``, because the scan shift simulation lost two
chains to them. The second change reduces each pair's sum word for the BIST
compare inside the pair (all ones, all zeros) in place of sending all 320
bits to the controller, because the second routing pass's global route
carried 29 of those bits over the banks from north to south (228 overflowed
edges, ``5_1_congestion.rpt``). The compare gives the same fail bits. The
third change passes the pair sums to the estimator through a chain of the
pairs in place of one multiplexer of all five, because the third routing
pass's global route overflowed 525 edges, 458 of them vertical over pair 3's
upper bank and the region memories, with the pair sums among the nets there
(``5_1_congestion.rpt``). ``t_sum`` and its cycle are unchanged. The
second routing pass misses setup at the slow corner by 1.47 ns after the
trees, on the BIST select into the pair adders and on the estimator's weight
lanes and region write data. Whether those paths need an RTL change is
open.

Two more changes come from the sign-off run on the third routing pass. The
fourth change registers each unit's frame-start flag and the hold of the copy
into staging, and lets the link receiver flag a frame start two cycles
early (section Pipeline), because setup missed by 4.72 ns at the slow corner
from ``u_estimator.token_q`` to ``u_cfg_ring.copy_done`` (734 endpoints) on
the OR of the flags across the die. It adds one core cycle to the pipeline.
The fifth change releases the core reset through a stage in each unit
(section Reset release), because recovery missed by 2.44 ns from the core
reset synchronizer to the estimator's registers on one reset net into every
area. Every core unit now leaves reset one ``core_clk`` edge later. The
removal miss of the same run, 0.63 ns on ``rst_n`` into the staging reset
synchronizer, is on the path from the port and is not changed by the RTL.
With both changes the cells at the scan stage take 508,908 um2, 52.28% of
the rows. The layout has been rebuilt since these changes only as far as
detailed placement.

Two more changes come from faults found against the interface description.
The sixth empties the output FIFO by a synchronized clear request in place
of a reset from the core side (section Reset release), because that reset
cleared the link side's synchronizer at once: with ``link_clk`` stopped, the
core flushed the first beats after the restart, and with it running, the
head register and the output registers' inputs changed between
``link_clk`` edges. A link stop now flushes the pipeline for one cycle. The
seventh keeps the BIST fail bits until the end of a 40-cycle setup, because
a run start cleared them while the ring could still show the last run's
``bist_done``. Together they take 428 um2 less than before at the
floorplan, because the output FIFO lost two reset synchronizers.

The bank-pair trial placed and globally routed pair 2 with its real logic at
channel widths from 66.66 um down to 43.98 um. Every width down to 47.76 um
routes with no overflow, and the slack does not change with the width. Area
sets the width: 62.88 um is the narrowest on the row grid that leaves 40% of
the channel's rows free for the clock tree, repair and hold cells, so the
channel was set to 62.88 um (a pair pitch of 446.04 um). With the pairs
1.92 um apart the pitch takes one more row, and the channels are 65.22 um.
The fences keep them for their pair's logic.

Size
~~~~

The CORDIC iteration count moves the size most. At the first synthesis of
the whole core (ORFS, flat, area mapping) the counts were:

.. list-table::
   :header-rows: 1

   * - ``CORDIC_ITERATIONS``
     - Standard cells
   * - 15
     - 30,347
   * - 16
     - 30,772
   * - 17
     - 31,280
   * - 18
     - 31,619

16 comes nearest 31,000 cells and is the setting.
