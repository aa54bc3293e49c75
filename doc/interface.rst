.. ---------------------------------------------------------------------------
.. doc/interface.rst: ports, registers and stream of the block
.. ---------------------------------------------------------------------------

===================================
Ledbury-DDM: ports and registers
===================================

What the block ``ddm`` shows at its ports and registers, fully enough to verify
from. The block is built with ``LAGS`` = 48 (rtl/ddm.v), and its 64-lag derivative
``ddm64`` with ``LAGS`` = 64 (section 8). Every figure that depends on the lag count is
written in terms of ``LAGS``.

1. Ports
========

The table lists every port with its direction, the edge it sits on and its function.

=======================  =====  =====  ===============================================
port                     dir    edge   function
=======================  =====  =====  ===============================================
``clk``                  in     W (S)  sample clock, 118.668 MHz; 122.76 MHz after the ECO
``rst_n``                in     W      active-low reset of the ``clk`` domain, asynchronous assertion
``fe_i[1:0]``            in     W      nadir in-phase sample, sign-magnitude
``fe_q[1:0]``            in     W      nadir quadrature sample, sign-magnitude
``cr_code[1:0]``         in     W      clean code replica, sign-magnitude
``m_axis_tdata[63:0]``   out    E      stream data
``m_axis_tvalid``        out    E      stream valid
``m_axis_tready``        in     E      stream ready
``m_axis_tlast``         out    E      last beat of a map (the status beat)
``m_axis_tuser``         out    E      first beat of a map
``pclk``                 in     N      APB clock, 50 MHz, asynchronous to ``clk``
``presetn``              in     N      active-low reset of the ``pclk`` domain
``psel``                 in     N      APB select
``penable``              in     N      APB enable
``pwrite``               in     N      APB write
``paddr[11:0]``          in     N      APB byte address (bits 1:0 ignored)
``pwdata[31:0]``         in     N      APB write data
``prdata[31:0]``         out    N      APB read data
``pready``               out    N      APB ready (always 1: no wait states)
``pslverr``              out    N      APB error (section 4)
``irq``                  out    N      interrupt, level, ``pclk`` domain
``scan_en``              in     W      scan shift enable (0 in functional mode)
``test_mode``            in     W      test mode: bypasses the reset synchronizers (0 in functional mode)
``scan_in[8:0]``         in     W      scan chain inputs: 0 to 7 on ``clk``, 8 on ``pclk``
``scan_out[8:0]``        out    W      scan chain outputs
=======================  =====  =====  ===============================================

Sign-magnitude, for ``fe_i``, ``fe_q`` and ``cr_code``: bit 1 is the sign (1 negative),
bit 0 the magnitude (0 means 1, 1 means 3). So 2'b00 = +1, 2'b01 = +3, 2'b10 = -1,
2'b11 = -3.

Sample timing. A new sample is taken on every rising edge of ``clk``. Sample 0 is the
value at the second rising edge after ``rst_n`` rises; sample n is taken n edges later.

2. Function
===========

Runs. A start command (CTRL.START) begins a run at the next epoch: the first sample
whose index is a multiple of 4,096 and that is taken at least 2 cycles after the
command has reached the ``clk`` domain (the crossing takes at most 3 ``pclk`` and 6
``clk`` cycles). A run is a sequence of periods; each period makes one map from NINT
integrations; each integration is 32 sub-blocks of SUBLEN samples; there are no gaps.

Correlation. For lag k (0..LAGS-1) and sub-block s of an integration, the correlator
forms ``x_k(s) = sum over the sub-block's samples n of w(n) * c(n-k)``, where c is the
code replica, ``w(n) = (I + jQ) * (cos - j sin)`` is the sample with the carrier wiped off
by the NCO (doc/units.rst 3.2 gives the 16-entry table and the phase rule), the I and Q
sums each clamped to 16 bits at every addition. The NCO phase is NCO_PHASE at the first
sample of every period and advances by NCO_FREQ per sample (units of 2^-32 cycles).

Doppler. Each lag's 32 sub-block values give ``X_k(b) = (1/32) sum_s x_k(s) e^(-j 2 pi b s / 32)``
for bin b = 0..31, computed with rounding as doc/plan.rst defines. Bin b holds a residual
carrier of ``b / (32 * SUBLEN)`` cycles per sample for b < 16 and ``(b - 32) / (32 * SUBLEN)``
for b >= 16: positive bins are signals whose carrier lies above the NCO frequency.

Power and accumulation. ``P_k(b) = (Re^2 + Im^2) >> PSHIFT``; the map is the sum of P over
the period's NINT integrations, each bin clamped to 2^32-1.

3. Stream (AXI4-Stream master)
==============================

* ``m_axis_tvalid`` does not depend on ``m_axis_tready``; once raised it stays up, with
  ``m_axis_tdata``, ``tlast`` and ``tuser`` unchanged, until the beat is accepted.
* A map is sent while the next period's first integration is processed. One frame per
  map: LAGS x 16 bin beats, then one status beat. Bin beats: lag 0 first; within a lag,
  beat m = 0..15 carries bin 2m in ``tdata[31:0]`` and bin 2m+1 in ``tdata[63:32]``,
  each an unsigned 32-bit power sum. ``tuser`` is 1 on the first bin beat only;
  ``tlast`` is 1 on the status beat only. After a reset ``m_axis_tvalid``,
  ``m_axis_tlast`` and ``m_axis_tuser`` are 0; ``m_axis_tdata`` is unknown until the
  first beat.
* Status beat: bits 15:0 map number (0 for the first map of a run, +1 per period);
  31:16 configuration sequence number (CFG_SEQ of the bundle the map was made with);
  32 overrun (the map lacks one or more integrations in some lags); 33 an accumulator
  clamped; 34 the FFT clamped; 35 a bin clamped (each in any of the map's integrations);
  47:40 LAGS; other bits 0. Bits 33 to 35 count every clamp of the map's integrations,
  also of an integration that some or all lags lack: an accumulator clamp of a lost or
  abandoned integration, and an FFT clamp of a lag that the drain fed in part.
* The first map of a run is sent while the second period's first integration is drained,
  during the integration that follows it; the
  last map of a run is sent after the run's last period, before the block reports idle.
  No beat is sent before the first map of a run exists.
* Backpressure: the receiver may hold ``m_axis_tready`` low at any time. The block keeps
  sampling; a map being sent waits. If a map's sending is not finished when its
  integration's corner-turn bank must be written again, an overrun occurs. The slack is
  about 33 x SUBLEN - 32 x LAGS cycles, because the bank is written again one sub-block
  into the integration two later: at SUBLEN 128 a stall from a frame's first beat causes
  no overrun up to 2,650 cycles with 48 lags and 2,143 cycles with 64. At an overrun
  STATUS.OVERRUN is set,
  the frame being sent is still completed with all its beats and ``tlast``, and the map
  that lost data carries bit 32 in its own status beat. Its lags that missed the
  integration lack exactly that integration.
* A stall that lasts beyond the next rewrite as well loses whole integrations. The
  rules below fix which maps are sent after such a stall and what each holds.

Lost integrations. Integrations are drained one at a time, in the order in which they
end. An integration's bank is written again from the first dump write (lag 0 of
sub-block 0) of the integration two later:

1. If the drain of the integration has started and has not read the whole bank by
   then, it is abandoned: the lags from a split lag on lack the integration (above).
2. If its drain has not started by then, the integration is lost in every lag, and a
   record of it waits for the drain. If a record is already waiting, the two are
   merged into one record, which stands for the later integration's map; a record
   that holds the first integration of a period clears every bin when drained.
3. When the drain becomes free, a waiting record is drained before the next bank. It
   reads no data. If it holds a period's first integration, it clears the bins and
   sends the held map, if one is held. If it holds the last integration of the map it
   stands for, that map is complete and held for sending, with bit 32.
4. The drain becoming free in the very cycle of a first dump write that loses an
   integration: the loss is merged first (rule 2), then the merged record is drained.

The table gives what follows at the stream for a map M.

=======================================================  ====================================
case of map M                                            frame of map M
=======================================================  ====================================
no integration of M lost or abandoned                    sent, exact
an integration of M abandoned at a split lag             sent, bit 32; the lags from the
                                                         split on lack that integration
integrations of M lost; M's last integration drained or  sent, bit 32; every lag lacks the
its record's drain started before the next loss          lost integrations; if M's first
                                                         integration is lost, M holds only
                                                         the integrations drained after the
                                                         record (every bin 0 if none)
M's last integration lost and merged (rule 2) with the   not sent: M's map number is missing
next period's first integration before its record's      from the stream, also when earlier
drain started                                            integrations of M were drained whole
                                                         or in part
=======================================================  ====================================

Caveat of the released RTL, at both lag counts. The split lag is taken from the
drain's corner-turn read, which runs about two words ahead of the words that enter the
FFT. If the abandonment falls just after that read has moved into the next lag (on its
first or second word), the lag before the split lag is still counted among the lags
with the integration, but its last one or two corner-turn words enter the FFT as zeros.
That lag then matches neither the map with the integration nor the map without it. The
rest of the frame is as the table gives, with bit 32. The case needs a stall beyond
the allowed slack. It is erratum E1 of the revisions of the base and m1 steppings and of
``ddm64``'s base and eco (doc/integration.rst, section 14.1). Stepping m2 takes the
split lag from the FFT's feed and has no such lag (section 9).

4. Registers
============

APB3 slave on ``pclk``: no wait states (``pready`` = 1), byte addresses, 32-bit
registers at word offsets. Writes take effect at the end of the access phase.

======  =============  ======  =========  =========================================
offset  name           access  reset      fields
======  =============  ======  =========  =========================================
0x000   ID             RO      see text   31:16 0xDD4D; 15:8 LAGS; 7:0 version: 0x01 in
                                          base, eco and fast, 0x02 in stepping m1,
                                          0x03 in stepping m2
0x004   CTRL           RW/W1   0          0 START (write 1; reads 0); 1 STOP (write 1;
                                          reads 0); 2 APPLY (write 1; reads 0);
                                          8 IE_MAP, 9 IE_OVERRUN, 10 IE_SAT, 11 IE_IDLE
                                          (interrupt enables, RW); 12 IE_BINSAT (RW) in
                                          steppings m1 and m2, unused (reads 0) in
                                          base, eco and fast (section 7)
0x008   STATUS         RO/W1C  0          0 RUNNING (RO); 1 APPLY_PENDING (RO); 2 CMD_PENDING
                                          (RO); 8 MAP_DONE, 9 OVERRUN, 10 ACC_SAT, 11 FFT_SAT,
                                          12 BIN_SAT, 13 IDLE_DONE (sticky, write 1 to clear).
                                          RUNNING is 1 from the arrival of a START in the
                                          ``clk`` domain, also while the run waits for its
                                          epoch, until the block is idle.
0x00C   CFG_SEQ        RW      0          15:0 configuration sequence number (shadow)
0x010   NCO_FREQ       RW      0          31:0 NCO frequency word (shadow)
0x014   NCO_PHASE      RW      0          31:0 NCO initial phase (shadow)
0x018   SUBLEN         RW      4096       12:0 sub-block length, 128 to 4,096 (shadow)
0x01C   NINT           RW      1          15:0 integrations per map, 1 to 65,535 (shadow)
0x020   PSHIFT         RW      0          4:0 power right shift (shadow)
0x024   APPLIED_SEQ    RO      0          15:0 CFG_SEQ of the last applied bundle
======  =============  ======  =========  =========================================

Unused bits read 0 and are ignored on writes.

Sticky events (STATUS bits 8 to 13) are set from the ``clk`` domain: MAP_DONE when a
map's status beat is written into the 8-entry output FIFO, so it can be set before the
beat is accepted at the port; OVERRUN at an overrun; ACC_SAT, FFT_SAT and BIN_SAT at a
clamp; IDLE_DONE when a stop has completed (last map sent, block idle), also for a STOP
while the run waits for its epoch. ACC_SAT, FFT_SAT and BIN_SAT are set only by clamps
within a run's integrations.
``irq`` = OR of (MAP_DONE and IE_MAP), (OVERRUN and IE_OVERRUN), ((ACC_SAT or FFT_SAT or
BIN_SAT) and IE_SAT), (IDLE_DONE and IE_IDLE); stepping m1 adds the term (BIN_SAT and
IE_BINSAT) to the OR (section 7). ``irq`` is registered: it follows STATUS and CTRL one
``pclk`` cycle later.

PSLVERR (the access completes, with ``pslverr`` = 1 in its access phase, and a write has
no effect at all):

* any access to an offset not in the table (0x028 to 0xFFC);
* a write to ID or APPLIED_SEQ;
* a write to SUBLEN whose bits 12:0 are outside 128 to 4,096; a write to NINT whose bits
  15:0 are 0;
* a write to CTRL with START or STOP set while CMD_PENDING is 1, or with APPLY set while
  APPLY_PENDING is 1, or with START and STOP both set;
* in stepping m2 only: any access whose setup phase falls while the register block is
  held by its reset, and a write to CTRL with START or STOP set while the ``clk``
  domain is in reset or recovering from it (section 9).

Configuration bundle. CFG_SEQ, NCO_FREQ, NCO_PHASE, SUBLEN, NINT and PSHIFT are shadows:
writing them changes nothing in the running block. CTRL.APPLY copies the six shadows
into the applied set (APPLIED_SEQ reads its CFG_SEQ) and sends that set to the ``clk``
domain as one bundle; APPLY_PENDING is 1 from the write until the ``clk`` domain has
taken the bundle into use. The ``clk`` domain takes it at once when idle, and otherwise
at the next period start; the whole period then uses it. A map's status beat carries
its CFG_SEQ.

Commands. START and STOP cross to the ``clk`` domain one at a time. CMD_PENDING is 1 from
the write until the crossing's handshake has completed, at most 10 ``clk`` + 5 ``pclk``
cycles after the access phase ends, and 12 ``clk`` + 7 ``pclk`` cycles (242 ns at
8.4268 ns) with metastable first stages. START while running and STOP while idle have no
effect. STOP while waiting for the epoch returns to idle at once; STOP while running
ends the run at the end of the current period, after which the last map is sent and
IDLE_DONE is set.

5. Requests that meet
=====================

* Event and clear in the same cycle: a sticky STATUS bit that software clears (write 1)
  in the ``pclk`` cycle in which the ``clk`` domain's event sets it stays 1: the set
  wins (``sticky <= (sticky & ~clear) | ev_set``, where ``clear`` is the written ones
  of an accepted STATUS write and ``ev_set`` the events that reach the ``pclk`` domain
  in that cycle). ``irq`` then follows the bit, which is 1.
* APPLY while a bundle is pending: refused with PSLVERR (section 4); the pending bundle
  goes on unchanged. Writing shadows while a bundle is pending is allowed; they are sent
  only by the next APPLY.
* APPLY at a period boundary: the bundle is used from the first period that starts after
  the ``clk`` domain has checked it; a bundle is never split between periods.
* Start and stop while another command is in flight: refused with PSLVERR.
* START and APPLY in one CTRL write: the order is free; the run's first period uses the
  new bundle or the previous one, and its map's CFG_SEQ shows which.
* Dump write against drain read on one corner-turn macro: the write wins; the drain
  abandons its bank (overrun, section 3).
* Stream backpressure against the next map: the map being sent is completed first, in
  full, before any beat of the next.

6. Resets
=========

Both resets are asserted asynchronously and released through a two-stage synchronizer
of their own domain, so a domain leaves reset at the second rising edge of its clock
after its reset rises. Each half of every crossing is cleared by both resets, the other
domain's through a synchronized copy (:doc:`crossings`, section 4).

* ``rst_n`` alone (``presetn`` high): the ``clk`` domain returns to idle at once; the run,
  the held map and any frame in progress are lost (a partial frame is not completed);
  ``m_axis_tvalid`` falls. RUNNING reads 0 within 4 ``pclk`` cycles. On leaving reset the
  ``clk`` domain asks for the applied set again and takes it: the next run uses the last
  applied set, never the shadows. No command and no event is created by the reset. A
  START or STOP in flight is dropped, so the block is idle after the reset, and a status
  event in flight is either set in STATUS or lost.
* ``presetn`` alone (``rst_n`` high): the registers return to their reset values, a bundle
  or command in flight is dropped, and the ``clk`` domain goes on with the run and the
  configuration it has; it takes no command or bundle from the reset. A status event in
  flight is dropped. RUNNING reads the true state after the recovery time of section 6.1.
* Both: everything returns to reset values.

Each reset must be held low for the minimum time in the table below, measured at the
block's pins. The figures hold at every ``clk`` period of the block (7.6368 to
8.4268 ns) with ``pclk`` at 20 ns.

=================  ============  ==================================================================
reset              minimum low   why
=================  ============  ==================================================================
``rst_n`` alone    80 ns, four   The ``pclk`` half of each crossing sees the ``clk`` reset through
                   ``pclk``      ``u_cdc.u_clk_up`` and withdraws its requests at most three
                   periods       ``pclk`` periods (60 ns) after the fall. The ``clk`` half samples
                                 them again from the third ``clk`` edge after the rise, at least
                                 two ``clk`` periods later. The logic needs 60 - 2 x 8.4268 =
                                 43.2 ns (44.7 ns at 7.6368 ns), or a START in flight can
                                 outlive the reset and start a run. 80 ns keeps more than a
                                 ``pclk`` period over that.
``presetn`` alone  20 ns, one    ``u_rst_pclk`` holds the ``pclk`` domain in reset until the
                   ``pclk``      second ``pclk`` edge after the rise, so for at least one
                   period        ``pclk`` period. The ``clk`` half of every crossing sees it
                                 through ``u_cdc.u_pclk_up`` and drops its transfer within four
                                 ``clk`` edges of the fall (33.7 ns), before the ``pclk`` half
                                 samples again, 40 ns or more after the fall. The logic needs only
                                 the clear of ``u_rst_pclk`` (a pulse of at most 4.14 ns in the
                                 slow library).
both, falling at   20 ns each    Each half of every crossing is cleared by its own domain's
the same time                    reset, and each synchronizer lengthens its pulse as above.
=================  ============  ==================================================================

The recovery times of section 6.1 count from each reset's rise and hold for every pulse
at or above these lengths.

6.1 Recovery after a reset
--------------------------

Each reset is released through a synchronizer of its own domain, and the other domain
learns of the release through one more. For a few ``pclk`` cycles after a reset rises
the block therefore completes transfers that it does not yet act on. Software must keep
to the recovery times in the table below. Edge n is the n-th rising edge of ``pclk``
after the reset named rises, and a transfer ends at the edge that ends its access phase
(a transfer whose setup phase is in the cycle before edge n ends at edge n + 1).

=====================  ============================  ==================  ==========================================
after the rise of      request                       served if it ends   if it ends earlier
                                                     at edge
=====================  ============================  ==================  ==========================================
``presetn``            any APB transfer              4 or later          completes with ``pready`` 1 and
                                                                         ``pslverr`` 0 but is not served: a write
                                                                         has no effect, a read returns 0 (ID
                                                                         included)
``presetn``            CTRL write with START or      5 or later          at edge 4 the write is served (enables
                       STOP                                              and APPLY take effect) but the command
                                                                         is dropped: no PSLVERR, CMD_PENDING
                                                                         stays 0, no run starts or stops
``presetn``            STATUS read, bit RUNNING      6 or later          RUNNING reads 0 at edges 4 and 5, also
                                                                         while the block runs
``rst_n``              CTRL write with START or      4 or later          accepted and dropped (no PSLVERR,
                       STOP                                              CMD_PENDING stays 0): always at edges 1
                                                                         and 2, and at edge 3 when the ``clk``
                                                                         domain's reset synchronizer releases
                                                                         after edge 1
=====================  ============================  ==================  ==========================================

So the first transfer that is served after ``presetn`` has its setup phase in the cycle
that ends at edge 3. The transfers that complete unserved, and the commands dropped, are
erratum E2 of the revisions of the base and m1 steppings and of ``ddm64``'s base and eco
(doc/integration.rst, section 14.2), against the requirement that no port accepts a
transfer while the logic behind it is in reset. Stepping m2 refuses them with PSLVERR
(section 9.2). When both resets rise, each row counts from its own reset's rise, and the
later bound holds. A reset that rises within the setup and hold window of a
clock edge can be taken one cycle later by its synchronizer, and every count in the
table can then grow by one edge: software that waits one ``pclk`` cycle more than the
table gives covers that case.

After ``rst_n`` alone, the reload of the applied set reads as a pending bundle:
STATUS.APPLY_PENDING reads 1 for a while although software has written no APPLY, and
it is 0 again at the latest 96 ``clk`` cycles after ``rst_n`` rises. An APPLY written
while it reads 1 is refused with PSLVERR (section 4), so software waits for
APPLY_PENDING to read 0 before it applies a new set. An APPLY written before the reload
has started is kept and sent by it. The 96 cycles hold when no START reaches the ``clk``
domain before the reloaded set. A START that ends at edge 4 sends its request at the same
``pclk`` edge as the reload at the latest, and if its synchronizer resolves one ``clk``
edge earlier, the run waits for its epoch before it takes the set. APPLY_PENDING then
reads 1 until the run's first period starts, and that period uses the reloaded set.

7. Stepping m1
==============

Stepping m1 is one functional change of the block, made in the metal layers of the
released base, eco and fast revisions; in the RTL the define ``DDM_M1`` selects it
(``design_m1.json``). Base, eco and fast stay as sections 1 to 6 describe them, with the
one difference listed here; this section states the whole difference.

* CTRL bit 12, ``IE_BINSAT``: RW, reset 0 (by ``presetn``, as the other enables). With
  it set, BIN_SAT alone raises ``irq``.
* ``irq`` = OR of (MAP_DONE and IE_MAP), (OVERRUN and IE_OVERRUN), ((ACC_SAT or FFT_SAT
  or BIN_SAT) and IE_SAT), (IDLE_DONE and IE_IDLE), (BIN_SAT and IE_BINSAT). IE_SAT
  keeps its meaning: it still enables all three saturation bits. Software that wants an
  interrupt for bin saturations alone sets IE_BINSAT and clears IE_SAT; ACC_SAT and
  FFT_SAT never raise ``irq`` through IE_BINSAT.

  ========  ===========  ==========================================================
  IE_SAT    IE_BINSAT    ``irq`` from the saturation bits
  ========  ===========  ==========================================================
  0         0            0
  0         1            BIN_SAT
  1         0            ACC_SAT or FFT_SAT or BIN_SAT
  1         1            ACC_SAT or FFT_SAT or BIN_SAT
  ========  ===========  ==========================================================

* Writes: bit 12 is written by every accepted CTRL write, as bits 8 to 11 are (a write
  of START, STOP or APPLY writes the enables too). A CTRL write refused with PSLVERR
  (section 4: START with STOP, START or STOP while CMD_PENDING is 1, APPLY while
  APPLY_PENDING is 1) changes bit 12 no more than the other bits: not at all.
* Reads: CTRL reads bits 12 and 11:8 as written; bits 31:13, 7:3 and the command bits
  2:0 read 0.
* ID: bits 7:0 (version) read 0x02 in stepping m1, and 0x01 in base, eco and fast; bits
  31:8 are unchanged.
* BIN_SAT (STATUS bit 12) is set and cleared as before; an event and a clear in the same
  ``pclk`` cycle leave it 1 (section 5), and ``irq`` follows it through IE_BINSAT as
  through IE_SAT.
* Nothing else changes: the ports and their timing (section 1), the clocks and their
  periods, the modes, the budgets, the stream and its frames (section 3), the register
  map and every other field (section 4), the requests that meet (section 5) and the
  resets (section 6) are those of the base stepping.

The steppings by revision:

=============================  ==========  ========================  =================
revision                       stepping    ID bits 7:0               CTRL bit 12
=============================  ==========  ========================  =================
base, eco, fast                base        0x01                      reads 0, ignored
base_m1, eco_m1, fast_m1       m1          0x02                      IE_BINSAT
=============================  ==========  ========================  =================

8. Derivative ddm64
===================

The derivative ``ddm64`` (:doc:`plan`, section 14) is stepping m1 (section 7) built
with ``LAGS`` = 64: the RTL with the defines ``DDM_LAGS64`` and ``DDM_M1``
(``design_ddm64.json``). Sections 1 to 7 hold for it with ``LAGS`` = 64. Its ports,
their timing, the registers and the requests that meet are those of stepping m1. The
table below gives the figures that change with the lag count.

===============================  ==============================  ==============================
figure                           ``ddm`` (``LAGS`` = 48)         ``ddm64`` (``LAGS`` = 64)
===============================  ==============================  ==============================
ID (offset 0x000)                0xDD4D3001 (first stepping),    0xDD4D4002 (version 0x02)
                                 0xDD4D3002 (stepping m1)
ID bits 15:8 (lag byte)          0x30                            0x40
status beat bits 47:40           0x30                            0x40
bin beats of a frame             768 (48 x 16)                   1,024 (64 x 16)
beats of a frame                 769                             1,025 (64 x 16 + 1)
bin beats of lag k               beats 16k to 16k + 15           the same
last bin beat                    lag 47, beat 767                lag 63, beat 1,023
status beat                      beat 768                        beat 1,024
===============================  ==============================  ==============================

Lag order of the stream. A frame carries the lags in increasing order, lag 0 first and
lag 63 last, 16 beats each, and then the status beat. Beat 16k + m of a frame (k = 0 to
63, m = 0 to 15) carries bins 2m and 2m + 1 of lag k, as section 3 gives. The lags held
in BIN1 (32 to 63) follow those of BIN0 (0 to 31) with no other beat between them.
``tuser`` marks beat 0 and ``tlast`` beat 1,024.

Overrun. The slack is about 33 x SUBLEN - 32 x LAGS cycles, because the bank is written
again one sub-block into the integration two later: at SUBLEN 128 a stall from a frame's
first beat causes no overrun up to 2,650 cycles with 48 lags and 2,143 cycles with 64.
The rules of section 3 for an abandoned or lost
integration hold unchanged. One case, below, reaches further at 64 lags than at 48.

8.1 A lost integration that costs the next map (DR-22)
------------------------------------------------------

A lost integration that opens a period delays the drain of the next bank, and with
NINT = 1 every loss opens a period. The loss is the first dump write into the lost
integration's bank (section 3, rule 2). Once the receiver takes beats again, the drain
first completes the job it was on. It then sends the held map by the read-only pass,
one word every two cycles from the lag at which the lost drain stopped, and only then
reads the next bank. That bank is written again 32 x SUBLEN cycles after the loss.

With ``LAGS`` = 64, and with the receiver taking every beat from the loss on, the last
read of the next bank falls at most 4,226 cycles after the loss: 114 cycles to complete
the job before, 2,056 for the pass from lag 0 with its status beat, and 2,056 for the
1,024 reads of the next bank. One lost integration therefore costs exactly one map for
SUBLEN of 133 or more (4,256 cycles). For SUBLEN of 132 or less the drain of the next
bank can be abandoned as well, at lag 63 for SUBLEN 132 and near lag 60 for SUBLEN 128.
With NINT of 2 or more the next bank holds the same period's second integration, so the
same map also lacks that integration from a split lag on.

With ``LAGS`` = 48 the same sequence takes at most 3,202 cycles, less than the 4,096
cycles of the shortest integration, so one loss costs one map at every sub-block
length.

The table gives the frames that follow one lost integration, that of map M, with
NINT = 1. Map M - 1 arrives whole in both cases.

==================  ==========================================  ==========================================
frame or event      SUBLEN 132 or less                          SUBLEN 133 or more
==================  ==========================================  ==========================================
map M               sent with bit 32; the lags from the split   the same
                    on lack the integration (every lag, all
                    bins 0, if its drain had not started)
map M + 1           sent with bit 32; the lags from a split     sent, exact
                    lag near 63 on lack its integration
OVERRUN events      two                                         one
==================  ==========================================  ==========================================

9. Stepping m2
==============

Stepping m2 fixes errata E1 and E2 (doc/integration.rst, section 14) in the metal layers
of ``ddm``'s m1 revisions and of ``ddm64``'s base and eco. In the RTL the define
``DDM_M2`` selects it and implies ``DDM_M1`` (``design_m2.json``, and
``design_ddm64_m2.json`` with ``DDM_LAGS64``). Its function is that of stepping m1
(section 7) with the differences of sections 9.1 to 9.3. The ports and their timing, the
clocks, the modes, the budgets, the map's format and the stream are unchanged.

9.1 Split lag of an abandoned drain
-----------------------------------

The drain feeds the FFT one lag at a time, 32 sub-block values a lag, taken as 16
corner-turn words of two values each. On an abandoned drain (section 3, rule 1) the
split lag is the first lag whose 32 values had not all entered the FFT when the
abandonment fell. Every lag before the split lag holds the integration whole, every lag
from it on lacks it, and no lag holds a cut series, so the table of section 3 holds
without its caveat.

The corner-turn read runs one word ahead of the feed. The split lag follows the feed,
not the read, as the table below gives for an abandonment in each part of the drain.

==========================================================  ==============================
abandonment falls                                           split lag
==========================================================  ==============================
during lag 0's prefetch, before the feed takes lag 0's      0 (no lag holds the
word 0                                                      integration)
while lag k is fed, up to and including the cycle in        k
which the feed takes its word 15 (the read has then
moved to lag k + 1 already)
after the feed has taken lag k's word 15 and before it      k + 1
takes word 0 of lag k + 1
after the read of the last lag's word 15                    none: the drain has read the
                                                            whole bank and is not abandoned
==========================================================  ==============================

9.2 APB transfers around the resets
-----------------------------------

``pready`` stays 1, so no reset can hold the bus. No transfer completes with ``pslverr``
0 unless it is served:

* A transfer whose setup phase falls while the register block is held by its reset
  (``presetn`` low, and until its synchronizer releases at ``pclk`` edge 2 after the
  rise) completes with ``pslverr`` 1 and has no effect. A read returns 0. This holds
  however long ``presetn`` stays low. A transfer whose access phase ends while
  ``presetn`` is low also completes with ``pslverr`` 1 and no effect, and a read returns
  0.
* A CTRL write with START or STOP while the ``pclk`` side's copy of the ``clk`` domain's
  reset (``clk_up``) is 0 completes with ``pslverr`` 1 and has no effect at all, as a
  write refused for CMD_PENDING (section 4): the enables and APPLY are not written
  either. ``clk_up`` falls as ``rst_n`` falls, since the ``clk`` domain's reset clears
  it, and stays 0 until the ``clk`` domain's release has crossed; after ``presetn`` it is
  0 until the copy is rebuilt. Software writes the command again.
* APPLY keeps the rule of section 6.1: the applied set is sent again after a ``clk``
  reset.

Edge n is counted as in section 6.1. The table below gives the outcome of each request
in stepping m2 after each reset rises.

=====================  ============================  ==================  ==========================================
after the rise of      request                       served if it ends   if it ends earlier
                                                     at edge
=====================  ============================  ==================  ==========================================
``presetn``            any APB transfer              4 or later          ``pslverr`` 1, no effect, a read returns 0
``presetn``            CTRL write with START or      5 or later          ``pslverr`` 1 and no effect at edge 4
                       STOP
``presetn``            STATUS read, bit RUNNING      6 or later          served, but RUNNING reads 0 at edges 4
                                                                         and 5 (limit 1)
``rst_n``              CTRL write with START or      4 or later          ``pslverr`` 1 and no effect at edges 1
                       STOP                                              and 2, and at edge 3 when the ``clk``
                                                                         domain's synchronizer releases after
                                                                         edge 1
=====================  ============================  ==================  ==========================================

While ``rst_n`` is low, a CTRL write with START or STOP that ends at the first edge
after its fall or later is refused with ``pslverr`` 1 and has no effect. Every other
transfer is served while ``rst_n`` alone is low. A reset edge within the setup and hold
window of a ``pclk`` edge can add one edge to each count, as section 6.1 gives. For the
fall of ``rst_n`` that window is the ``pslverr`` output budget of 8 ns plus the path from
``rst_n`` through the clears of the ``clk`` reset copy and of ``clk_up`` to ``pslverr``
(:doc:`crossings`, section 7), at most 6.87 ns at the slow corner in the revisions of
release 6.1 (runs/reset_trees_m2.txt, runs/ddm64/reset_trees_m2.txt,
runs/lp/reset_trees.txt), about 15 ns in all. A START or STOP whose access phase ends
within that window after the fall can complete with ``pslverr`` 0 or 1, with its enables
and APPLY written or not, and its command is dropped with the ``clk`` domain's reset, as
a command in flight is (section 6).

One limit remains, because the ``pclk`` side sees the ``clk`` domain's run only through
a two-stage synchronizer.

======  =========================================================  ==================================================
limit   case                                                       what software checks
======  =========================================================  ==================================================
1       RUNNING's copy is rebuilt in the two ``pclk`` edges after  After ``presetn`` it reads STATUS no earlier than
        the register block's release: a STATUS read that ends at   edge 6, or reads it twice. A served ID read (edge 4
        edge 4 or 5 after ``presetn`` rises reads RUNNING 0, also  or later) followed by any other transfer already
        while the block runs.                                      ends at edge 6 or later.
======  =========================================================  ==================================================

The limit stays open in stepping m2 (:doc:`release`, section 11).

9.3 ID and the steppings by revision
------------------------------------

ID bits 7:0 read 0x03 in stepping m2: 0xDD4D3003 in ``ddm``, 0xDD4D4003 in ``ddm64``.
CTRL bit 12 (IE_BINSAT) and ``irq`` are as in stepping m1. The table gives the steppings
of every revision.

===========================================  ==========  ===========  =========================
revision                                     stepping    ID           errata
===========================================  ==========  ===========  =========================
``ddm`` base, eco, fast                      base        0xDD4D3001   E1, E2
``ddm`` base_m1, eco_m1, fast_m1             m1          0xDD4D3002   E1, E2
``ddm`` base_m2, eco_m2, fast_m2             m2          0xDD4D3003   none
``ddm64`` base, eco                          m1          0xDD4D4002   E1, E2
``ddm64`` base_m2, eco_m2                    m2          0xDD4D4003   none
===========================================  ==========  ===========  =========================
