Fireworm-DPP interface
======================

Fireworm-DPP receives tap counts from an 80 x 64 SPAD array over a
source-synchronous link, and returns one 12-bit depth and one 8-bit log
amplitude for every pixel of a frame. This page gives what you see at the
ports of ``fireworm_chip`` and ``fireworm_core`` and in the configuration
ring. The arithmetic behind each depth beat is in the specification.

Ports
-----

Both levels have the same signal ports with the same names. At the chip
level each one passes through its own pad. The core has no other port.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     - 
     - core clock, 117.5 MHz (20 MHz in scan shift)
   * - ``rst_n``
     - 1
     - in
     - async
     - reset of the whole design, active low, released through a
       synchronizer in each domain
   * - ``link_clk``
     - 1
     - in
     - 
     - forwarded link clock from the sensor, 100 MHz
   * - ``link_valid``
     - 1
     - in
     - ``link_clk``
     - beat present on ``link_data``; ``scan_en`` when ``test_mode`` is 1
   * - ``link_frame``
     - 1
     - in
     - ``link_clk``
     - the beat is the first of a frame
   * - ``link_data``
     - 16
     - in
     - ``link_clk``
     - ``link_data[4k+3:4k]`` is the count of tap k; bits 7 to 0 are the
       scan inputs when ``test_mode`` is 1
   * - ``out_clk``
     - 1
     - out
     - 
     - forwarded copy of ``link_clk`` for the output bus
   * - ``out_valid``
     - 1
     - out
     - ``out_clk``
     - a depth beat is on ``out_data``
   * - ``out_frame``
     - 1
     - out
     - ``out_clk``
     - the depth beat is pixel 0 of its frame
   * - ``out_data``
     - 20
     - out
     - ``out_clk``
     - bits 11 to 0 depth, bits 19 to 12 log amplitude; bits 7 to 0 are
       the scan outputs when ``test_mode`` is 1
   * - ``ring_clk``
     - 1
     - in
     - 
     - configuration ring clock, 10 MHz, free-running
   * - ``ring_cs_n``
     - 1
     - in
     - ``ring_clk``
     - frames a ring access, active low
   * - ``ring_din``
     - 1
     - in
     - ``ring_clk``
     - ring data in
   * - ``ring_dout``
     - 1
     - out
     - ``ring_clk``
     - ring data out
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 selects scan: every register is clocked from ``core_clk``,
       reset synchronizers and the core's reset stages are bypassed

Each clock is within 0.2 % of its nominal frequency.

When ``out_valid`` is 0, ``out_frame`` and ``out_data`` are 0. Outside
``test_mode``, ``link_data`` bits are sampled only with ``link_valid`` at 1.

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Budget
   * - ``link_valid``, ``link_frame``, ``link_data``
     - rising ``link_clk`` at the pin
     - valid from 4.5 ns after the edge (latest) to 1.0 ns after the
       next edge (earliest change)
   * - ``out_valid``, ``out_frame``, ``out_data``
     - rising ``out_clk`` at the pin
     - change between 0 and 4.0 ns after the edge
   * - ``ring_cs_n``, ``ring_din``
     - rising ``ring_clk``
     - valid from 40 ns after the edge
   * - ``ring_dout``
     - rising ``ring_clk``
     - changes at most 40 ns after the edge
   * - ``rst_n``
     - rising ``core_clk``
     - 3.4 ns after the edge

The board drives each input with the equivalent of ``sg13g2_buf_8`` and
loads each output with 5 pF.

Link input
----------

The sensor sends one pixel per beat in raster order: pixel p is at row
p div 80 and column p mod 80, for p from 0 to 5,119. A subframe is 5,120
beats and a frame is S subframes, sent with no separator, where S is the
``subframes`` setting (3 if the field is below 3). The
sensor marks the first beat of a frame with ``link_frame``. ``link_valid``
may be low in any cycle. A beat is taken in each rising ``link_clk`` edge in
which ``link_valid`` is 1.

- A beat with ``link_frame`` at 1 always starts a new frame at pixel 0 of
  subframe 0. A frame that was in progress is abandoned. Depth beats of its
  last-subframe beats taken before the new ``link_frame`` are still sent,
  and no other beat of it is.
- Beats after the last beat of a frame, up to the next ``link_frame``, are
  ignored.
- There is no back-pressure. The core takes one beat per core cycle, faster
  than the link can deliver.

Depth output
------------

A depth beat is sent for each beat of the last subframe, in the same order,
so a complete frame gives exactly 5,120 depth beats. ``out_frame`` marks pixel 0.
Each depth beat leaves exactly ``LATENCY_LINK_CYCLES`` (30) link cycles after
its input beat: if the input beat is sampled at rising edge k of
``link_clk``, the depth beat is on the output pins from edge k + 30 to edge
k + 31 of ``out_clk``. Gaps in ``link_valid`` therefore appear unchanged at
the output.

``out_clk`` toggles whenever ``link_clk`` does, in every reset state.

Configuration ring
------------------

The ring is a shift register of ``RING_LENGTH`` (142) bits on the
free-running ``ring_clk``. An access is one period of ``ring_cs_n`` low.

1. While ``ring_cs_n`` is high, the shift register is loaded in every rising
   edge with the held settings and the status fields, so the status is
   captured in the last rising edge before ``ring_cs_n`` falls.
2. In each rising edge with ``ring_cs_n`` low, the register shifts by one:
   ``ring_din`` enters at bit 0 and every bit moves one place up. The edge
   is counted.
3. ``ring_dout`` is bit 141 of the register. The first bit that you read is
   on ``ring_dout`` before the first counted edge, and bit i of the read is
   there after counted edge i.
4. In the first rising edge with ``ring_cs_n`` high after an access, the
   access ends. If exactly 142 edges were counted and the ring is not busy,
   the settings bits of the register are held, and the ring raises its
   request to the core and shows ``busy``. Otherwise nothing is loaded and
   ``access_error`` is set.

Send the chain most significant bit first, so that after 142 edges the first
bit sent is at bit 141. A write is a read of the previous contents at the
same time. To only read, shift the bits that you read back in. Status bits
are read only and the values written to them are ignored.

``ring_clk`` must run during and between accesses: the ring captures the
status and ends an access only on clock edges. Keep ``ring_cs_n`` high for
at least four ``ring_clk`` periods between accesses.

Settings handshake
~~~~~~~~~~~~~~~~~~

The held settings cross into the core domain by a request and acknowledge
handshake. The core sees the request through a two-flop synchronizer, copies
the held settings into its staging register, and acknowledges. The ring
clears ``busy`` when it sees the acknowledge through its own synchronizer.
The round trip takes at most six ``ring_clk`` periods, from the rising edge
that ends the access to the status capture that reads ``busy`` 0, while
frame starts are at least 40 core cycles apart, which a sensor that sends
whole frames always gives. A burst of closer frame starts delays the copy
until the burst ends. While ``busy`` is 1 the ring loads nothing and an
access that ends then sets ``access_error``. Poll ``busy`` by a read before
the next write. The copy has landed when a read shows ``busy`` 0.

The copy into staging waits while a frame-start beat is in the core pipeline,
from two core cycles after it reaches the head of the input FIFO until it
has passed the phase unit (22 core cycles), so that each frame runs on one
set of settings. Settings in staging are used by
the next frame: each unit loads its shadowed fields when the first beat of a
frame reaches it. Immediate fields act in the cycle after the copy.

The core half of the handshake and the staging register are reset only by
``rst_n``. ``core_soft_reset`` therefore never stops the ring from clearing
it.

Ring map
~~~~~~~~

Bits are listed from bit 141, the first sent and the first read.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 14 32

   * - Field
     - Bits
     - Width
     - Reset
     - Kind
     - Meaning
   * - ``subframes``
     - 141:130
     - 12
     - 3
     - shadowed
     - subframes in a frame; 0, 1 and 2 act as 3
   * - ``lfsr_seed``
     - 129:114
     - 16
     - 0xACE1
     - shadowed
     - PN code seed; 0 acts as 0xFFFF
   * - ``ambient_gain``
     - 113:98
     - 16
     - 0x6000
     - shadowed
     - scale from region sum to ambient share
   * - ``foreign_shift``
     - 97:96
     - 2
     - 0
     - shadowed
     - weight of the foreign-light residual, as a left shift
   * - ``tap_weight0``
     - 95:84
     - 12
     - 0x800
     - shadowed
     - gain of tap 0, 0x800 is 1.0
   * - ``tap_weight1``
     - 83:72
     - 12
     - 0x800
     - shadowed
     - gain of tap 1
   * - ``tap_weight2``
     - 71:60
     - 12
     - 0x800
     - shadowed
     - gain of tap 2
   * - ``tap_weight3``
     - 59:48
     - 12
     - 0x800
     - shadowed
     - gain of tap 3
   * - ``phase_offset``
     - 47:36
     - 12
     - 0
     - shadowed
     - phase at zero distance
   * - ``depth_gain``
     - 35:24
     - 12
     - 0x800
     - shadowed
     - depth units per phase step, 0x800 is 1.0
   * - ``core_soft_reset``
     - 23
     - 1
     - 0
     - immediate
     - holds the core domain in reset while 1
   * - ``link_soft_reset``
     - 22
     - 1
     - 0
     - immediate
     - holds the link domain in reset while 1
   * - ``bist_start``
     - 21
     - 1
     - 0
     - immediate
     - a change from 0 to 1 starts memory BIST
   * - ``bist_inject``
     - 20:17
     - 4
     - 0
     - immediate
     - 1 to 12 forces a miscompare on macro 0 to 11 in every BIST run that
       starts while it holds the value, the run started by the same write
       included; 0 and 13 to 15 force none
   * - ``status_clear``
     - 16
     - 1
     - 0
     - immediate
     - 1 clears ``link_lost`` when the write is copied
   * - ``busy``
     - 15
     - 1
     - 0
     - status
     - a write is waiting for the core's acknowledge
   * - ``access_error``
     - 14
     - 1
     - 0
     - status
     - the last access loaded nothing (wrong edge count, or busy)
   * - ``link_lost``
     - 13
     - 1
     - 0
     - status
     - sticky: a frame was dropped because the link clock stopped
   * - ``bist_done``
     - 12
     - 1
     - 0
     - status
     - the last BIST run has finished
   * - ``bist_fail``
     - 11:0
     - 12
     - 0
     - status
     - one bit per macro, valid when ``bist_done`` is 1, else read as 0

Settings read back as they were last held. ``access_error`` is cleared by
the next access that loads. ``bist_done`` is cleared when a BIST run starts,
and by a reset of the core domain, and ``bist_fail`` then reads 0.

Macro numbering for ``bist_fail`` and ``bist_inject``: macros 0 to 9 are tap
banks 0 to 9, macro 10 is the common-mode region memory and macro 11 is the
residual region memory.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - What it clears
     - What follows
   * - ``rst_n``
     - everything, settings and status to the reset values above
     - the link receiver accepts beats once both sides of the input FIFO
       are out of reset; the core starts at the next ``link_frame``
   * - ``core_soft_reset``
     - the core pipeline, the input FIFO as a whole, the BIST controller,
       ``bist_done`` and ``link_lost``, and it empties the output FIFO
     - the ring, the staging register and the held settings are kept. No
       beat is taken while it is 1. After it is cleared, the core starts at
       the next ``link_frame``
   * - ``link_soft_reset``
     - the link receiver's core side and the input FIFO as a whole, and it
       empties the output FIFO
     - no beat is taken while it is 1, and ``out_valid`` is 0 from the fifth
       rising ``link_clk`` edge after the copy that sets it. The core drops
       every beat in flight and starts at the next ``link_frame``

No port accepts a transfer while the logic behind it is in reset. ``rst_n``
and ``core_soft_reset`` are asserted at once and released through a two-flop
synchronizer in their own domain, and ``link_soft_reset`` resets the input
FIFO from its core side. In the core domain each unit then leaves reset
through a stage of its own, three ``core_clk`` edges after ``rst_n`` rises or
after the copy that clears ``core_soft_reset``. A reset of one side of the
input FIFO reaches the other side through a synchronizer, and the writer
accepts nothing until both sides are out of reset.

The output side takes no reset but ``rst_n``. A soft reset, a BIST start and
a link stop empty the output FIFO through a clear request, which reaches the
link domain through a two-flop synchronizer. The output registers therefore
change only at rising ``link_clk`` edges, and every depth beat on the pins is
whole. Beats of a dropped frame can still be sent at the first five rising
``link_clk`` edges after the event (the copy into staging, or the write to a
full output FIFO), or at the first two after ``link_clk`` restarts when it is
stopped then, and at none later.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Counted in rising ``link_clk`` edges after ``rst_n`` rises, a beat
  sampled at edge 4 or earlier is dropped. Counted after the copy that
  clears ``core_soft_reset`` or ``link_soft_reset``, a beat sampled at edge
  3 or earlier is dropped. After either, a beat sampled at edge 10 or later
  is taken. In between the outcome depends on the phase of the two clocks. A
  frame whose first beat is dropped is dropped in full, so a frame is either
  processed in full or not at all.
- The ring acts first at the third rising ``ring_clk`` edge after ``rst_n``
  rises, and that edge must see ``ring_cs_n`` high. A ring access whose
  ``ring_cs_n`` is already low at that edge is ignored in full: the ring
  waits for ``ring_cs_n`` to be high before it counts. Such an access loads
  nothing and sets no error.

Link clock stop
---------------

``link_clk`` may stop and restart at any time. Latency counts link cycles,
so a pause delays the depth beats in flight and loses none, as long as the
output FIFO has room. The output FIFO holds 16 beats. At full link rate a
last subframe loses nothing to pauses that add up to at most six link cycles
(rising ``link_clk`` edges that do not come) within any 30 link cycles; a
longer pause at full rate fills the output FIFO. A write to a full output
FIFO is taken as a stopped link: the core drops every frame in flight, the
one in progress included, empties the output FIFO, sets ``link_lost`` and
starts again at the next ``link_frame``, which may come at the first rising
edge after ``link_clk`` restarts. A frame whose ``link_frame`` is sampled at
one of the last two rising edges before that write is either dropped or
processed in full. Depth beats already sent stay valid. The
last beats of a dropped frame can be sent as Resets describes, and no later
one.

Memory BIST
-----------

A change of ``bist_start`` from 0 to 1, as copied into staging, starts a run.
The core drops the frame in progress at once, empties the output FIFO as
Resets describes, and the BIST controller takes the ports of all 12 macros. The run has two parts:

1. March C- through each macro's BIST pins: w0 in any order, then r0 w1 up,
   r1 w0 up, r0 w1 down, r1 w0 down, and r0.
2. A check of the functional pins: through the functional address, data and
   write-enable paths, a word of zeros is written at address 0 and a word of
   ones at each address with one bit set, and all are read back through the
   functional read path. Each data bit and each address bit is driven to
   both values.

A run ends within 40,000 core cycles. Each macro's fail bit is set by any
miscompare in either part, and is frozen before ``bist_done`` rises. The ring
captures the fail bits only under its synchronized copy of ``bist_done``.
The bits of the last run are kept until 40 core cycles after a run starts,
longer than the ring takes to see ``bist_done`` fall, and a core reset leaves
them alone. So a read shows either ``bist_done`` 0 or the fail bits of the
run that ``bist_done`` reports.
After the run, the core takes no beat until the first ``link_frame`` that
arrives after ``bist_done``. To start another run, write ``bist_start`` to 0
and then to 1. A change copied while ``core_soft_reset`` is 1 starts no run,
and neither does the release.

``bist_inject`` set to n (1 to 12) makes the first compare of macro n-1 fail
in every run that starts while it holds the value, the run started by the
same write included; 0 and 13 to 15 force none. It tests the path to the
ring. The run and every other macro are unaffected.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A tap bank's read and write in one cycle
     - cannot happen within a frame: a bank is written three cycles after
       its read and read again no sooner than ten pixels later. After an
       abandoned frame, a write still in flight can meet a read of the new
       frame's subframe 0. The macro then writes and returns the old sum,
       which is harmless because subframe 0 ignores the read and writes every
       address afresh
   * - Both banks of a pair needing the shared adder
     - cannot happen: their pixels arrive in different cycles
   * - Region accumulate and region read
     - cannot meet: the sums are complete when the last subframe starts, and
       the last subframe only reads them
   * - BIST start during traffic
     - BIST wins. The frame is dropped at once, the output FIFO is emptied
       as Resets describes, and traffic resumes at the first ``link_frame``
       after ``bist_done``
   * - Ring write against the copy into staging
     - a write that ends while ``busy`` loads nothing and sets
       ``access_error``. The copy waits for a frame start in flight, so a
       frame sees the old settings or the new ones, never a mix
   * - Ring write against a frame start
     - the order is free. The frame uses the settings that were in staging
       when its first beat reached the code generator
   * - Soft reset against traffic
     - the reset wins. Beats in flight are dropped at once in the core and
       at the output as Resets describes, and the next frame starts at the
       next ``link_frame`` after release
   * - Output FIFO full
     - taken as a link stop (see above)
