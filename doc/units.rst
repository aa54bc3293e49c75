=====================================
Ledbury-DDM: unit-level specification
=====================================

This document fixes the ports, timing and behaviour of every RTL unit of ``ddm`` so
that each unit can be built and tested on its own and the units fit at the top.
doc/interface.rst specifies what is seen at the block's ports and registers;
doc/plan.rst gives the plan (floorplan, clocking, budgets). Where this document and
doc/interface.rst differ, doc/interface.rst stands.

.. contents::
   :local:

1. Conventions
==============

* ``LAGS`` (parameter of ``ddm``, 48 to 64, 64 planned) is the lag count. Chain A
  holds lags 0 to 31, chain B lags 32 to ``LAGS-1`` (``LAGB = LAGS-32`` lags).
* Clocks: ``clk`` (sample clock, 8.4268 ns; every path designed for 8.146 ns),
  ``pclk`` (APB, 20 ns), asynchronous to each other.
* Resets: ``rst_clk_n`` is ``rst_n`` through ``u_rst_clk`` (``ddm_reset_sync``:
  asserted asynchronously, released on the second rising edge of ``clk``; bypassed
  when ``test_mode`` is 1). ``rst_pclk_n`` likewise from ``presetn`` on ``pclk``.
  Every control flip-flop has an asynchronous active-low reset from its domain's
  synchronized reset. Pure data pipeline registers may have none.
* Numbers: two's complement unless named unsigned. ``sat16(x)`` clamps to
  [-32768, 32767]; ``usat32(x)`` clamps to [0, 2^32-1].
* ``pipe_en`` (section 6) is the one enable of the drain pipeline (corner-turn read,
  FFT, power, bin update). With ``pipe_en`` at 0 every register of that pipeline keeps
  its value and no macro access is started. Read data of a macro are captured into
  the capture register at the macro's pins in the cycle after the read whatever
  ``pipe_en`` is.
* Clock gates: ``ddm_clock_gate`` (``clk``, ``en``, ``test_en`` -> ``gclk``), a wrapper
  of sg13g2_slgcp_1 (GATE = en, SCE = test_en, CLK, GCLK). ``test_en`` is ``scan_en``.
  A gated register must behave exactly as the same register with ``en`` as a load
  enable; the gate is a power measure only.
* Synchronizer: ``ddm_sync`` (two flip-flops, parameterless 1 bit: ``clk``, ``rst_n``,
  ``d``, ``q``; reset value 0). Reset synchronizer: ``ddm_reset_sync`` (``clk``,
  ``rst_in_n``, ``test_mode``, ``rst_out_n``).
* SRAM wrapper ``ddm_sram``: ports ``clk``, ``men``, ``wen``, ``ren``, ``addr[8:0]``,
  ``din[63:0]``, ``bm[63:0]``, ``dout[63:0]``; one RM_IHPSG13_1P_512x64_c2_bm_bist
  instance ``u_macro`` with A_DLY tied to 1, A_BIST_EN and all A_BIST_* inputs tied to
  0. Behaviour (the kit's model): at a rising edge with men=1 and wen=1, bits with
  bm=1 are written; with men=1, wen=0 and ren=1, dout takes the word at the next edge
  and holds it until the next read. The six wrappers stand at the top as ``CT0``,
  ``CT1``, ``CT2``, ``CT3``, ``BIN0``, ``BIN1``.

2. Sample timing, epoch and latency
===================================

Sample index. Sample 0 is the value on ``fe_i``, ``fe_q`` and ``cr_code`` at the
second rising edge of ``clk`` after ``rst_n`` rises (the edge at which ``rst_clk_n``
is released also captures sample 0 into S1); sample n is the value n edges later.
``ddm_ctrl`` holds ``s1_index``, the 12-bit index (mod 4096) of the sample now in
S1: 0 after reset, incremented every cycle.

Epoch. A run (start to stop) begins only at an epoch: a sample whose index is a
multiple of 4,096. A start command seen by ``ddm_ctrl`` while idle makes the first
period of the run begin at the next sample with ``index mod 4096 == 0`` that is
captured into S1 at least 2 cycles after the command is seen. From then on sub-blocks,
integrations and periods follow without gaps: sub-block j of the run covers samples
``E + j*L ... E + j*L + L - 1`` (E the epoch sample, L the sub-block length of that
period; a change of L takes effect only at a period start, so the formula holds per
period).

Pipeline (one sample a cycle, no gaps):

====  ==========================  ==================================================
S1    ``ddm_input``               ``fe_i``, ``fe_q``, ``cr_code`` registered (2 bits each)
S2    ``ddm_wipe``                wiped sample ``w = s * conj(nco)``, 2 x 5 bits signed
S3    ``ddm_corr_array``          broadcast copies, one per group of 8 lags: w and 3w (I, Q)
S4    ``ddm_lag``                 code product ``w * c(n-k)``, 2 x 7 bits signed
S5    ``ddm_lag``                 16-bit saturating accumulators (I, Q)
====  ==========================  ==================================================

So sample n reaches the accumulators at the fifth edge that follows its presence on
the pins (S1 capture at edge n+2 counted from reset release, S5 at edge n+6).

3. Front end
============

3.1 ddm_input
-------------
Ports: ``clk``, ``fe_i[1:0]``, ``fe_q[1:0]``, ``cr_code[1:0]`` -> ``s1_i``, ``s1_q``,
``s1_c`` (registered, no reset). Sign-magnitude: bit 1 sign (1 negative), bit 0
magnitude (0 -> 1, 1 -> 3).

3.2 ddm_nco
-----------
Ports: ``clk``, ``rst_n``, ``load``, ``phase_init[31:0]``, ``freq[31:0]`` ->
``nco_cos[2:0]``, ``nco_sin[2:0]`` (signed, combinational from the phase register).

* ``phase`` (32 bits, reset 0) is the carrier phase of the sample in S1.
  At each edge: ``phase <= load ? phase_init : phase + freq``. ``ddm_ctrl`` raises
  ``load`` in the cycle before the first sample of each period enters S1, so that
  phase(n) = phase_init + (n - n0) * freq mod 2^32 for a period starting at n0.
* Table, index ``k = phase[31:28]`` (angle (2k+1) * pi/16, amplitude 3, rounded):

  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
  k    0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
  cos  3   2   2   1   -1  -2  -2  -3  -3  -2  -2  -1  1   2   2   3
  sin  1   2   2   3   3   2   2   1   -1  -2  -2  -3  -3  -2  -2  -1
  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

3.3 ddm_wipe
------------
Ports: ``clk``, ``s1_i``, ``s1_q`` (sign-magnitude), ``nco_cos``, ``nco_sin`` ->
``w_i[4:0]``, ``w_q[4:0]`` (S2, registered, no reset). With I, Q the sample values in
{-3, -1, 1, 3}: ``w_i = I*cos + Q*sin``, ``w_q = Q*cos - I*sin`` (the product with
the conjugate carrier). |cos| + |sin| = 4 in every row, so |w| <= 12 and 5 bits hold it.

3.4 ddm_corr_array and ddm_lag
------------------------------
``ddm_corr_array #(LAGS)`` ports: ``clk``, ``rst_n``, ``scan_en``, ``w_i``, ``w_q``
(S2), ``s1_c[1:0]`` (code at S1), ``s2_first``, ``s2_dump`` (both aligned with the
sample in S2) -> ``dump_valid``, ``dump_lag[4:0]``, ``dump_a[31:0]``, ``dump_b[31:0]``,
``acc_sat``.

* Replica delay line: ``LAGS`` x 2 bits, continuous (never stalled). Lag k correlates
  sample n with the code of sample n-k: its S4 product is ``w(n) * c(n-k)``, with
  c in {-3, -1, 1, 3}. Code values of samples before reset release are those held
  by the reset values of the delay line (2'b00, that is +1). No reset is needed on the
  line itself if its first ``LAGS`` samples after reset are never inside a run, which
  the epoch rule guarantees (the first run starts at sample 4,096 or later); it then
  has none.
* S3: one broadcast register set per group of 8 lags (``LAGS/8`` groups, LAGS a
  multiple of 8), each holding w_i, 3*w_i, w_q, 3*w_q and the flags; kept apart in
  synthesis (gatesyn set_keep_registers; their names end in ``_bc``).
* S4 (per lag): select w or 3w by the code magnitude, negate by the code sign.
* S5 (per lag): ``acc_i``, ``acc_q`` (16 bits). At the edge that takes a sample whose
  S2 flag ``s2_first`` was 1: ``acc <= p`` (restart); otherwise ``acc <= sat16(acc + p)``.
  ``acc_sat`` is a registered OR over all lags and both rails of "this add clamped"
  (may be pipelined; its delay is not specified, only that every clamp produces a pulse).
* Dump: at the edge at which a sample with ``s2_dump = 1`` is taken into S5, each
  lag's dump register (32 bits: ``{acc_q, acc_i}``, Q in bits 31:16, I in 15:0) loads the
  accumulator value before that edge, that is the full sum of the sub-block that has
  just ended. Then the two chains shift one lag a cycle towards their heads: during
  the 32 cycles after the load, ``dump_valid`` = 1 and ``dump_lag`` = 0, 1, ... 31,
  ``dump_a`` = lag ``dump_lag``, ``dump_b`` = lag ``32 + dump_lag`` (chain B's head is
  don't-care for ``dump_lag >= LAGB``). The chains and their clock gate are idle
  otherwise (gate enabled only for the load and the shifts).
* ``s2_first`` and ``s2_dump`` come from ``ddm_ctrl``; they are never 1 less than 40
  cycles apart from the previous ``s2_dump``.

4. ddm_ctrl: runs, periods, integrations, sub-blocks
=====================================================

Ports (clk domain): ``clk``, ``rst_n``; from ``ddm_cdc``: ``cmd_start``, ``cmd_stop``
(one-cycle pulses), ``cfg_pending`` (a checked bundle waits), ``cfg_bundle``
(the waiting bundle) and ``cfg_take`` (output pulse: the waiting bundle is taken);
to the front end: ``nco_load``, ``nco_phase``, ``nco_freq``, ``s2_first``,
``s2_dump``; to ``ddm_ctm``: ``wr_sub[4:0]``, ``wr_bank`` (sub-block and bank of
the dump now in the chains), ``desc_*`` (below); from ``ddm_ctm``: ``bank_closed``
(pulse: the last word of an integration is written); from ``ddm_nci``:
``drain_idle``, ``stop_done``; status outputs ``running``, ``ev_*`` pulses.

Configuration bundle (section 9): ``seq[15:0]``, ``freq[31:0]``, ``phase[31:0]``,
``sublen[12:0]`` (128..4096), ``nint[15:0]`` (1..65535), ``pshift[4:0]``. The
active bundle (reset values: seq 0, freq 0, phase 0, sublen 4096, nint 1, pshift 0)
changes only when idle or at a period start: if ``cfg_pending`` is 1 when idle, or in
the cycle in which a period's first sample is about to enter S1, it is taken
(``cfg_take``) and used from that period on.

Run state: IDLE, WAIT_EPOCH, RUN, STOPPING (last period finishing), FLUSH (last dump
and drain), PASS (read-only pass of the held map), then IDLE.

* ``cmd_start`` in IDLE: map-held flag cleared, map number 0, go to WAIT_EPOCH. In any
  other state a start is ignored (doc/interface.rst: the command is refused at the APB
  side only when a command is still in flight; a start while running has no effect).
* ``cmd_stop`` in WAIT_EPOCH: back to IDLE at once. In RUN: go to STOPPING; the current
  period completes. A stop in any other state has no effect.
* Counters in RUN: sub-block sample count (0..L-1), sub-block index (0..31),
  integration index within the period (0..nint-1), map number (16 bits, +1 per
  period, wraps), bank (toggles at each integration, bank 0 first after start).
* Flags to the front end: ``s2_first`` = 1 for the first sample of every sub-block of
  the run; ``s2_dump`` = 1 for the first sample of every sub-block except the run's
  very first, and once more for the sample after the run's last sub-block (with
  ``s2_first`` free, since no period follows).
* For each dump, ``wr_sub`` and ``wr_bank`` give the sub-block index and bank of the
  sub-block that the dump carries; they stay valid for the whole dump (40 cycles).
* Descriptor of a bank (stored when its integration's first dump is issued, used by
  the drain): ``pshift``, ``first`` (integration 0 of its period), ``last``
  (integration nint-1), ``map[15:0]``, ``seq[15:0]``, ``acc_sat`` (an accumulator
  clamped during this integration).
* A bank is ready to drain at ``bank_closed``. The drain of a ready bank starts when
  the previous drain and any pass have finished (``drain_idle``).
* Map-held flag: cleared by reset and by start; set when the drain of a
  last-of-period bank finishes or is abandoned (section 6).
* Stop: after the last period's last integration is written and drained, a pass
  streams the held map (section 7), then the block is idle (``ev_idle``).

5. ddm_ctm: corner-turn writes and reads
========================================

Macros: bank 0 is CT0 (lags 0..31) and CT1 (lags 32..63); bank 1 is CT2 and CT3.
Word address ``{lag[4:0], sub[3:0]}``; sub[4] selects the half: bits 31:0 hold
sub-blocks 0..15, bits 63:32 sub-blocks 16..31; each half is ``{Q[15:0], I[15:0]}``.

Write: for each cycle with ``dump_valid``, write chain A's head into the bank's
lags-0..31 macro and, if ``dump_lag < LAGB``, chain B's head into its lags-32..63
macro, at ``{dump_lag, wr_sub[3:0]}`` with the mask of half ``wr_sub[4]``. Writes have
priority: a macro is never read and written in one cycle. ``bank_closed`` pulses after
the last write of sub-block 31.

Read (drain): for lag 0 .. LAGS-1 of the bank, read the lag's 16 words in
bit-reversed address order ``sub[3:0] = bitrev4(k)``, k = 0..15, one read every two
enabled cycles, and give the FFT two samples from each word, the low half first:
the FFT thus receives sub-blocks in the 5-bit bit-reversed order 0, 16, 8, 24, 4, 20,
... Each lag is one frame of 32 consecutive enabled cycles.

Overrun: if the dump of sub-block 0 of an integration starts writing a bank whose
drain has not finished reading, the drain abandons that bank at once: it reads nothing
more from it, the lag being read becomes an invalid frame (its remaining samples are
fed as zeros so that frames stay aligned), and no later lag of that bank is read.
The abandoned lag index ``p`` goes to the bin update with the frame tags.

Frame tags travel with the data through the FFT and power units: ``valid``, ``lag``,
``last_lag`` (the bank's last lag), ``abandon`` (the drain ends here at lag ``p``),
and the bank's descriptor.

6. FFT, power and the drain pipeline
====================================

``ddm_fft``: streaming 32-point FFT, single-path delay feedback, radix 2 squared
with one general twiddle multiplier, one complex sample per enabled cycle, input in
bit-reversed order, output in natural order, 16-bit I and Q in and out, scaled by 1/2
with rounding at each of the five stages. The exact arithmetic (rounding, where the
twiddles are applied, twiddle values and saturation) is defined in doc/fft.rst, section
"FFT arithmetic", and in model/ddm_model/fft.py, which is bit-exact with the RTL.
Ports: ``clk``, ``rst_n``, ``en``, ``scan_en`` (test enable of its clock gate), ``in_start`` (with the first sample of a frame),
``in_re[15:0]``, ``in_im[15:0]``, ``in_tag[TW-1:0]`` (sampled with ``in_start``) ->
``out_start`` (with bin 0), ``out_re``, ``out_im``, ``out_tag``, ``sat`` (a pulse for
each clamp). Frames follow each other without gaps while data flow; the latency is a
constant number of enabled cycles (localparam ``LATENCY``).

Bin k (0..31) of a lag is ``X(k) = (1/32) * sum_s x(s) exp(-j 2 pi k s / 32)`` up to the
rounding, where x(s) is the lag's accumulator value of sub-block s (I real, Q
imaginary).

``ddm_power``: ``p = (re^2 + im^2) >> pshift`` (unsigned 32 bits, floor), pipelined,
with the frame start and tag passed along at the same latency.

``pipe_en`` = not (AXI FIFO almost full), registered; and the pipeline's clock gate
is also off while the pipeline is empty.

7. ddm_nci: bin update and stream source
========================================

Bin macros: BIN0 lags 0..31, BIN1 lags 32..63; word ``{lag[4:0], m[3:0]}`` holds bin
2m in bits 31:0 and bin 2m+1 in bits 63:32, each 32 bits unsigned.

Per valid frame (one lag), for m = 0..15: read word m, then write it back:

* descriptor ``first`` = 0: ``new = usat32(old + p)`` per bin (``bin_sat`` on a clamp);
* ``first`` = 1: ``new = p`` (the bins are replaced); if the map-held flag is set, the old
  word goes out as a stream beat, in the order read, which is the frame order of section 8.

After an abandoned frame at lag ``p``: the descriptor's map is marked overrun. If the
descriptor is ``first``, a clear pass runs over lags ``p`` .. LAGS-1 before anything
else: each word is read, sent as a beat if the map-held flag is set, and written to
zero; so the new map lacks only the lost integration. If the descriptor is ``last``,
the map is complete from then on (held, with its overrun mark).

Held-map record: when a last-of-period bank's drain finishes or is abandoned, its map
number, configuration sequence number and status (overrun, accumulator, FFT and bin
saturation of any of its integrations) are copied into the held-map record, and the
map-held flag is set. Every frame is labelled from the held-map record as it stood
when the frame's first beat was sent, never from the bank being drained.

Stop pass: reads lags 0..LAGS-1 word by word, sends each as a beat and writes zero.

Status beat: after the last bin beat of a frame, one more beat (section 8) ends it.

8. Stream frame (m_axis)
========================

One frame per map: ``LAGS * 16`` bin beats, lag 0 first, and within a lag words
m = 0..15 (bins 2m in ``tdata[31:0]``, 2m+1 in ``tdata[63:32]``), then one status beat:

============  ===========================================================
bits          status beat field
============  ===========================================================
15:0          map number (0 for the first map of a run)
31:16         configuration sequence number of the map's bundle
32            overrun: some lags lack an integration
33            an accumulator clamped in one of the map's integrations
34            the FFT clamped in one of the map's integrations
35            a bin clamped
39:36         0
47:40         LAGS
63:48         0
============  ===========================================================

``tuser`` = 1 on the first bin beat only, ``tlast`` = 1 on the status beat only.

9. Registers and crossings
==========================

See doc/interface.rst for the register map. The clk side of ``ddm_cdc`` receives:
commands (start, stop) and the bundle, each by a four-phase request and acknowledge;
it returns status events (a vector of sticky flags) by a four-phase handshake, and the
levels ``running`` and ``reload`` (the clk side asks for the bundle again) through
``ddm_sync``. Each half of every crossing is cleared synchronously by a synchronized
copy of the other domain's reset, and a received command or bundle is acted on only
if that copy stays inactive for 3 cycles after its capture.
