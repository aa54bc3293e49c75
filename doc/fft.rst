.. ---------------------------------------------------------------------------
.. doc/fft.rst: arithmetic of the FFT and power units
.. ---------------------------------------------------------------------------

=================================================
Ledbury-DDM: Doppler FFT and power unit
=================================================

This document defines the arithmetic of ``ddm_fft`` (rtl/ddm_fft.v and its
``ddm_fft_*`` modules) and ``ddm_power`` (rtl/ddm_power.v) bit for bit, and their
timing at the ports. doc/units.rst section 6 gives their place in the drain
pipeline. model/ddm_model/fft.py follows this text step by step:
``fft32(x_re, x_im)`` transforms one frame and ``power(re, im, pshift)`` gives one
power value.

1. FFT arithmetic
=================

1.1 Numbers and functions
-------------------------

All values are integers; ``>>`` is an arithmetic right shift (floor division by a
power of 2).

* ``sat16(v)``: ``v`` clamped to [-32768, 32767]. Each clamp is a *clamp event*.
* ``bitrev5(t)``, ``bitrev2(c)``: the 5-bit and 2-bit bit reversals.
* Time position ``t`` (0..31): the order in which the elements of a frame pass a
  point of the pipeline, one per enabled cycle. Position 0 is marked by the frame
  start.

1.2 Input order
---------------

A frame is one lag's 32 sub-block values x(s), s = 0..31, each 16-bit I (real) and
16-bit Q (imaginary). The input at time position ``t`` is ``x(bitrev5(t))``, so the
sub-blocks arrive in the order 0, 16, 8, 24, 4, 20, 12, 28, 2, ... (doc/units.rst
section 5 reads the corner-turn memory in this order).

1.3 Structure
-------------

The transform is a decimation-in-time FFT in the time-position domain, with the
32 points split as 8 x 4:

* stages 1 to 3 form an 8-point transform over each group of 8 consecutive
  positions (t = 8c + u, u = 0..7), which holds the sub-blocks s = 4a + b with
  b = bitrev2(c) and a = bitrev3(u);
* a general twiddle multiplies position t = 8c + u by ``W32^(bitrev2(c) * u)``
  (``W32 = exp(-j 2 pi / 32)``);
* stages 4 and 5 form a 4-point transform over the positions u, u + 8, u + 16,
  u + 24.

Then ``X(k1 + 8 k2) = sum_b W4^(b k2) W32^(b k1) sum_a x(4a + b) W8^(a k1)`` is the
32-point transform, and the output at time position t is bin t: the output is in
natural order.

Each stage is a radix-2 butterfly stage with a single-path delay feedback line of
D = 1, 2, 4, 8 and 16 elements. The rotations inside the two small transforms are
the radix-2-squared ones: -j (an exchange of real and imaginary parts with a sign,
done exactly inside the butterfly) and, in stage 3, W8 = (1 - j)/sqrt(2), done by
one constant multiplier. There is one general multiplier, between stages 3 and 4.
The table gives, for each part, the pairs it combines and the rotation it applies.

========  =================  =========================================================
part      pairs (t, t + D)   rotation of the second operand, at its position t + D
========  =================  =========================================================
stage 1   D = 1              none
stage 2   D = 2              -j at (t + D) mod 4 = 3
W8        (no pairs)         W8 at positions p with p mod 8 = 5 or 7 (rounded, see below)
stage 3   D = 4              -j at (t + D) mod 8 = 6 or 7
twiddle   (no pairs)         W32^e at every position p, e = bitrev2(p div 8) * (p mod 8)
stage 4   D = 8              none
stage 5   D = 16             -j at (t + D) = 24 .. 31
========  =================  =========================================================

A pair (t, t + D) exists for every t whose bit log2(D) is 0. The W8 rotation and
the twiddle act on the output of the part before them at every listed position
and pass the other positions unchanged. So position 7 of each group of 8 in
stage 3 is rotated by W8 and then by -j, which is W8^3.

1.4 Butterfly
-------------

For a pair with first operand ``a`` (position t) and second operand ``b`` (position
t + D), first ``b' = b``, or ``b' = (b_im, -b_re)`` where the table gives -j (exact:
17 bits hold -(-32768)). Then, for each component::

   out(t)     = sat16((a + b' + 1) >> 1)
   out(t + D) = sat16((a - b' + 1) >> 1)

This is a scaling by 1/2, rounded half up. Every halved value lies in
[-32768, 32768]; only 32768 is clamped (to 32767). It arises from a subtraction
of -32768 from 32767: ``a_re - b_re`` or ``a_im - b_im`` without -j, ``a_re - b_im``
or ``a_im - b_re`` with -j. The hardware's four adders (real and imaginary
addition and subtraction, the -j case exchanging the two imaginary results)
therefore clamp only the results of the two subtractions.

1.5 W8 rotation
---------------

``C8 = 11585 = floor(2^14 / sqrt(2) + 1/2)``. For an element x at a listed position::

   re = sat16(((x_re + x_im) * C8 + 2^13) >> 14)
   im = sat16(((x_im - x_re) * C8 + 2^13) >> 14)

The unclamped values lie in [-46341, 46341], so the clamp can act.

1.6 General twiddle
-------------------

F = 14 fraction bits. The coefficient at time position p (0..31) is
``w = W32^e``, ``e = bitrev2(p div 8) * (p mod 8)`` (0 to 21)::

   w_re = floor( 2^14 * cos(2 pi e / 32) + 1/2)
   w_im = floor(-2^14 * sin(2 pi e / 32) + 1/2)

No value of the table lies at a half, so the rounding is unambiguous. The table:

========================  ====  =========  =========
positions p               e     w_re       w_im
========================  ====  =========  =========
0 .. 8, 16, 24            0     16384      0
9, 18                     2     15137      -6270
10, 20                    4     11585      -11585
11, 22, 26                6     6270       -15137
12                        8     0          -16384
13                        10    -6270      -15137
14, 28                    12    -11585     -11585
15                        14    -15137     -6270
17                        1     16069      -3196
19, 25                    3     13623      -9102
21                        5     9102       -13623
23                        7     3196       -16069
27                        9     -3196      -16069
29                        15    -16069     -3196
30                        18    -15137     6270
31                        21    -9102      13623
========================  ====  =========  =========

The product, for every position::

   re = sat16((x_re * w_re - x_im * w_im + 2^13) >> 14)
   im = sat16((x_re * w_im + x_im * w_re + 2^13) >> 14)

Multiplying by w = (16384, 0) gives x exactly. The hardware forms the same
integers from three products, ``k1 = w_re (x_re + x_im)``, ``k2 = x_re (w_im - w_re)``
and ``k3 = x_im (w_re + w_im)``, as ``re = k1 - k3`` and ``im = k1 + k2``, with
``w_im - w_re`` and ``w_re + w_im`` held in the table beside ``w_re``.

1.7 Output and scaling
----------------------

The output of stage 5 at time position t is bin t::

   X(t) = (1/32) * sum_s x(s) exp(-j 2 pi t s / 32)      up to the rounding

Bin 0 comes first. doc/interface.rst section 2 gives the Doppler frequency of each
bin.

1.8 Saturation
--------------

A frame is *clamped* if any clamp event occurred in it, in any butterfly, the W8
rotation or the twiddle (the model's ``sat_flag``). The port ``sat`` is a
registered pulse: it is 1 for one enabled cycle after each enabled cycle in which
one or more clamps of elements that belong to a frame occurred (a part whose
input is not part of a frame never pulses). A clamp of a frame's element at time
position p in a part with tap T (table below; a butterfly clamps when its second
operand arrives, the W8 rotation and the twiddle at their outputs, which are the
inputs of stages 3 and 4) gives the pulse T + p + 1 enabled cycles after the
frame's first input: between 1 and 56. Pulses of neighbouring frames can
interleave; the downstream attributes them to the integration whose frames are
passing.

1.9 Error bound
---------------

For a frame without a clamp event, let M be the largest complex magnitude of its
inputs and E the largest complex magnitude of ``X_model(k) - X(k)`` over all bins,
X(k) being the exact transform divided by 32. Then::

   E <= (1 + d)^2 * (7 * sqrt(2)/2 + (M + 8) * (e8 + ew))

with d = 2.06e-5 (the largest deviation of ``|w| / 2^14`` from 1 over the table),
e8 = 2.06e-5 (the error of the W8 constant as a complex factor,
``sqrt(2) * |C8 / 2^14 - 1/sqrt(2)|``) and ew = 3.09e-5 (the largest
``|w / 2^14 - W32^e|`` over the table). Derivation:

* Each rounding adds at most 1/2 to each component, so at most sqrt(2)/2 to the
  complex value: five butterfly stages, the W8 rotation and the twiddle give
  seven such terms.
* A butterfly averages two values with factors of magnitude 1, so an error
  bounded by e at every element of its input stays bounded by e at its output;
  the later stages carry every earlier error to the bins without growth, but for
  the factor ``|w| / 2^14 <= 1 + d`` of the twiddle (the W8 constant has magnitude below 1).
* A coefficient error adds at most the element's magnitude times the coefficient's error; no
  element exceeds M plus the rounding so far (under 8).

For full-scale inputs (M = 32768 sqrt(2) = 46341) the bound is 7.33 LSB;
tests/test_fft_model.py checks it against numpy's FFT.

1.10 Latency and frame timing
-----------------------------

Every register of ``ddm_fft`` is clocked by the output of one ``ddm_clock_gate``
(``clk``, ``en``, ``test_en = scan_en``); with ``en`` at 0 nothing moves. All
counts below are enabled cycles. An element passes the parts as follows; the
"tap" is the enabled cycle, after the frame's first input, at which the part
takes position 0 of the frame:

=============  ===  ==========================================================
part           tap  latency (cycles from its input to the next part)
=============  ===  ==========================================================
stage 1        0    D + 1 = 2 (the output is registered)
stage 2        2    3
W8 rotation    5    3 (registers A, B, C; one multiplier for both parts)
stage 3        8    5
twiddle        13   2 (register A: x and coefficient; register B: k1, k2, k3)
stage 4        15   9
stage 5        24   17
output         41   ``LATENCY = 41``
=============  ===  ==========================================================

Interface (doc/units.rst section 6):

* ``in_start`` is 1 with position 0 of a frame; ``in_tag`` is taken with it.
  Frames follow each other with no gap while a drain runs: each frame has 32
  consecutive enabled cycles, and the next ``in_start`` comes at the earliest 32
  enabled cycles after the previous one. A longer gap is allowed.
* ``out_start`` is 1 in the enabled cycle ``LATENCY`` after ``in_start``, with bin 0
  on ``out_re``, ``out_im``; bin t follows t enabled cycles later.
* ``out_tag`` is valid while ``out_start`` is 1 (it is the frame's tag from enabled
  cycle 32 to 63 after its ``in_start``); the consumer takes it with ``out_start``.
* Each part keeps a position counter that restarts at the frame start and
  otherwise runs on modulo 32, so the frames already inside leave on time whatever
  follows them.

Flush rule. A frame's bins leave in enabled cycles LATENCY to LATENCY + 31 after
its first input, whatever is fed after it, and their powers two enabled cycles
later. So when a drain ends and no frame follows, the upstream goes on for at
least LATENCY + 34 = 75 enabled cycles after the last frame's first sample (``en``
at 1 whenever the pipeline may move) and feeds zero frames with an invalid tag in
that time: two such frames after the last one cover it. Every frame inside then
comes out, and the flush frames are recognised by their tag. A zero frame causes
no clamp event.

2. Power arithmetic
===================

``ddm_power`` computes, for each element::

   p = (re * re + im * im) >> pshift

unsigned, 32 bits, floor (the sum is at most 2^31, so it never wraps; pshift is
0..31). Two registers: the sum of squares, then the shifted value, so
``LATENCY = 2`` enabled cycles from an input element to its power. ``pshift`` and
``in_tag`` are taken with ``in_start`` and apply to the whole frame; ``out_start``
follows ``in_start`` by 2 enabled cycles, and ``out_tag`` is valid from then until
the next frame's ``in_start`` has been taken. Its registers are clocked by its own
``ddm_clock_gate`` on the same ``en``.

Connection: ``in_start``, ``in_re``, ``in_im``, ``in_tag`` of ``ddm_power`` take
``out_start``, ``out_re``, ``out_im``, ``out_tag`` of ``ddm_fft``, and ``pshift`` the
power shift field of that tag (both units on the same ``en``).

3. Tests
========

* tests/test_fft_model.py (pytest): the model against numpy's FFT within the
  error bound above, single tones in every bin, the coefficient table, the power
  function.
* tests/unit/fft/run.sh: Verilator, the RTL against the model bit for bit (bins,
  powers, tags, ``out_start`` and every ``sat`` pulse) over random frames,
  full-scale frames that clamp, back-to-back frames, frames after gaps and
  frames with ``en`` toggling at random; a second ``ddm_power`` with random and
  extreme inputs.
