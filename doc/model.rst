Fireworm-DPP reference model
============================

The reference model computes the function of the specification (section
Function) from input beats to depth beats. It takes the shadowed settings of
the configuration ring and the raw ``link_data`` words of a frame, and gives
the 20-bit {logamp, depth} word of every pixel of the last subframe. Every
value is a plain Python integer, so the model is exact at every width. It
needs Python 3.11, and NumPy only for the checks.

The model covers the arithmetic and the frame rules of the interface
description (sections Link input, Depth output and Ring map). It does not
model timing: latency, gaps in ``link_valid``, the FIFOs, resets, BIST, link
stops and settings that change between frames are left to the testbench.

Using the model
---------------

Import ``model/fireworm_model.py`` and build a ``Settings`` value. Its fields
and defaults are the shadowed ring fields with their reset values. A frame is
a list of S x 5,120 words, subframe by subframe in raster order.

.. code-block:: python

    import fireworm_model as fm

    settings = fm.Settings(subframes=4, lfsr_seed=0x1D2B, ambient_gain=0x5555)
    result = fm.process_frame(settings, beats)
    words = result.words
    stream = fm.run_frames(settings, [beats, next_beats])

``process_frame`` keeps the intermediate values of the frame, so you can
compare any stage of the RTL with it. ``run_frames`` and ``run_link`` give
the depth beats of a sequence of frames as (``out_frame``, ``out_data``)
pairs. ``run_link`` takes (``link_frame``, ``link_data``) pairs, so you can
feed it the beats exactly as the link sends them. It ignores beats before the
first ``link_frame`` and beats after the end of a frame. A ``link_frame``
abandons the frame in progress, and the depth beats of last-subframe beats
already taken are kept.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Function or field
     - Value
   * - ``pn_chips(seed, count)``, ``lfsr_states``
     - chips c_s and LFSR states Q for subframes 0 to count-1
   * - ``demodulate(counts, chip)``
     - demodulated taps d_0 to d_3
   * - ``tap_sums(beats, seed, S)``
     - A_0 to A_3 of every pixel
   * - ``region_sums(beats, seed, S)``
     - CM and RES of every region
   * - ``subframe_region_terms``
     - one subframe's contribution to CM and RES
   * - ``ambient_share(CM, RES, gain, shift)``
     - share of a region
   * - ``weighted_taps(sums, share, weights)``
     - y_0 to y_3
   * - ``in_phase_quadrature(y)``
     - I and Q
   * - ``cordic_trace(I, Q, N)``
     - X, Y and Z before the first iteration and after each one
   * - ``phase_from_angle``, ``calibrated_depth``, ``log_amplitude``
     - phase, depth and logamp
   * - ``FrameResult``
     - ``chips``, ``tap_sums``, ``common``, ``residual``, ``shares`` and
       ``pixels``, where each pixel holds y_k, I, Q, X, Y, Z, phase, depth
       and logamp

The number of CORDIC iterations N is read from ``CORDIC_ITERATIONS`` in the
RTL package when the model is imported, so the model follows the RTL. The
import fails if the constant is missing or outside 13 to 18. You can pass
another N from 13 to 18 to ``process_frame``, ``run_link`` and
``cordic_trace``.

The model raises an error when a value leaves its width (a tap sum above 16
bits, a region sum above 24 bits, or CORDIC X or Y outside 22 bits), so a
fault in the model shows up instead of wrapping.

Configuration ring
~~~~~~~~~~~~~~~~~~

``RING_FIELDS`` lists every field of the ring map with its bits, reset value
and kind. ``pack_ring`` builds the 142-bit chain value from a dictionary of
field values, taking the reset value for every field you leave out, and
``unpack_ring`` splits a chain value back into fields. ``chain_to_bits``
gives the bits in the order you send them, bit 141 first.
``Settings.ring_values`` and ``Settings.from_ring`` convert between the
settings and the fields.

Checks
------

Run the checks from the top of the checkout::

    python3 model/check_model.py

They take about 20 seconds, print each result as they go, and end with a
count of passed and failed checks. The exit status is 1 if any check fails
or a group stops on an error.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Group
     - What it shows
   * - LFSR
     - period 65,535 over every non-zero state, feedback equal to the
       polynomial, seed 0 equal to 0xFFFF, c_s equal to Q[15]
   * - Per-beat terms
     - the demodulator's swap, both forms of the residual term over all
       65,536 words, the largest terms (60 and 30), region geometry
   * - R11 widths
     - the exact worst cases over 4,095 subframes (A_k = 61,425, CM =
       15,720,960, \|RES\| = 7,860,480), the clamps of share and y_k, and
       CORDIC X and Y within 22 bits with logamp at most 159
   * - CORDIC
     - phase and M against floating point for N = 13 to 18
   * - Output arithmetic
     - share, weights, phase rounding, depth clamp and logamp on known values
   * - Frames
     - the beat stream against the frame path, short ``subframes``, seed 0,
       abandoned frames and trailing beats
   * - Ring
     - the field map against the Ring map table of the interface
       description, the reset chain and pack and unpack round trips
   * - R1 residual
     - RES = 0 for own light and ambient over 200 seeds at S = 3, 4, 5, 8
       and 4,095, the exact foreign residual, and the leak of an odd window

R1 simulates full frames for S up to 8. At S = 4,095 it groups the subframes
that carry identical counts (same parity and same chips of both codes) and
weights one region pass of each group by its count, which is exact because
the scene is steady. The grouping is checked against full simulation at
S = 8 and 64.

The CORDIC bounds, in steps of 4,096 per turn, are::

    |phase - 4096 atan2(Q, I) / 2 pi|  <=  0.5 + a_(N-1) / 256 + 200 N / |v|
    |M - 4 K_N |v||                    <=  N + 2

with K_N = 1.64676, the product of sqrt(1 + 2^-2i) for i from 0 to N-1.

The last term of the phase bound covers the truncation of the arithmetic
shifts, which leaves up to about 2N quarter units in Y. It dominates for
short vectors, so a vector of length 1 can be more than 100 steps off.

A foreign sensor on another seed gives RES = 0 whenever the correlation of
the two codes over the window is zero. With a window of two subframes
(S = 3 or 4) that happens for half of the seed pairs, so the check compares
the share of non-zero results with the value expected for random chips,
less 15 percentage points.

To see the checks fail, give a deliberate fault:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Option
     - Fault
   * - ``--break residual-window``
     - residual window of 2 floor((S-1)/2) - 1 subframes, which is odd
   * - ``--break lfsr-feedback``
     - Q[11] in the feedback instead of Q[10]
   * - ``--break ring-map``
     - ``tap_weight1`` and ``tap_weight2`` exchanged

Model vectors
-------------

``model/make_vectors.py`` writes the vectors for the testbench into
``tests/cases/``. Run it again after any change to the model or to
``CORDIC_ITERATIONS``, and use ``--check`` to compare the files on disk with
a fresh run without writing them. ``--check`` exits with 1 if any file
differs or is missing.

Each case is one frame of a scene with the sensor's own light at varied
phase and amplitude, ambient light that changes by one count between
subframes, two dark columns, a saturated corner region with no ambient, and
one region with a foreign sensor's light on another seed.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 10 42

   * - Case
     - S
     - ``lfsr_seed``
     - ``ambient_gain``
     - ``foreign_shift``
     - Other settings
   * - ``model_s3``
     - 3
     - 0xB5C3
     - 0x5C00
     - 2
     - weights 0x7C0, 0x860, 0x7E0, 0x830, offset 0x155, gain 0x9A0 (318
       depths clamp at 4,095), foreign RES +256 in region 37
   * - ``model_s4``
     - 4
     - 0x1D2B
     - 0x5555
     - 1
     - weights 0x840, 0x7D0, 0x820, 0x7F0, offset 0xE80, gain 0x6C0,
       foreign RES -256 in region 62
   * - ``model_s2``
     - 3 (field 2)
     - 0 (acts as 0xFFFF)
     - 0x6000
     - 3
     - default weights and gain, offset 0x400, foreign RES +224 in region 5

Every file starts with a comment line that names its generator, and
``$readmemh`` skips the comments.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``<case>_settings.hex``
     - ten values, one a line: ``subframes``, ``lfsr_seed``,
       ``ambient_gain``, ``foreign_shift``, ``tap_weight0`` to
       ``tap_weight3``, ``phase_offset``, ``depth_gain``
   * - ``<case>_ring.hex``
     - the same settings as one 142-bit chain value (36 digits), with the
       other fields at reset
   * - ``<case>_beats.hex``
     - S x 5,120 words of 4 digits, ``link_data`` in the order sent
   * - ``<case>_depth.hex``
     - 5,120 words of 5 digits, {logamp, depth} in the order sent, with
       ``out_frame`` on the first
