.. ---------------------------------------------------------------------------
.. doc/units.rst: specification of the RTL units and constraints
.. ---------------------------------------------------------------------------

=====================================
Ledbury-DDM: unit-level specification
=====================================

This document specifies each RTL unit of ``ddm`` (rtl/, one module per file) so that
each unit can be built and tested on its own and the units fit at the top, and the
timing constraints of both modes (section 10). doc/interface.rst specifies what is
seen at the block's ports and registers; doc/plan.rst gives the plan (floorplan,
clocking, budgets). Where this document and doc/interface.rst differ,
doc/interface.rst stands.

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
  of sg13g2_slgcp_1 (GATE = en, SCE = test_en, CLK, GCLK). ``gclk`` follows ``clk``
  while ``en`` (latched while ``clk`` is low) or ``test_en`` is 1. ``test_en`` is
  ``scan_en``. A gated register must behave exactly as the same register with ``en``
  as a load enable; the gate is a power measure only.
* Synchronizer: ``ddm_sync`` (two flip-flops ``stage1`` and ``stage2``, parameterless
  1 bit: ``clk``, ``rst_n``, ``d``, ``q``; reset value 0); ``stage1`` feeds ``stage2``
  and nothing else. Reset synchronizer: ``ddm_reset_sync`` (``clk``, ``rst_in_n``,
  ``test_mode``, ``rst_out_n``): asserted asynchronously with ``rst_in_n``, released on
  the second rising edge of ``clk`` after ``rst_in_n`` rises; with ``test_mode`` at 1,
  ``rst_out_n`` is ``rst_in_n``, so that scan controls every reset.
* SRAM wrapper ``ddm_sram``: ports ``clk``, ``men``, ``wen``, ``ren``, ``addr[8:0]``,
  ``din[63:0]``, ``bm[63:0]``, ``dout[63:0]``; one RM_IHPSG13_1P_512x64_c2_bm_bist
  instance ``u_macro`` with A_DLY tied to 1, as the macro's datasheet asks, and
  A_BIST_EN and all A_BIST_* inputs tied to 0. Behaviour (the kit's model): at a
  rising edge with men=1 and wen=1, bits with bm=1 are written; with men=1, wen=0 and
  ren=1, dout takes the word at the next edge and holds it until the next read. The
  six wrappers stand at the top as ``CT0``, ``CT1``, ``CT2``, ``CT3``, ``BIN0``,
  ``BIN1``.
* Read capture: ``ddm_ctm`` and ``ddm_nci`` register each macro's ``dout`` at every
  edge in a capture register with no logic before it. The read path has about
  0.65 ns of slack at 8.146 ns (doc/plan.rst, section 7), so no logic may be added
  there.
* Registers without reset: the sample path (``ddm_input``, ``ddm_wipe``, the replica
  delay line, the S3 data copies and ``ddm_lag``), the FFT and power data and tag
  registers, the bin pairs, the macro address, data and capture registers, the
  stream FIFO entries and output data, and the held data of the crossings
  (doc/crossings.rst, section 4). None holds control state: each is read only under
  a control register that has a reset (a frame start, a valid flag, a request), or,
  for the replica delay line, only after it has been filled (section 3.4).

The RTL holds four immediate assertions, read by the simulators and ignored by
synthesis. The following table lists them.

==================  ================================================================
unit                assertion (checked at every rising edge of ``clk``)
==================  ================================================================
``ddm_sram``        no access both writes and reads (``men``, ``wen`` and ``ren``)
``ddm_ctm``         no corner-turn macro is written and read in one cycle (out of reset)
``ddm_nci``         no bin read meets a bin write (out of reset)
``ddm_axis``        the FIFO is never written when full (out of reset)
==================  ================================================================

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

Pipeline. The sample path takes one sample a cycle, with no gaps, through the five
stages that the following table gives.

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
* The following table gives the values for the index ``k = phase[31:28]`` (angle
  (2k+1) * pi/16, amplitude 3, rounded).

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
the conjugate carrier). ``|cos| + |sin| = 4`` in every row, so ``|w| <= 12`` and 5 bits
hold it.

3.4 ddm_corr_array and ddm_lag
------------------------------
``ddm_corr_array #(LAGS)`` ports: ``clk``, ``rst_n``, ``scan_en``, ``w_i``, ``w_q``
(S2), ``s1_c[1:0]`` (code at S1), ``s2_first``, ``s2_dump`` (both aligned with the
sample in S2) -> ``dump_valid``, ``dump_lag[4:0]``, ``dump_a[31:0]``, ``dump_b[31:0]``,
``acc_sat``.

* Replica delay line: ``LAGS`` x 2 bits, continuous (never stalled). Lag k correlates
  sample n with the code of sample n-k: its S4 product is ``w(n) * c(n-k)``, with
  c in {-3, -1, 1, 3}. The line has no reset: its first ``LAGS`` samples after reset
  are never inside a run, since the epoch rule starts the first run at sample 4,096 or
  later, when every tap holds a sample's code.
* S3: one broadcast register set per group of 8 lags (``LAGS/8`` groups, LAGS a
  multiple of 8), each holding w_i, 3*w_i, w_q, 3*w_q and the flags; 3w is formed
  once, before the copies. Synthesis keeps every register, so the copies stay apart
  (tools/synth.tcl; their names end in ``_bc``). Each group also holds its S4 flags
  ``first_s4`` and ``dump_s4``, aligned with its lags' products.
* S4 (per lag): select w or 3w by the code magnitude, negate by the code sign.
  ``|p| <= 36``, so 7 signed bits hold each rail.
* S5 (per lag): ``acc_i``, ``acc_q`` (16 bits). At the edge that takes a sample whose
  S2 flag ``s2_first`` was 1: ``acc <= p`` (restart); otherwise ``acc <= sat16(acc + p)``.
  The 17-bit sum is out of range when its two top bits differ. The lag's ``clamp``
  output is 1 in the cycle whose add clamps (I or Q), that is the cycle before the
  edge that stores the clamped value, and 0 at a restart. This add, clamp and restart
  multiplexer is the one-cycle accumulate loop.
* ``acc_sat`` is a registered OR over all lags and both rails of "this add clamped"
  (may be pipelined; its delay is not specified, only that every clamp produces a pulse).
  It is built as two levels: ``sat_grp`` per group of 8 lags, then the OR over the
  groups.
* Dump: at the edge at which a sample with ``s2_dump = 1`` is taken into S5, each
  lag's dump register (32 bits: ``{acc_q, acc_i}``, Q in bits 31:16, I in 15:0) loads the
  accumulator value before that edge, that is the full sum of the sub-block that has
  just ended. Then the two chains shift one lag a cycle towards their heads: during
  the 32 cycles after the load, ``dump_valid`` = 1 and ``dump_lag`` = 0, 1, ... 31,
  ``dump_a`` = lag ``dump_lag``, ``dump_b`` = lag ``32 + dump_lag`` (chain B's head is
  don't-care for ``dump_lag >= LAGB``). The chains and their clock gate are idle
  otherwise (gate enabled only for the load and the shifts).
* Dump register (per lag, on the group's gated clock): at an edge with the group's
  S4 dump flag it loads ``{acc_q, acc_i}``; at the other edges of the gated clock it
  takes the register of its neighbour further from the chain head; while the gated
  clock stands it holds. The tails, lag 31 of chain A and lag ``LAGS-1`` of chain B,
  shift in zero. Each dump register connects only to its neighbour: no 64-way
  multiplexer exists.
* ``s2_first`` and ``s2_dump`` come from ``ddm_ctrl``; they are never 1 less than 40
  cycles apart from the previous ``s2_dump``.

Cycle n is the clock cycle in which sample n is held in S1 (the edge that starts
cycle n captured it from the pins); c(n) is its code value. The following table gives
the cycle in which each register of the array holds the values of sample n.

=====  ======================================  ============================================
cycle  register                                holds
=====  ======================================  ============================================
n      S1 ``s1_c`` (``ddm_input``)             c(n), and the sample itself
n+1    S2 ``w_i``, ``w_q`` (``ddm_wipe``)      w(n)
n+1    S2 ``s2_c``                             c(n), beside w
n+1    ``s2_first``, ``s2_dump`` (inputs)      flags of sample n
n+2    S3 ``*_bc`` (per group)                 w(n), 3w(n), flags of sample n
n+2    ``code_line`` tap k                     c(n-k) (tap k holds c(t-2-k) in cycle t)
n+3    S4 ``p_i``, ``p_q`` (lag k)             w(n) * c(n-k)
n+3    S4 ``first_s4``, ``dump_s4`` (group)    flags of sample n
n+4    S5 ``acc_i``, ``acc_q``                 the sum up to sample n
n+4    ``sat_grp`` (group)                     a clamp of sample n's add in the group
n+5    ``acc_sat``                             a clamp of sample n's add in the array
=====  ======================================  ============================================

The delay line: ``s2_c`` takes ``s1_c``, tap 0 takes ``s2_c``, tap k takes tap k-1;
every register shifts every cycle. Dump timing: for a sample n with ``s2_dump`` = 1,
``dump_s4`` is 1 in cycle n+3, and the edge that ends cycle n+3 loads every dump
register with the accumulators as they stand in that cycle, the sum of the sub-block
that ends with sample n-1. From cycle n+4 to cycle n+35 ``dump_valid`` is 1 and
``dump_lag`` counts 0 to 31; the chains shift at the end of each of these cycles but
the last. Group 0's ``dump_s4`` starts this sequence.

4. ddm_ctrl: runs, periods, integrations, sub-blocks
=====================================================

Ports (clk domain), by interface, as the following table lists them.

====================  =====================================================================
interface             ports
====================  =====================================================================
clock and reset       ``clk``, ``rst_n``
``ddm_cdc``           in: ``cmd_start``, ``cmd_stop`` (one-cycle pulses), ``cfg_valid`` (a
                      checked bundle waits), ``cfg_seq``, ``cfg_freq``, ``cfg_phase``,
                      ``cfg_sublen``, ``cfg_nint``, ``cfg_pshift`` (the waiting bundle);
                      out: ``cfg_take`` (pulse: the waiting bundle is taken), ``running``
front end             out: ``nco_load``, ``nco_phase``, ``nco_freq``, ``s2_first``,
                      ``s2_dump``; in: ``acc_sat``
dump chains           in: ``dump_valid``, ``dump_lag``; out: ``wr_sub[4:0]``, ``wr_bank``
                      (sub-block and bank of the dump now in the chains)
``ddm_ctm``           in: ``bank_closed`` (pulse: the last word of an integration is
                      written), ``drain_idle``, ``ctm_abandon``
``ddm_nci``,          in: ``job_done``, ``fifo_empty``; out: ``job_start``, ``job_read``,
``ddm_axis``          ``job_bank``, the descriptor of the job (``job_first``, ``job_last``,
                      ``job_stop``, ``job_acc_sat``, ``job_map``, ``job_seq``,
                      ``job_pshift``), ``run_start``
status events         out: ``ev_overrun``, ``ev_acc_sat``, ``ev_idle`` (one-cycle pulses)
====================  =====================================================================

Configuration bundle (section 9): ``seq[15:0]``, ``freq[31:0]``, ``phase[31:0]``,
``sublen[12:0]`` (128..4096), ``nint[15:0]`` (1..65535), ``pshift[4:0]``. The
active bundle (reset values: seq 0, freq 0, phase 0, sublen 4096, nint 1, pshift 0)
changes only when idle or at a period start: if ``cfg_valid`` is 1 when idle, or two
cycles before a period's first sample enters S1, it is taken (``cfg_take``) and used
from that period on. The next cycle ``nco_load`` is 1, so the NCO loads the bundle's
phase as the period's first sample enters S1; the sub-block length and integration
count in use change when that sample enters S1. ``cfg_valid`` is expected to fall
within one cycle of ``cfg_take``.

Run state: IDLE, WAIT_EPOCH, RUN, STOPPING (last period finishing), FLUSH (last dump
and drain), PASS (read-only pass of the held map), then IDLE. The RTL names the
states ``ST_IDLE``, ``ST_WAIT``, ``ST_RUN``, ``ST_FLUSH`` and ``ST_PASS``; STOPPING is
``ST_RUN`` with ``stop_req`` set.

* ``cmd_start`` in IDLE: map-held flag cleared, map number 0, go to WAIT_EPOCH. In any
  other state a start is ignored (doc/interface.rst: the command is refused at the APB
  side only when a command is still in flight; a start while running has no effect).
* ``cmd_stop`` in WAIT_EPOCH: back to IDLE at once. In RUN: go to STOPPING; the current
  period completes. A stop in any other state has no effect.
* Counters in RUN, all for the sample in S1: samples left in the sub-block after it
  (``cnt``, L-1 down to 0), sub-block index (``sub``, 0..31), integration index
  within the period (``intg``, 0..nint-1), map number (``map``, 16 bits, +1 per
  period, wraps), bank (toggles at each integration, bank 0 first after start).
* Flags to the front end: ``s2_first`` = 1 for the first sample of every sub-block of
  the run; ``s2_dump`` = 1 for the first sample of every sub-block except the run's
  very first, and once more for the sample after the run's last sub-block (with
  ``s2_first`` free, since no period follows).
* For each dump, ``wr_sub`` and ``wr_bank`` give the sub-block index and bank of the
  sub-block that the dump carries; they stay valid for the whole dump (40 cycles).
* Descriptor of a bank (stored at the first dump write of its integration, the dump
  of sub-block 0, and used by the drain): ``pshift``, ``first`` (integration 0 of its
  period), ``last`` (integration nint-1), ``map[15:0]``, ``seq[15:0]``; and, taken at
  ``bank_closed``, ``acc_sat`` (an accumulator clamped during this integration).
  Clamp pulses that arrive before ``bank_closed``, about 35 cycles after the
  integration ends, belong to the integration that ended: a sub-block cannot clamp in
  its first 900 samples (32,767 / 36 > 910). Clamps count only in the run window:
  the run delayed by six cycles, or FLUSH until the last bank is closed;
  ``acc_sat`` follows the sample in S1 by five cycles, and the extra cycle drops only
  the run's first sample, which restarts the accumulators and cannot clamp.
* A bank is ready to drain at ``bank_closed``. Drain jobs run one at a time, in
  integration order (``ddm_ctm``, ``ddm_power``, ``ddm_nci``); the job of a ready
  bank starts when no job runs (``drain_idle``).
* Lost integration: if a bank is still ready, never started, when the first dump of
  its next integration writes it, that integration is lost. Its descriptor moves to
  the lost-job record (``ld_*``), which runs before the next bank as a job without
  data (abandoned at lag 0). If a record is already waiting the two are merged:
  ``first`` of either, ``last`` and the labels of the newer. A record waiting when the
  drain becomes free in a first-dump-write cycle is merged first (``start_ld`` waits
  for ``~first_wr``). Which maps are then sent is given by doc/interface.rst section
  3: a map whose last integration is lost and merged with the next period's first is
  not sent, even when its earlier integrations were drained; a record drained alone
  that holds a map's last integration sends that map, marked overrun.
* A bank being read when it is written again is abandoned by ``ddm_ctm``
  (``ctm_abandon``, section 5).
* Map-held flag: cleared by reset and by start; set when the drain of a
  last-of-period bank finishes or is abandoned (section 7).
* Stop: after the last period's last integration is written and drained, the stop
  job streams the held map (section 7). The block is idle (``ev_idle``, ``running``
  0) once the stop job is done and the stream FIFO is empty, so the last map has left
  the block before idle is reported. The map-held flag and record are kept in
  ``ddm_nci``.

5. ddm_ctm: corner-turn writes and reads
========================================

Macros: bank 0 is CT0 (lags 0..31) and CT1 (lags 32..63); bank 1 is CT2 and CT3.
Word address ``{lag[4:0], sub[3:0]}``; sub[4] selects the half: bits 31:0 hold
sub-blocks 0..15, bits 63:32 sub-blocks 16..31; each half is ``{Q[15:0], I[15:0]}``.

Write: for each cycle with ``dump_valid``, write chain A's head into the bank's
lags-0..31 macro and, if ``dump_lag < LAGB``, chain B's head into its lags-32..63
macro, at ``{dump_lag, wr_sub[3:0]}`` with the mask of half ``wr_sub[4]``. Writes have
priority: a macro is never read and written in one cycle. ``bank_closed`` pulses after
the last write of sub-block 31. One data register per chain drives both halves of the
data pins of the two macros of its column (CT0 and CT2 for chain A, CT1 and CT3 for
chain B); one pair of mask registers drives all four.

Read (drain): for lag 0 .. LAGS-1 of the bank, read the lag's 16 words in
bit-reversed address order ``sub[3:0] = bitrev4(k)``, k = 0..15, one read every two
enabled cycles, and give the FFT two samples from each word, the low half first:
the FFT thus receives sub-blocks in the 5-bit bit-reversed order 0, 16, 8, 24, 4, 20,
... Each lag is one frame of 32 consecutive enabled cycles.

Drain job: ``job_start`` from ``ddm_ctrl`` with ``job_read`` = 1 for a bank to read,
or 0 for a job that has no data (a lost integration or the stop pass), which starts
abandoned at lag 0.

Overrun: if the dump of sub-block 0 of an integration starts writing a bank whose
drain has not finished reading, the drain abandons that bank at once: it reads nothing
more from it (the write wins), the lag being read becomes an invalid frame (its
remaining samples are fed as zeros so that frames stay aligned), and no later lag of
that bank is read. ``ab_valid`` is set and ``ab_lag`` holds ``p``, the lag of the
next word that would have been read; ``ddm_nci`` ignores the frames of lags ``p``
and above. The feed goes on with zeros and then one tail frame.

Frames: a frame starts on each 32nd enabled cycle (``fft_in_start``), and frames
follow each other while ``pipe_en`` is 1: the data frames of the job, then frames of
zeros with an invalid tag until ``ddm_nci`` reports the job done, then zeros up to the
next frame boundary. After reset the feed sends 4 frames of zeros with an invalid
tag (``INIT_FRAMES``) before the first job can start, so that no frame or tag left in
the FFT and power registers from before the reset reaches ``ddm_nci``. The job's
descriptor does not travel with the data: ``ddm_ctrl`` holds it on its ``job_*``
outputs for the whole job. The tag is 8 bits, taken by the FFT with ``in_start``, as
the following table gives.

=====  ==============================================================================
bits   tag field
=====  ==============================================================================
7      tail: the last frame of the job (its last lag, or the frame that ends an
       abandoned job)
6      valid: the frame carries lag data of the job
5:0    lag
=====  ==============================================================================

Read and feed timing. ``pipe_en`` is a register and changes only at word boundaries:
the two enabled cycles that carry one word's halves are consecutive. The read of the
next word is made at the edge that starts the feed of the current word; its data
reach the capture register two edges later, exactly when the current word's second
half has been taken, and stay there until the next read. The first word of a job is
read ahead (prefetch). Without a stall the prefetch read is in the macro's input
registers 2 cycles after ``job_start``, and the first frame starts at the FFT input
2 cycles after that read.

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

The arithmetic widths of the FFT rest on the bounds that the following table gives;
each is a truncation or a clamp in the RTL.

====================  ===================================================================
part                  bound
====================  ===================================================================
butterfly             sums with the rounding constant fit 18 bits; a halved addition lies
                      in [-32768, 32767]; a halved subtraction lies in [-32768, 32768],
                      and only 32768 is clamped (to 32767)
W8 rotation           the multiplier input, ``|x_re +- x_im| <= 65536``, times C8 = 11585
                      stays below 2^30, so the rounded quotient fits 17 bits; one
                      multiplier serves the real and imaginary parts, since the rotated
                      positions 5 and 7 of each group of 8 are never adjacent
twiddle               ``|w_re| <= 16384``, ``|x_re + x_im| <= 65536``,
                      ``|w_im - w_re| <= 23170`` and ``|w_re + w_im| <= 23170``: each
                      of k1, k2, k3 lies in [-2^30, 2^30 - 1] and is kept in 31 bits;
                      ``|re|, |im| <= 32768 x 23170 < 2^30``, so the rounded quotient
                      fits 17 bits before the clamp
power                 each square is at most 2^30 and their sum at most 2^31, so 32
                      unsigned bits hold it
====================  ===================================================================

The FFT's clamp pulse counts only elements that belong to a frame; the W8 rotation and
the multiplier clamp at their outputs, which are the inputs of stages 3 and 4, so they
use the frame activity of those stages. The tag moves from the FFT's input tag register
to its output tag register at ``TAP_TAG`` = 31; any tap from ``LATENCY`` - 32 to 31
works.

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

Map status (bits 35:32 of the status beat): overrun, accumulator clamp, FFT clamp and
bin clamp. It is cleared at the start of a first job, which then takes its
accumulator flag, and collects the flags of every job of the map. The FFT's ``sat``
is a register of the gated drain pipeline: it holds through the cycles in which
``pipe_en`` stops the pipeline, so it is counted only in cycles with ``pipe_en`` at 1,
and each clamp counts once, also across a stall.

7.1 Bin operations
------------------

Both bin macros share the address, data and enable registers, but for their memory
enables; every write writes the full word. Each bin operation reads one word and,
three cycles later, writes it back. The following table gives its steps, counted
from the edge X that starts it.

==============  ====================================================================
when            step
==============  ====================================================================
edge X          the read is in the macro input registers (cycle X)
edge X+2        the read data are in the capture register (no logic before it)
cycle X+2       the new word is computed; the old word is pushed into the stream
                FIFO if the operation streams; the new word goes into the data
                register
cycle X+3       the write is in the macro input registers (the last write of a job
                comes one cycle after its stream beat)
==============  ====================================================================

Operations start only at the end of cycles with ``slot`` = 1; ``slot`` toggles every
cycle and is cleared at job start, so reads fall on one cycle parity and writes on the
other, and a read never meets a write. Once started, an operation completes in fixed
time whatever ``pipe_en`` does; only the start waits for ``pipe_en``.

Frames from ``ddm_power`` (``pw_start`` with bin 0, one bin per enabled cycle, in
natural order, tag as in section 5) are taken in enabled cycles. For a valid frame
whose lag is below the abandon lag, the two bins of word m are kept as a pair, and
operation m starts at the end of the enabled cycle that brings bin 2m+1, or one cycle
later if that cycle has no start slot. Operation modes: accumulate, ``usat32(old +
p)`` (``bin_sat`` on a clamp); replace, for the first integration of a period
(``new = p``); zero, for the passes.

Jobs run one at a time; the descriptor inputs from ``ddm_ctrl`` are stable during a
job.

* ``stream`` = (``first`` or ``stop``) and the map-held flag, taken at job start. A
  first or stop job takes the held map (the flag is cleared), and its operations send
  each old word as a beat; the first beat (lag 0, word 0) carries ``tuser``.
* The tail frame ends the job's frames. Without abandon the tail is the last lag.
  With abandon at lag ``p`` (``ab_valid``) overrun is marked in the map status (not
  for the stop job), and a first or stop job then runs a pass over lags ``p`` ..
  ``LAGS-1``: read, send if ``stream``, write zero.
* After the last operation comes the status beat (``tlast``) if ``stream``. When the
  operation pipeline is empty, a ``last`` job (not ``stop``) copies its map number,
  configuration sequence number and map status into the held-map record and sets the
  flag; then ``job_done``. The record thus changes only after that job's status beat.

Drain latency, with ``m_axis_tready`` always 1. LAT is the FFT latency plus the power
latency in enabled cycles: 41 + 2 = 43 (``LATENCY`` of ``ddm_fft`` and
``ddm_power``). From the first corner-turn read of an integration (the cycle the read
is in the CT macro's input registers) to the first bin beat entering the FIFO: LAT + 6
cycles if LAT is odd, LAT + 7 if it is even (the first operation then waits one cycle
for its slot). Beats follow every 2 cycles, and the last bin write comes 1 cycle after
the last bin beat enters the FIFO. So the first read to the last write takes
LAT + 6 + 2 x (16 x ``LAGS`` - 1) + 1 = 32 x ``LAGS`` + 48 cycles: 1,584 at
``LAGS`` = 48. Integrations that send no beats take the same time. The bench measures
this span at the ports as ``FIGURE drain_cycles`` (doc/verification.rst, section 7).

8. Stream frame (m_axis)
========================

One frame per map: ``LAGS * 16`` bin beats, lag 0 first, and within a lag words
m = 0..15 (bins 2m in ``tdata[31:0]``, 2m+1 in ``tdata[63:32]``), then one status beat,
whose fields the following table gives.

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

8.1 ddm_axis
------------

Beats from ``ddm_nci`` enter a FIFO of 8 entries (``DEPTH``) of 66 bits
(``{tlast, tuser, tdata}``). Each entry register has its own clock gate, open only in
the cycle that writes it. The output registers ``m_axis_*`` sit next to the pins:
``m_axis_tvalid`` is the register "the output stage holds a beat" and never depends on
``m_axis_tready`` in the same cycle; ``m_axis_tready`` only pops the FIFO (output stage
reload, read pointer, count). The output registers of ``m_axis_tlast`` and
``m_axis_tuser`` are reset to 0, so that no control output is unknown after a reset;
``m_axis_tdata`` has no reset and is valid only with ``m_axis_tvalid``. ``fifo_empty`` (no beat in the FIFO or the output
stage, from registers only) tells ``ddm_ctrl`` that the stream has drained.

Almost full: ``afull`` is a register, 1 when the FIFO holds ``AFULL_AT`` = 5 or more
entries; it stops the drain pipeline through ``pipe_en`` (``ddm_ctm``). At most 3 beats
enter after ``afull`` rises, which is ``DEPTH - AFULL_AT``:

* ``pipe_en`` falls at most 2 cycles after ``afull`` rises (it is a register and may
  fall only on a word boundary of the corner-turn feed), so the last enabled cycle is
  at most 1 cycle after the rise;
* a beat enters the FIFO 3 or 4 cycles after the end of the enabled cycle that
  started its bin operation (start, macro read, capture, push; one more cycle when the
  start waits for its slot);
* bin operations start on every second cycle at most (section 7.1).

An assertion checks that the FIFO is never written when full (section 1).

9. Registers and crossings
==========================

See doc/interface.rst for the register map. The clk side of ``ddm_cdc`` receives:
commands (start, stop) and the bundle, each by a four-phase request and acknowledge;
it returns status events (a vector of sticky flags) by a four-phase handshake, and the
levels ``running`` and ``reload`` (the clk side asks for the bundle again) through
``ddm_sync``. Each half of every crossing is cleared synchronously by a synchronized
copy of the other domain's reset, and a received command or bundle is acted on only
if that copy stays inactive for 3 cycles after its capture. doc/crossings.rst gives
each crossing, its protocol and its reset behaviour in full.

9.1 ddm_apb
-----------

APB3 slave on ``pclk`` without wait states (``pready`` is 1). The setup phase
(``psel`` and not ``penable``) registers what the access needs: the word index,
whether the access is in the map, the checks that depend on the address and the write
data, and for a read the read data. So ``prdata`` and ``pslverr`` come from registers
in the access phase. A write takes effect at the edge that ends the access phase,
unless ``pslverr`` is 1, in which case it has no effect. The access phase adds the
checks against the crossing state (a command or APPLY while one is pending).

The STATUS event bits (8 to 13) are sticky; an event in the cycle of a write 1 to
clear is kept. ``irq`` is a register, so it changes only at a ``pclk`` edge.

Each configuration shadow (``sh_*``) is clocked through its own clock gate, open only
for its write. The applied copy (``ap_*``) is clocked through one gate, open only for
an accepted APPLY; an APPLY is refused while a bundle is in flight, so the applied
copy is stable during every transfer, and every bundle, the reload after a reset of
the ``clk`` domain included, is sent from it.

10. Timing constraints
======================

The constraints are written by mode, one SDC file each; the flow times the
functional mode, and sign-off reads both. The following table gives the two modes.

=======  ============================  ===================  ==============================
mode     file                          ``scan_en``,         clock periods
                                       ``test_mode``
=======  ============================  ===================  ==============================
func     constraints/ddm_func.sdc      0, 0                 ``clk`` from the environment
                                                            variable ``DDM_CLK_PERIOD``,
                                                            8.4268 ns if it is not set
                                                            (8.1459 ns for the eco
                                                            revision, 7.6368 ns for the
                                                            fast one); ``pclk`` 20 ns;
                                                            sign-off adds a second file
                                                            (doc/crossings.rst, section
                                                            7)
shift    constraints/ddm_shift.sdc     1, 1                 both clocks 40 ns
=======  ============================  ===================  ==============================

Both modes set a setup uncertainty of 0.25 ns and a hold uncertainty of 0.05 ns on
every clock, derates of 0.95 (early) and 1.05 (late) on cell and net delays, the
driver sg13g2_buf_4 on every input (clocks included) and a load of 0.020 pF on every
port. Each file sources /opt/signoff/sdc.tcl, whose ``at_mean_arrival`` gives the
reference of the test port budgets.

10.1 Port budgets
-----------------

Every interface budget counts from the edge at its clock's pin, as the chip
integrator sees the block (DR-11): the port delays name the clock itself. The test
ports count from the mean clock arrival at the registers. The following table gives
the budgets of the functional mode; every ``-min`` delay is 0.

==========================================  ======  =====================  ==============
ports                                       clock   maximum delay          counted from
==========================================  ======  =====================  ==============
``fe_i``, ``fe_q``, ``cr_code`` (in)        clk     4.1 ns                 pin edge
``m_axis_tready`` (in)                      clk     3.3 ns                 pin edge
``m_axis_tdata``, ``m_axis_tvalid``,        clk     3.3 ns                 pin edge
``m_axis_tlast``, ``m_axis_tuser`` (out)
``psel``, ``penable``, ``pwrite``,          pclk    8.0 ns                 pin edge
``paddr``, ``pwdata`` (in)
``prdata``, ``pready``, ``pslverr``,        pclk    8.0 ns                 pin edge
``irq`` (out)
``scan_en``, ``test_mode``,                 clk     a quarter of the       mean arrival
``scan_in[7:0]`` (in), ``scan_out[7:0]``            period
(out)
``scan_in[8]`` (in), ``scan_out[8]`` (out)  pclk    5.0 ns                 mean arrival
==========================================  ======  =====================  ==============

In the shift mode every port but the clocks and the resets has a quarter of the
40 ns period, 10 ns, from the mean arrival of its clock: the APB ports, ``irq`` and
chain 8 on ``pclk``, the others on ``clk``.

10.2 Exceptions
---------------

Each exception carries its reason on the line above it in the SDC. The following
table groups them.

=====================  ======  ==================================================================
exception              mode    content and reason
=====================  ======  ==================================================================
case analysis          both    ``scan_en`` and ``test_mode`` at 0 in func, at 1 in shift: the chip
                               holds scan shift off in functional use, and the tester holds both
                               at 1 for the whole shift, so the resets bypass their synchronizers
reset inputs           func    ``rst_n`` and ``presetn`` load only ``u_rst_clk`` and
                               ``u_rst_pclk`` and change at any phase: maximum delay 4.0 ns,
                               under half the sample period, which keeps each synchronizer beside
                               its pin; no hold check, since the release is taken at any phase
reset inputs           shift   the tester changes the resets only while the clocks stand, and
                               they reach every reset pin through the synchronizer bypass:
                               maximum delay 10 ns; no hold check
crossings              both    one maximum delay (8.0 ns) and one hold removal per start point
                               between ``clk`` and ``pclk``, never clock groups
                               (doc/crossings.rst, section 7); the ``pclk`` reset copy into
                               ``u_cdc.u_pclk_up`` is held to 4.0 ns for the 3-cycle check
                               (doc/crossings.rst, section 4)
=====================  ======  ==================================================================

In the shift mode the reset copies ``u_rst_pclk.stage2`` and ``u_rst_clk.stage2``
start no crossing: ``test_mode`` passes the raw resets round the reset synchronizers,
so their bounds belong to the functional mode alone. The functional mode has 33
exceptions and the shift mode 28.
