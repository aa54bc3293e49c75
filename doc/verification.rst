.. ---------------------------------------------------------------------------
.. doc/verification.rst: verification plan of the correlator
.. ---------------------------------------------------------------------------

==================================
Ledbury-DDM: verification plan
==================================

How the block ``ddm`` and its 64-lag derivative ``ddm64`` are verified against
doc/interface.rst and doc/units.rst: the bit-exact reference model, the stimulus
generator that the model and the bench share, the bench runs and what each shows, the
checks, and the figures.

1. Parts
========

================================  ===========================================================
part                              content
================================  ===========================================================
``model/ddm_model/``              bit-exact model (Python 3.11, numpy): ``stimulus`` (the
                                  generator, section 2), ``datapath`` (NCO, wipe-off,
                                  correlator, FFT and power, accumulation), ``fft`` (FFT and
                                  power arithmetic, bit-exact with ``ddm_fft`` and
                                  ``ddm_power``), ``config`` (register map), ``model``
                                  (scenario to expected frames, events and register answers),
                                  ``timing`` and ``signal`` (time windows), ``casefile``
                                  (the bench's files)
``model/gen_cases.py``            defines the bench runs and writes ``tests/cases/<run>/``:
                                  the base stepping's runs (``design.json``), stepping
                                  m1's ``m1_*`` runs (``design_m1.json``, section 12) and
                                  the derivative's ``l64_*`` runs (``design_ddm64.json``,
                                  section 13)
``tests/test_model_*.py``         pytest of the model itself (section 8)
``tests/cases/<run>/``            ``scenario.hex``, ``beats.hex`` and, for an overrun,
                                  ``alt.hex`` (section 4); generated, never edited
``tb/ddm_tb.sv``                  the bench (SystemVerilog, Verilator ``--binary --timing``)
``design*.json``                  sources, defines, bench, runs and clocks for the
                                  sign-off's function checks: ``design.json`` (first
                                  stepping), ``design_m1.json`` (stepping m1),
                                  ``design_ddm64.json`` (the derivative)
================================  ===========================================================

Regenerate the cases after a change of the model or of a run::

    make cases                            # python3 model/gen_cases.py --stepping all
    python3 model/gen_cases.py            # the same: every run, LAGS = 48 but 64 for l64_*
                                          # (--lags N for another; --stepping base, m1
                                          # or ddm64 for one set)
    python3 -m pytest tests               # the model's own tests

2. Stimulus generator
=====================

The pins are a function of the clk cycle index ``g`` alone: ``g`` = 1 at the first
rising edge of ``clk`` of a bench run, +1 at every rising edge, whatever the resets do.
The pins hold ``gen(g)`` at rising edge ``g``. All arithmetic is on unsigned 32-bit
words (wrapping) unless marked signed; ``/`` is integer division, ``>>>`` an arithmetic
(floor) shift of a signed integer.

Parameters (eleven 32-bit words, in this order): ``code_seed``, ``chip_len`` (0 is
taken as 1), ``code_kind`` (0 random chip signs, 1 all chips positive), ``code_mag``
(0 replica magnitude 1, 1 magnitude 3, 2 random), ``delay``, ``amp`` (signed),
``car_freq``, ``car_phase``, ``noise_seed``, ``noise_amp`` (0 to 255), ``thresh``.

Hash (a 32-bit integer mixer)::

    hash(x): x ^= x >> 16; x *= 0x7FEB352D; x ^= x >> 15; x *= 0x846CA68B; x ^= x >> 16

Replica ``cr_code`` at cycle g::

    hc   = hash((g / chip_len) ^ code_seed)
    sign = code_kind == 0 ? hc[0] : 0
    mag  = code_mag == 0 ? 0 : code_mag == 1 ? 1 : hc[1]
    cr_code = {sign, mag}

Nadir samples ``fe_i``, ``fe_q`` at cycle g: the code's sign ``delay`` cycles earlier,
times a carrier from the NCO's 16-step table (doc/units.rst 3.2), plus noise, quantized::

    hd = hash(((g - delay) / chip_len) ^ code_seed)
    s  = (code_kind == 0 and hd[0] == 1) ? -1 : +1                  (signed)
    k  = (car_phase + g * car_freq)[31:28]
    hn = hash(g ^ noise_seed)
    ni = ((hn[7:0]  - 128) * noise_amp) >>> 7                      (signed, -noise_amp .. noise_amp - 1)
    nq = ((hn[15:8] - 128) * noise_amp) >>> 7
    vi = amp * s * COS[k] + ni ;  vq = amp * s * SIN[k] + nq
    fe_i = {vi < 0, |vi| >= thresh} ;  fe_q = {vq < 0, |vq| >= thresh}

with ``COS`` and ``SIN`` the table of doc/units.rst 3.2. So lag ``delay`` holds the
correlation peak, and the carrier sits ``car_freq - NCO_FREQ`` above the NCO (in units
of 2^-32 cycles a sample). Three uses:

* GNSS-like reflection: random code and magnitudes, ``chip_len`` 2 or 3, small ``amp``,
  noise well above it (``model/gen_cases.py``, function ``gnss``).
* Single tone (DR-5): ``code_kind`` 1, ``code_mag`` 0, ``amp`` 1, no noise,
  ``thresh`` 2: every lag sees the same tone.
* Full scale: ``code_kind`` 1, ``code_mag`` 1, ``amp`` 20, ``car_freq`` 0,
  ``thresh`` 1: every sample is 3 + 3j and every replica chip +3.

``model/ddm_model/stimulus.py`` and the function ``stimulus`` in ``tb/ddm_tb.sv`` are
the two implementations; tests/test_model_stimulus.py pins values that both give (the
two were compared over 20,000 cycles for five parameter sets, including extreme ones).

3. Timing conventions
=====================

* ``cyc`` counts rising edges of ``clk``. The bench changes its inputs on falling edges.
* Reset: ``rst_n`` and ``presetn`` are high for the first 40 ns, so that the reset
  synchronizers' outputs rise, and fall together at 40 ns: every asynchronous reset
  then sees a falling edge, also on registers whose gated clock does not run (a
  simulator that starts all variables at 0 would otherwise never reset them). The bench
  judges the outputs from 40 ns on. ``rst_n`` rises on the falling edge after rising
  edge ``c`` (the scenario's ``rst_release``, 16, so ``rst_n`` is low for about 100 ns);
  sample 0 is then taken at rising edge ``c + 2`` (doc/interface.rst section 1), so
  sample ``n`` is ``gen(c + 2 + n)``. A later ``rst_n`` pulse at cycle ``t`` of ``k``
  cycles makes ``c = t + k`` for the samples that follow. ``presetn`` rises on the first
  falling edge of ``pclk`` after cycle ``preset_release``.
* A step due at cycle ``t`` starts on the first falling edge of ``clk`` with
  ``cyc >= t``. An APB transfer then waits for a falling edge of ``pclk`` and takes one
  setup and one access cycle; transfers due at the same cycle run back to back.
* Epoch alignment and the 5-cycle latency: the model places sub-block ``j`` of a run at
  samples ``E + j*L`` onward, ``E`` the first multiple of 4,096 after the start command,
  counted from the reset release. The comparison of every bin with the model on random
  data pins down both which samples the block takes into each sub-block and the
  latency from the pins to the accumulators: a sample taken one cycle early or late
  changes every sub-block sum (tests/test_model_epoch.py shows that a shift by one
  sample changes the dump values), so a bench run that passes shows the epoch rule and
  the 5-cycle latency of doc/units.rst section 2 as seen at the ports.

The model gives every effect that crosses the clocks a window of cycles from the
specification's bounds (``model/ddm_model/timing.py``): a command or bundle takes effect
within 48 cycles of its APB transfer, a STATUS change shows within 24 cycles, a drain
with its frame ends within 3,064 cycles of its integration's end when the receiver keeps
up, a pass within 3,000 more. A scenario whose checked outcome depends on where an
effect falls in its window is refused by the model (``AmbiguousTiming``), so every
expectation in the case files is one the specification fixes. The model takes the
configuration for a period, the epoch of a run and the last period of a stopped run
from these rules, not from the scenario.

Resets of one domain in the model (doc/interface.rst section 6, doc/crossings.rst
sections 3 and 4):

* ``rst_n`` alone ends the run at the pulse. A status event whose window reaches past
  the pulse may be lost or delivered: its STATUS bit is uncertain (masked) until software
  clears it. An integration cut by the pulse may have set ACC_SAT if the whole
  integration would clamp; its FFT and bin events cannot occur. An APPLY written while
  ``rst_n`` is low stays pending (APPLY_PENDING 1) until the ``clk`` domain, out of
  reset, has taken the set (at most 96 cycles after the release), and the next run uses
  it. With no APPLY written, the reload after the release leaves APPLY_PENDING open for
  those 96 cycles. A START or STOP written while ``rst_n`` is low, or within
  ``CLK_UP_SPAN`` (13 cycles) after it rises, is refused by the model as ambiguous: the
  block may drop it (doc/interface.rst section 6.1), and no run writes one.
* ``presetn`` alone: a bundle that has reached the ``clk`` domain and waits for a
  period start is dropped, and the ``clk`` domain keeps the set in use. A write of
  START, STOP or APPLY followed at the same cycle by a ``presetn`` step is dropped: the
  bench lowers ``presetn`` on the falling edge of ``pclk`` half a period after the
  write's access phase, and the ``clk`` side's copy of the reset falls within 3 ``clk``
  cycles after that (at most 35 ns from the write), before any command or bundle can
  be acted on (at least 50.6 ns, doc/crossings.rst section 5). Any other ``presetn``
  while a command or bundle may be in flight is refused as ambiguous. A status event
  whose whole window lies inside the pulse is dropped; one whose window meets the
  pulse's edges is uncertain, and a pulse that meets an event already placed is refused.
  RUNNING is open from the pulse until six ``pclk`` cycles after it, while its
  synchronizer refills.

4. Case files
=============

All three are read with ``$readmemh``; the first line says that the file is generated
by ``model/gen_cases.py``.

``scenario.hex``, one 32-bit word a line (with a comment on each): format word
``DD4D5C01``; ``LAGS``; ``rst_release``; ``preset_release``; the count 11 and the
generator's words; the receiver's start mode, probability (out of 256) and seed; the
frame count ``F`` and for each frame the cycle before which none of its beats may be
offered (the end of the integration whose drain sends it) and a word of flags (bit 0:
an overrun alternative exists; bits 15:8 the bin in which each lag must peak, 255 for
none); the beat count; the step count and six words per step (cycle, operation, four
arguments); the end mark ``E0F0E0F0``.

Steps:

==  ==============  ==========================================================================
op  name            arguments and check
==  ==============  ==========================================================================
1   write           address, data, expected PSLVERR
2   read            address, expected data, mask, expected PSLVERR
3   rst_n pulse     low for N clk cycles from exactly the step's cycle; the steps go on
4   presetn pulse   low for N pclk cycles from the next falling edge of ``pclk`` (half a
                    period after the access phase of a transfer due at the same cycle)
5   receiver        mode (0 always ready, 1 random with the probability, 2 ready only in
                    the cycle after it saw TVALID and not right after a transfer, 3 held
                    low), probability, seed
6   irq             irq level
7   irq after       irq is 1 and rose after the last beat of frame N was taken
8   frames          exactly N whole frames received and no beat of the next one offered
9   tvalid          TVALID level
10  stalled         TVALID was seen high with TREADY low since the receiver's last change
15  end             every expected beat was received
==  ==============  ==========================================================================

``beats.hex``: one beat a line, 17 hex digits: ``{tuser, tlast}`` then the 64 data
bits. ``alt.hex``: the same frames with the map that lost an integration to an overrun
replaced by the map without that integration.

5. Bench runs
=============

Twelve runs (the most that the sign-off's bench check takes), each ``+test=NAME``; all at ``LAGS`` = 48 (the default of ``rtl/ddm.v``)
and sub-block 128 unless named. "Maps" counts the frames the run compares bit for bit.
Section 6 names the run and the check of each directed case.

=================  ======  =====================================================================
run                maps    what it shows
=================  ======  =====================================================================
``workload``       5       ordinary operation: GNSS-like reflection, NINT 1 for three periods
                           then NINT 3 (a set applied in mid-run); ``FIGURE drain_cycles`` from
                           the first map; MAP_DONE and irq, IDLE_DONE
``dr1_config``     4       DR-1: power shift 4, 6, 0, 5 and integration count 2, 3, 1, 2 changed
                           between periods, each period with its own CFG_SEQ; each map is
                           sent while the next period uses another set and carries its own map
                           number and CFG_SEQ; APPLY_PENDING and APPLIED_SEQ while a set waits
``dr2_startstop``  5       DR-2: first map from reset (no beat before it: the frame table's
                           bound and a frame count before it); stop: the last map arrives once
                           and IDLE_DONE (irq) rises only after its last beat; a stop while
                           idle does nothing; a start then a stop before the epoch returns to
                           idle with no beat; a restart with a new CFG_SEQ sends nothing before
                           its first map, and the old run's last map never after it
``dr3_tready``     8       DR-3: a receiver that raises TREADY only after it saw TVALID (and
                           drops it after each beat) for five maps, then random TREADY, then
                           TREADY held low for 800 cycles in mid-frame (TVALID rises and holds)
``dr4_apply``      5       DR-4: SUBLEN written without APPLY changes nothing for two periods;
                           PSHIFT and CFG_SEQ written after the period boundary and applied
                           later: APPLY_PENDING stays 1 until the next period start, a second
                           APPLY is refused, the whole next period uses the new set (sub-block
                           256 with shift 8 becomes 128 with shift 0); NINT written without
                           APPLY changes nothing
``dr5_tone``       4       DR-5: a single tone 5 bins above the NCO, then 6 bins below after a
                           new NCO_FREQ: every lag of every map peaks in the bin doc/interface.rst
                           predicts (computed from the formula, not the model), and the stream
                           order is checked beat by beat
``dr6_resets``     4       DR-6: ``rst_n`` alone in a run's third integration: TVALID low,
                           RUNNING 0 within 4 pclk cycles, no event, the run and its held map
                           lost; the next run uses the applied set (CFG_SEQ 0x61, NCO_FREQ
                           0x55555555, shift 2), not the shadows written without APPLY (0x62,
                           0x5A5A5A5A, 7), which read back unchanged (case C). ``presetn`` alone
                           four times during that run: with a bundle waiting for the next
                           period start, half a pclk period after a STOP, half a pclk period
                           after an APPLY, and with nothing in flight; each time the command or
                           bundle is dropped (CMD_PENDING and APPLY_PENDING 0, APPLIED_SEQ 0),
                           the registers are back to reset values, RUNNING stays 1, no event,
                           and the run goes on with its set to the real stop, every map
                           compared (case D); last, ``presetn`` half a pclk period after a
                           START while idle: no run starts (RUNNING 0 and no beat past the
                           epoch the START would have used)
``dr7_overrun``    9       DR-7: TREADY held low for about 3,000 cycles at sub-block 128 while
                           map 0 is sent: the drain of period 1's first integration is
                           overrun; map 0 still arrives whole; map 1 is checked lag by lag as
                           with or without that integration, with one split lag (printed as
                           ``SPLIT_LAG``), and carries the overrun bit; map 2 equals the model;
                           OVERRUN and irq. Then TREADY held low for about 7,000 cycles in
                           period 3: its first integration is lost from a split lag on and its
                           second, never drained, in every lag; map 2 still arrives whole,
                           map 3 is marked, map 4 equals the model. Then a second run
                           (NINT 2, CFG_SEQ 0x72) with a stall of about three integrations
                           whose end is placed to the cycle: map 1 is never sent, map 2 lacks
                           its first integration (section 6, case F)
``registers``      3       full-scale input (the accumulators clamp all the time while idle,
                           no addition of a sub-block of 128 can clamp: ACC_SAT and the maps'
                           accumulator bit stay 0); ID and reset values; every field's width;
                           every PSLVERR case of
                           doc/interface.rst section 4 (offsets not in the map, writes to ID and
                           APPLIED_SEQ, SUBLEN below 128 and above 4,096, NINT 0, START with
                           STOP, START or STOP while a command is in flight, APPLY while a
                           bundle is pending) and that a refused write changes nothing;
                           write-one-to-clear; STATUS's read-only bits; CMD_PENDING right after
                           START; START while running and STOP while idle do nothing; irq from
                           MAP_DONE and its clear
``fullscale``      4       full scale: samples 3 + 3j and replica +3, the NCO turning them at
                           4 bins, sub-block 1,000, NINT 4, shift 0: the accumulators, the FFT
                           and the bins clamp (status beat bits 33 to 35, STATUS bits 10 to 12,
                           irq with IE_SAT). Before that run, a run of NINT 1 (CFG_SEQ 0xF4) is
                           cut by a 300-cycle ``rst_n`` pulse in the drain of its first
                           integration, in a cycle in which the FFT clamps: STATUS cleared
                           while ``rst_n`` is low stays 0 and irq 0 after the release (the reset
                           creates no event); an APPLY of the main set written while ``rst_n``
                           is low reads APPLY_PENDING 1 until the ``clk`` domain, out of reset,
                           has taken it, and the main run uses that set. After it, a third run
                           (section 6, case E): FFT_SAT cleared during a stream stall stays
                           clear until the FFT clamps again
``sublen4096``     1       sub-block 4,096 with the reset configuration (no APPLY at all): one
                           integration of 131,072 samples, sent by the stop pass. The reflection
                           is strong and one chip long (delay 22, residual carrier 3 bins), so
                           lag 22 alone clamps its accumulators (by the model, the largest sum
                           of any other lag stays below 4,700): ACC_SAT and status beat bit 33
                           come from a single lag
``bin_clamp``      1       one bin clamp in the whole run, while the status event crossing is
                           busy: full-scale random code with the reflection at lag 22 alone,
                           sub-block 1,000, NINT 4, shift 0, NCO 3 bins off the carrier. Only
                           lag 22's accumulators and FFT clamp, and only one word of lag 22
                           (bins 2 and 3) clamps, in the fourth integration, while the events
                           of lag 22's FFT and accumulator clamps hold the crossing. Checks:
                           BIN_SAT in STATUS and irq (IE_SAT), and status beat bit 35
=================  ======  =====================================================================

6. Directed cases
=================

Six cases that doc/interface.rst fixes at the ports, each shown by a run of section 5.
Every check named here fails the run when its outcome differs from the model's.

A. Overrun in a period's first integration, NINT > 1: ``dr7_overrun`` (NINT 3, sub-block
   128). TREADY is held low for about 3,000 cycles while map 0 is sent, so the drain of
   period 1's first integration is abandoned (at lag 42, printed as ``SPLIT_LAG``).
   Checks: map 0, the map being sent, arrives whole, bit for bit with its own status beat
   (map 0, CFG_SEQ 0x71, bit 32 clear); map 1 is compared lag by lag with the map with
   that integration (``beats.hex``) and without it (``alt.hex``), which the model forms
   from zero bins plus integrations 1 and 2: every lag must match one of the two, no lag
   may have the integration after a lag that lacks it, and some lag must lack it. A lag
   from the split on that kept the held map's old bins instead of the zeros that the pass
   writes matches neither and fails. Map 1's status beat must equal the model's, with bit
   32 set; OVERRUN and irq. The second stall (period 3) repeats the case with the next
   integration also lost in every lag. The run covered the case with NINT 3 before this
   revision; nothing was added to it.
B. Labels of a streamed map: ``dr1_config``. Each period has its own CFG_SEQ (0x11 to
   0x14) and NINT (2, 3, 1, 2); map n is sent while period n + 1 runs with the next set,
   and the last map, map 3, is sent by the stop pass. Check: every status beat bit for
   bit, so map numbers 0 to 3 with CFG_SEQ 0x11 to 0x14, the last one included.
C. ``rst_n`` alone while a shadow differs from the applied set: ``dr6_resets``. The
   shadows NCO_FREQ (0x5A5A5A5A against the applied 0x55555555), CFG_SEQ (0x62 against
   0x61) and PSHIFT (7 against 2) are written without APPLY; ``rst_n`` is pulsed in the
   run's third integration. Checks: the shadows read back unchanged and APPLIED_SEQ 0x61
   after the pulse; every bin of the next run's three maps equals the model's maps made
   with the applied set (a run with NCO_FREQ 0x5A5A5A5A has other bins in every lag).
D. ``presetn`` alone while the block runs: ``dr6_resets``, during the second run (NINT 3,
   sub-block 128), each pulse outside the windows of the map events:

   1. a bundle waiting for the next period start (APPLY of CFG_SEQ 0x63, NINT 1, shift
      5, APPLY_PENDING read 1): dropped; STATUS reads RUNNING 1, APPLY_PENDING 0 and no
      event, APPLIED_SEQ 0; the next period keeps CFG_SEQ 0x61, NINT 3 and shift 2;
   2. a STOP, with ``presetn`` half a pclk period after its access phase: dropped; RUNNING
      1 and CMD_PENDING 0, and the run goes on to the real stop two periods later;
   3. an APPLY (CFG_SEQ 0x64, NINT 2, shift 6) with ``presetn`` half a pclk period after
      it: dropped; APPLY_PENDING 0, APPLIED_SEQ 0, the last period keeps 0x61;
   4. nothing in flight: every register back to its reset value, RUNNING 1, irq 0;
   5. after the run, a START while idle with ``presetn`` half a pclk period after it: no
      run starts (RUNNING and CMD_PENDING 0 at once, RUNNING 0, TVALID 0 and no new beat
      1,000 cycles past the epoch that the START would have used).

   Checks: the STATUS and register reads above, and every map of the run bit for bit
   with its frame bound and the frame counts: no false start or stop, no map lost, the
   ``clk`` side keeps its configuration.

E. FFT_SAT cleared during a stream stall: ``fullscale``, third run (CFG_SEQ 0xF6, NINT 1,
   sub-block 1,000, NCO 3 bins off, periods P0 to P2, P2 the last). P2's drain sends map 1
   after the run's last sample, so no accumulator clamp counts from then on. 601 cycles
   into that drain (``STALL_PHASE`` in ``model/gen_cases.py``) the receiver holds TREADY
   low for 1,200 cycles; the FIFO fills and the drain pipeline stops in a cycle in which
   the FFT's registered clamp flag is 1. Checks: STATUS 100 cycles into the stall reads
   FFT_SAT 1 (set by the drain's real clamps); software writes 0x3F00 to STATUS 200
   cycles into the stall; reads 400 and 1,100 cycles into the stall give OVERRUN,
   ACC_SAT, FFT_SAT and BIN_SAT 0 and irq 0 (IE_SAT set); 3,000 cycles after the
   release FFT_SAT and irq are 1 again (the last lags clamp after the release). The model
   knows that the FFT takes no sample while the pipeline stands
   (``model/ddm_model/model.py``, ``_fft_sat_windows``, with the bounds ``FREEZE_SPAN``
   and ``STREAM_LEAD`` of ``timing.py``); a clear written inside an event's window
   leaves the bit uncertain (``Signal`` with ``causal=False``), so no read of this
   case depends on where a clamp falls in its window.

   On the RTL before commit 096c4c1 (``ddm_nci`` took the FFT's clamp flag in every
   cycle) the run fails; on this revision it passes. The stall phase was chosen on that
   RTL: phases 0, 1, 6 and 7 fail it, 2 to 5, 8 and 9 do not (the pipeline then stops
   with the flag at 0). Repeat with a scratch copy (``BUILD`` keeps the bench apart)::

       mkdir -p build/oldrtl/tests/unit
       cp -r rtl tb design.json build/oldrtl/
       cp -r tests/unit/models build/oldrtl/tests/unit/
       ln -s "$PWD/tests/cases" build/oldrtl/tests/cases
       git show 096c4c1~1:rtl/ddm_nci.v > build/oldrtl/rtl/ddm_nci.v
       (cd build/oldrtl && BUILD=$PWD/obj bash tb/run.sh fullscale)

   Result: ``fullscale FAIL ... BENCH FAIL cycle 273484: APB read 0x008: 0x00000801,
   expected 0x00000000 under mask 0xffffdefe`` (FFT_SAT set again during the stall).

F. Lost integrations merged into one record (doc/interface.rst section 3, rules 2 to 4
   and the last row of its table): ``dr7_overrun``, second run (CFG_SEQ 0x72, NINT 2,
   sub-block 128, periods Q0 to Q4, Q4 the last; ``lost_records`` in
   ``model/gen_cases.py``). The receiver holds TREADY low from 1,400 cycles into Q1's
   second integration, while the drain of Q1's first integration sends map 0, to
   ``TIE_RELEASE`` (-120) cycles before the start of Q3. So Q1's first integration is
   abandoned at a split lag (at the first dump write of Q2), Q1's second is lost (at
   the first dump write of Q2's second integration: a record for map 1, which holds
   Q1's last integration), and Q2's first is lost at the first dump write of Q3. The
   release is placed so that the drain becomes free in the very cycle of that last
   dump write (rule 4): the loss merges with the waiting record, which then stands for
   map 2 and clears the bins. Checks, bit for bit: map 0 arrives whole; no frame of
   map 1 (its first integration was partly drained); map 2 holds Q2's second
   integration alone, with bit 32; maps 3 and 4 equal the model; the frame count, and
   STATUS and irq (OVERRUN, IE_OVERRUN) at the end. The model takes the losses and the
   merge from the scenario (``Builder.overruns`` and ``Builder.merged``), as it takes
   the overruns of case A, and applies the rules of doc/interface.rst section 3
   (``Model._dropped_maps``).

   The release cycle was found on this RTL with a scratch copy of the bench, not kept
   in the repository (the bench reads only the ports), that prints the cycles in which
   ``u_ctm.drain_idle`` rises and ``u_ctrl.first_wr`` is 1: releases at
   -121 and -120 make the two meet; at -122 the drain becomes free two cycles before
   the write, the record of map 1 starts alone, and the run fails
   (``BENCH FAIL cycle 98580: frame 6 starts at cycle 98580, before its map exists
   (cycle 102418)``: a frame of map 1 that the model does not expect). A change of the
   drain's timing thus fails the run rather than passing it unseen; the release must
   then be found again. Repeat the failing case with a scratch copy::

       mkdir -p build/tie/tests/unit
       cp -r rtl tb design.json build/tie/
       cp -r tests/unit/models build/tie/tests/unit/
       python3 model/gen_cases.py --only dr7_overrun --tie-release -122 \
           --out build/tie/tests/cases
       (cd build/tie && BUILD=$PWD/obj bash tb/run.sh --verilator dr7_overrun)

Evidence that the checks see a wrong outcome (runs on this revision with spoiled
expectations, made by a changed copy of the model or of a case file, and runs of the
mutants of section 11):

* A, map 1's status beat without bit 32: ``dr7_overrun`` fails at frame 1's status beat;
  map 0's status beat with bit 32: at frame 0's status beat.
* B, map 3 labelled map 2: ``dr1_config`` fails at frame 3's status beat; map 0 labelled
  with the next period's CFG_SEQ: at frame 0's status beat.
* C, the next run made with the shadow NCO_FREQ (the applied CFG_SEQ and shift), or with
  all three shadows: ``dr6_resets`` fails at the first bin beat of frame 1.
* D, the STOP before ``presetn`` taken: ``dr6_resets`` fails at a STATUS read (RUNNING);
  the waiting bundle taken at the period start: at the first bin beat of frame 2.
* D, on RTL whose ``clk`` half is never cleared by ``presetn`` (mutant 22,
  ``u_cdc.u_pclk_up`` stuck at 1): ``dr6_resets`` fails; with one case alone in the run,
  the STOP fails it at frame 1 (sent before its map exists, the run having stopped), the
  APPLY in flight at an irq level (the last period longer), the START while idle at a
  STATUS read (RUNNING 1). Each of these shortened runs passes on the unchanged RTL.

7. Checks in every run
======================

* Every beat equals the model's, bit for bit (data, TUSER, TLAST), in order; no beat
  more, none fewer.
* Stream rules: once TVALID is 1 it stays 1 with TDATA, TLAST and TUSER unchanged until
  the beat is taken; TVALID does not wait for TREADY (the ready-after-valid receiver
  would hang otherwise, and the held-low windows check that TVALID rises).
* Frame structure: TUSER on the first beat only, TLAST on the status beat only,
  ``LAGS`` x 16 + 1 beats a frame (checked on their own, besides the comparison).
* No beat of a frame before the end of the integration whose drain sends it (the frame
  table's bound): in particular no beat before the first map of a run.
* TVALID is 0 while ``rst_n`` is low.
* APB: ``pready`` is 1 in every access phase; PSLVERR and read data as the model says
  (bits the specification leaves open, or that fall inside a timing window, are masked).
* The single-port rule of every macro: ``rtl/ddm_sram.v`` asserts that no access both
  writes and reads; a failed assertion fails the run.
* A watchdog ends the run with BENCH FAIL 1,000 cycles after its last step's cycle.

``FIGURE drain_cycles`` (workload run): the drain of an integration runs from its first
corner-turn read to its last bin write. At the ports it is seen from the first beat of
the frame it sends to that frame's last bin beat; the bench adds the pipeline constants
``DRAIN_FRONT`` (first corner-turn read to the first beat offered) and ``DRAIN_BACK``
(last bin beat offered back to its bin write) that the RTL documents.

8. Model tests
==============

``python3 -m pytest tests`` (files ``tests/test_model_*.py``):

* correlator against a direct per-sample loop, with and without clamping at every
  addition, and a 4,096-sample sub-block x 32 x 64 lags integration in seconds;
* a single tone in its predicted bin for bins 0, 1, 5, 15, 16, 17, 26 and 31, at
  sub-blocks 128 and 4,096, and the sign of the Doppler axis;
* epoch alignment: the first period starts at the next multiple of 4,096 after the start
  command, counted from the reset release; the first sub-block uses exactly the samples
  from the epoch on; a start too near an epoch is refused as ambiguous;
* framing: frame counts and order, ``LAGS`` x 16 + 1 beats with TUSER and TLAST, the
  status beat's fields, the two-bins-a-word layout, frame bounds, an overrun's
  alternative map, and a reset that drops a run;
* lost integrations (``tests/test_model_framing.py``): a record of a period's last
  integration merged with the next period's first drops that map, and the next map
  holds only its integrations after the record; the same losses without the merge
  send the map; a merge of losses that are not adjacent is refused. With the rule of
  ``Model._dropped_maps`` removed the first test fails (``assert [0, 1, 2, 3, 4] ==
  [0, 2, 3, 4]``);
* resets of one domain (``tests/test_model_resets.py``): an APPLY while ``rst_n`` is low
  stays pending and is used by the next run; STOP, START and a waiting bundle dropped by
  ``presetn``; ``presetn`` while a bundle may be in flight refused as ambiguous; STATUS
  bits of a drain cut by ``rst_n`` uncertain until cleared; events during ``presetn``
  dropped. Each test was seen to fail with the model rule it covers removed;
* the generator's pinned values;
* sticky STATUS bits (``tests/test_model_status.py``): a clear inside an event's window
  leaves the bit uncertain, one after it reads 0, a pending flag keeps its causal order,
  and the ``fullscale`` run's reads during its stall expect FFT_SAT 1 before the clear and
  0 after it. With the uncertainty rule of ``signal.py`` removed the first test fails
  (``assert 0 is None``); with the stall rule of ``_fft_sat_windows`` removed the last
  one fails (the model refuses the read as ambiguous).
* stepping m1 (``tests/test_model_m1.py``): ID version 0x01 and 0x02 by stepping; the
  CTRL reads of ``m1_registers`` (bit 12 read back, bits 31:13 0, each of the six refused
  writes leaving bit 12 as it was, three times 1 and three times 0, 0 after
  ``presetn``); the irq levels of ``m1_irq`` for the four enable combinations; a plain
  clear at the meeting cycle refused as ambiguous, a meeting claim outside the event's
  window refused; every base run but ``registers`` writes the same files under the m1
  model; the committed ``m1_*`` files equal the generator's. With the m1 irq term removed
  from ``Model._irq_value`` the irq test fails (``assert [(4096, 0), ...] == [(4096, 1),
  ...]``); with the meeting rule removed from ``Model._write`` three tests fail.

9. Values the bench leaves unchecked
====================================

The model masks four values and the bench does not compare them; doc/interface.rst,
section 4, gives the rule for each: RUNNING while a run waits for its epoch, IDLE_DONE
after a STOP that arrives while the run waits for its epoch, SUBLEN and NINT writes with
bits set above their fields (no run writes such values), and ACC_SAT outside a run (the
accumulators keep adding while idle; the bench expects ACC_SAT only for a clamp within a
run's integrations).

10. Figures
===========

Measured with Verilator 5.046 on the RTL of this revision (``LAGS`` = 48), with
``tb/run.sh`` and with ``signoff run signoff/ddm.toml --only design,bench,coverage,mutants``:

=================================  =======================================================
figure                             value
=================================  =======================================================
``FIGURE drain_cycles``            1,585 (limit 2,150); at ``LAGS`` = 64 it was 2,097, the
                                   same as the span measured inside the RTL from the first
                                   corner-turn read to the last bin write (that inside
                                   measurement was not repeated at 48)
``SPLIT_LAG`` of ``dr7_overrun``   42 in both overrun maps (lags 42 to 47 lack the lost
                                   integration)
simulated cycles                   workload 47,378; dr1 43,182; dr2 43,182; dr3 43,182;
                                   dr4 43,182; dr5 26,798; dr6 78,600; dr7 121,006;
                                   registers 35,190; fullscale 284,579; sublen4096 141,486;
                                   bin_clamp 138,414
run time                           0.2 to 1.2 s a run with ``tb/run.sh --verilator`` (7 s
                                   for all twelve with the build), 0.9 to 5.6 s a run with
                                   ``tb/run.sh`` and the four-state simulator (23 s for all
                                   twelve); the sign-off's bench check 32 s with the build;
                                   the model writes every case in about 3 s
model tests                        ``python3 -m pytest -q tests``: 93 pass
mutants                            29 of 30 caught over all modules (bar 85 %, 26), 19 of 20
                                   in control logic (bar 70 %, 14); the two survivors, 4
                                   and 108, proved equivalent (section 11)
=================================  =======================================================

Each check of the bench was seen to fail on a spoiled input: a data bit of a bin beat, a
TLAST bit, a status beat, a frame bound moved later, an expected PSLVERR, read value,
STATUS bit, irq level, frame count, TVALID level and irq order, a stall check without a
stall, an overrun map that matches neither alternative and one whose lags lack the
integration before they have it, a predicted peak bin, a missing beat file and an
unreachable end (watchdog); the checks of the directed cases as section 6 lists. On RTL
changed on purpose, the bench failed for TVALID that waits for TREADY, for a beat not
held until taken, and (through ``ddm_sram``'s assertion) for a bin macro read during
its write; and for the mutants that section 11 lists as caught.

State of the runs on this revision: all twelve pass, with ``tb/run.sh`` and in the
sign-off's bench and mutation checks (which run them with no mutant first).

11. Mutation check
==================

``signoff run signoff/ddm.toml -j 4 --only design,bench,coverage,mutants`` draws 30
mutants over all modules and 20 in control logic (``signoff help function``, section
mutants). The runs caught 23 of 30 and 17 of 20 at first, 27 of 30 and 17 of 20 at
commit 096c4c1, 28 of 30 and 17 of 20 at commit d500a67, and now 29 of 30 and 19 of 20
(``signoff run signoff/ddm.toml -j 4 --only design,bench,coverage,mutants --out
build/function``, all four checks PASS, on this working copy based on commit 30625e8,
with case F of section 6 added to ``dr7_overrun``). Survivors now: 4 (all) and 108
(control), each proved equivalent below (sections 11.2 and 11.1); the check itself
lists them as survived, since it does not read these proofs. Each survivor of the
earlier checks, with the run that catches it or its proof:

====  =============================================  ===========================================
no.   mutant                                         outcome
====  =============================================  ===========================================
3     ``ddm_cdc.v``: ``apply_flag`` cleared one      caught by ``fullscale``: an APPLY written
      pclk cycle after any APPLY                     while ``rst_n`` is low reads APPLY_PENDING 0
                                                     (expected 1 until the set is taken)
4     ``ddm_cdc_tx.v``: the bundle channel may       equivalent at every output in functional
      start with the acknowledge still seen          mode (``test_mode`` 0, the clocks of
      (``u_cdc.u_cfg_tx``)                           doc/interface.rst), by the argument of
                                                     section 11.2; that argument also closes
                                                     the case of a short ``presetn`` pulse,
                                                     which the reset synchronizer lengthens to
                                                     more than one pclk period
21    ``ddm_cdc_ev_tx.v``: a BIN_SAT event is not    caught by ``bin_clamp``: the run's only bin
      kept while the event channel is busy           clamp arrives while lag 22's FFT and
                                                     accumulator clamp events hold the channel;
                                                     BIN_SAT reads 0 (``APB read 0x008:
                                                     0x00002d00, expected 0x00003d00``)
32    ``ddm_ctrl.v``: a lost-job record may start    caught by ``dr7_overrun`` (case F): the
      in the cycle of an integration's first dump    record of map 1 starts in the cycle of the
      write                                          write that loses Q2's first integration,
                                                     and that loss is dropped instead of merged,
                                                     so map 2 keeps map 1's bins (``frame 6
                                                     beat 0 (lag 0 word 0): got
                                                     0000019d000002c9 ..., expected
                                                     0000019c00000044``)
91    ``ddm_nci.v``: the map-held flag set during    caught by ``dr7_overrun`` (case F): the
      a pass                                         pass of Q1's abandoned first integration
                                                     sets the flag, so the merged record sends
                                                     map 0 again (``frame 6 starts at cycle
                                                     98517, before its map exists (cycle
                                                     102418)``)
96    ``ddm_ctrl.v``: ``first_wr`` for dump lags 1   caught by ``dr7_overrun`` (case F): the
      to 31 instead of lag 0                         drain is not held off in the lag-0 cycle,
                                                     the record of map 1 starts alone, and
                                                     map 1 is sent (``frame 6 starts at cycle
                                                     98582, before its map exists (cycle
                                                     102418)``)
108   ``ddm_fft.v``: the FFT's input tag register    equivalent at every output, by the argument
      loaded in every clocked cycle                  of section 11.1
====  =============================================  ===========================================

The runs of the caught mutants, repeated with the ``.log.cmd`` files of
``mutants/runs/`` of the check:

* 3, ``+test=fullscale``: ``APB read 0x008: 0x00000000, expected 0x00000002``;
* 9, ``+test=fullscale``: ``APB read 0x008: 0x00000800, expected 0x00000000``;
* 12, ``+test=sublen4096``: ``frame 0 status beat: got 0000300400000000, expected
  0000300600000000``;
* 22, ``+test=dr6_resets``: ``frame 1 starts at cycle 44120, before its map exists
  (cycle 46524)``.
* 21, ``+test=bin_clamp``: ``APB read 0x008: 0x00002d00, expected 0x00003d00`` (run on
  the mutated bench of the check, ``+signoff_mutant=21``).
* 32, 91 and 96, ``+test=dr7_overrun`` (the mutated bench of the check,
  ``+signoff_mutant=N``): ``frame 6 beat 0 (lag 0 word 0): got 0000019d000002c9 tuser 1
  tlast 0, expected 0000019c00000044 tuser 1 tlast 0`` (32), ``frame 6 starts at cycle
  98517, before its map exists (cycle 102418)`` (91), ``frame 6 starts at cycle 98582,
  before its map exists (cycle 102418)`` (96).

11.1 Mutant 108: proof of equivalence
-------------------------------------

The mutant loads ``tag_in`` from ``in_tag`` at every edge of ``gclk`` instead of only at
edges with ``in_start`` = 1. The only reader of ``tag_in`` is ``tag_out``, loaded at
edges of ``gclk`` with ``start_tap[31]`` = 1. Facts of the RTL:

1. ``ddm_ctm`` changes ``fft_in_tag`` (``in_tag``) only at an edge at which
   ``slot_go & new_frame`` is 1, and at that same edge sets ``fft_in_start`` to 1; a
   reset sets both to 0.
2. ``slot_go`` implies ``pipe_en_d``, which ``pipe_en`` takes at that edge, so every
   cycle with ``in_start`` = 1 has ``en`` = 1: its end is an edge of ``gclk``. (With
   ``scan_en`` = 1 every edge of ``clk`` is one of ``gclk``, and this holds too.)
3. ``start_d`` is reset to 0, so ``start_tap[31]`` is 1 only at the 31st edge of
   ``gclk`` after an edge that took ``in_start`` = 1.

Take an edge E of ``gclk`` with ``start_tap[31]`` = 1, and let S be the last cycle before
E with ``in_start`` = 1 (it exists by fact 3). By fact 2 the end of S is an edge of
``gclk``, at which the design loads ``tag_in`` with ``in_tag`` of cycle S and keeps it
until E, since no later cycle before E has ``in_start`` = 1. By fact 1 ``in_tag`` does
not change from cycle S up to the cycle before E, because a change would set
``in_start`` in a cycle after S. The mutant's ``tag_in`` before E holds ``in_tag`` of
the cycle of the previous edge of ``gclk``, which lies in that span, so the two equal
``in_tag`` of cycle S. So ``tag_out`` takes the same value in both at every edge, and
``out_tag`` is the same; ``tag_in`` itself differs only before the first ``in_start``
after a reset, where nothing reads it.

11.2 Mutant 4: proof of equivalence
-----------------------------------

The mutant drops ``~ack_s`` from ``start`` in ``u_cdc.u_cfg_tx``, the bundle channel's
source half: ``start = send & peer_up & ~req_q``. The two designs differ only in a
cycle with ``send & peer_up & ~req_q & ack_s`` = 1, where ``send = apply_wr |
apply_flag | reload_s`` (``rtl/ddm_cdc.v``) and ``ack_s`` is ``u_cfg_rx.ack_q``
through the two-flop synchronizer ``u_ack_sync``. The claim is that no such cycle
exists in functional mode: ``test_mode`` = 0, and ``clk`` and ``pclk`` at the
frequencies of doc/interface.rst (three ``clk`` periods, 25.3 ns at most, are shorter
than two ``pclk`` periods, 40 ns). Then ``start``, and with it every register, is the
same in both designs. Each term of ``send`` in turn:

1. ``apply_wr`` = 1 only in an access phase without PSLVERR (``wr_ok`` in
   ``rtl/ddm_apb.v``), and an APPLY gets PSLVERR while ``apply_pending`` =
   ``apply_flag | req_q | ack_s`` is 1. So ``apply_wr`` = 1 implies ``ack_s`` = 0.
2. ``reload_s`` and ``ack_s``: in the ``clk`` domain, ``reload`` and ``ack_q`` are never
   1 together. Reset gives ``reload`` 1 and ``ack_q`` 0. ``ack_q`` rises only at an edge
   with ``cfg_take`` = 1 (state VALID and ``take``), at which ``reload`` falls;
   ``reload`` rises only when ``rst_clk_n`` falls, which clears ``ack_q`` at the same
   instant. ``u_reload_sync`` and ``u_ack_sync`` have the same depth, clock and reset,
   so ``reload_s`` and ``ack_s`` are the two values sampled at the same earlier edge of
   ``pclk``, or both 0: never both 1.
3. ``apply_flag``: it rises only with ``apply_wr``, so (by 1) with ``req_q`` = 0 and
   ``ack_s`` = 0, and at that edge the channel starts if ``peer_up`` is 1. While
   ``apply_flag`` is 1, ``req_q`` falls either with ``done`` = ``req_q & ack_s``, at
   the edge at which ``apply_flag`` falls too (``apply_wr`` is 0 while APPLY_PENDING
   is 1), or because ``peer_up`` (``clk_up``) is 0. So ``apply_flag & ~req_q`` = 1
   needs ``clk_up`` = 0 now or since ``req_q`` last fell. ``clk_up`` is 0 after an edge
   E of ``pclk`` only if ``u_clk_up`` sampled ``rst_clk_n`` = 0 at the edge before E, or
   the ``pclk`` domain is in reset (which clears ``apply_flag``). ``rst_clk_n`` = 0
   clears ``ack_q`` at once, and ``u_ack_sync`` samples at the same edges, so ``ack_s``
   = 0 after E. ``rst_n`` is low for at least 80 ns (doc/interface.rst section 6), so
   ``rst_clk_n`` is still low at the edge after E, at which ``req_q`` falls; the
   ``clk`` half's request synchronizer and state, reset with ``rst_clk_n``, then see
   ``req_q`` = 0. So ``ack_q`` stays 0 until a new request, ``req_q`` stays 0 until
   ``start``, and ``ack_s`` = 0 until the channel starts again.
4. A ``presetn`` pulse, which clears ``req_q``, ``apply_flag`` and ``u_ack_sync``
   but not the ``clk`` half: ``ack_q`` may be 1 when ``rst_pclk_n`` falls at t0 (a
   transfer in its return phase). ``rst_pclk_n`` comes from ``u_rst_pclk``: it falls
   with ``presetn`` and rises at the second rising edge of ``pclk`` after ``presetn``
   rises, at t1 > t0 + 20 ns, however short the pulse. ``u_cdc.u_pclk_up`` samples
   ``rst_pclk_n`` = 0 at the first ``clk`` edge after t0 (before t1), ``pclk_up`` is 0
   after the second, and at the third, before t0 + 25.3 ns, ``u_cfg_rx`` sees
   ``peer_up`` = 0 and clears ``ack_q`` and its state. ``u_ack_sync`` leaves reset at
   t1 and samples first at t1 + 20 ns > t0 + 40 ns, when ``ack_q`` is already 0; it
   stays 0 until a new request, as in 3, since ``req_q`` = 0 from t0. So after a
   ``presetn`` pulse ``ack_s`` = 1 only in the return phase of a new transfer, which 1
   to 3 cover.

So ``ack_s`` = 0 whenever ``send & peer_up & ~req_q`` = 1, and the mutant's ``start``
equals the design's. This closes the case that section 11 left open at commit
096c4c1 (a ``presetn`` pulse too short for ``u_cdc.u_pclk_up`` to see): the reset
synchronizer lengthens every pulse to more than one ``pclk`` period, which
``u_pclk_up`` always sees. With ``test_mode`` = 1 the reset synchronizers are bypassed
and a pulse shorter than a ``clk`` period can pass unseen; that mode is for scan and
the claim is not made for it.

12. Stepping m1
===============

Stepping m1 (doc/interface.rst, section 7; define ``DDM_M1``) adds CTRL bit 12
IE_BINSAT, the ``irq`` term (BIN_SAT and IE_BINSAT) and ID version 0x02. The model takes
the stepping (``Scenario(stepping="m1")``: ``config.ie_mask`` and ``config.id_value``
by stepping, the extra term in ``Model._irq_value``); ``model/gen_cases.py`` writes the
m1 runs beside the base ones, their files headed ``generated by model/gen_cases.py:
bench run NAME of stepping m1``. ``tb/run.sh`` runs ``design.json``'s twelve runs on the
RTL without the define, so the m1 runs are run by the sign-off's function checks on
``design_m1.json`` (``make test-function-m1``).

12.1 Cases
----------

``m1_registers`` (35,490 cycles, 3 maps): the ``registers`` run of section 5 built with
the m1 model, so every read of ID and CTRL expects the m1 values, with these steps added
or changed:

* reset: ID reads 0xDD4D3002 (version 0x02), CTRL reads 0, bit 12 included;
* ``0xFFFFFFF8`` to CTRL reads back 0x00001F00: bits 12 and 11:8, bits 31:13 read 0;
* IE_BINSAT written alone (reads 0x00001000), then IE_SAT alone (0x00000400), then 0;
* each refused CTRL write leaves bit 12 as it was, with the refused write carrying the
  other value of bit 12: START with STOP with bit 12 held 1 and held 0; APPLY while
  APPLY_PENDING held 1 and held 0 (the second right after an accepted APPLY, so the
  refusal is certain); STOP while CMD_PENDING held 1; START while CMD_PENDING held 0.
  Each is followed by a CTRL read;
* at the end, IE_BINSAT and IE_IDLE written (0x00001800 read back), a ``presetn`` pulse
  of three ``pclk`` cycles, then CTRL reads 0 and ID 0xDD4D3002. This catches a lost
  reset of the IE_BINSAT register, which the first reset alone cannot show (a register
  that starts at 0 reads 0 with or without its reset).

``m1_irq`` (182,478 cycles, 2 maps), with ``bin_clamp``'s generator:

* run 0 is ``bin_clamp``'s run (same configuration, same epoch, so the same single bin
  clamp of lag 22 while lag 22's FFT and accumulator events keep the event crossing busy)
  with CTRL = IE_BINSAT alone from the start. A STATUS write clearing BIN_SAT is placed
  so that its access phase ends on the ``pclk`` edge at which the bin clamp's event sets
  BIN_SAT (section 12.3). STATUS then reads ACC_SAT, FFT_SAT and BIN_SAT 1 (the set won)
  and ``irq`` is 1 through IE_BINSAT;
* ACC_SAT and FFT_SAT are cleared, STATUS reads BIN_SAT alone, and ``irq`` is checked
  100 cycles after each CTRL write of the four combinations: IE_SAT, IE_BINSAT = 0, 0
  gives 0; 1, 0 gives 1; 1, 1 gives 1; 0, 1 gives 1;
* BIN_SAT is cleared: ``irq`` is 0 for all four combinations;
* run 1, one integration a period (NINT 1): ACC_SAT and FFT_SAT are set and BIN_SAT is
  not. With IE_BINSAT alone ``irq`` stays 0; with IE_SAT and IE_BINSAT it is 1; with
  IE_BINSAT alone again 0; after clearing every sticky bit, 0 with both enables.

No other base run changes its expectations in m1: ``dr6_resets`` reads CTRL (0 after
``presetn``) but writes no bit 12, and no run but ``registers`` reads ID or writes bit
12. A model test writes every other base run with the m1 model and finds its files
unchanged (section 8), so ``design_m1.json`` runs them as they are.

12.2 The twelve runs of design_m1.json
--------------------------------------

=================  ===============================================================
run                why it is one of the twelve
=================  ===============================================================
``workload``       the power check's activity and the ``drain_cycles`` figure;
                   ordinary operation
``dr1_config``     DR-1 and case B: configuration changes between periods; its
                   expectations are the same in m1
``dr2_startstop``  DR-2: start, stop, restart; IDLE_DONE and ``irq``
``dr3_tready``     DR-3: the receiver's TREADY patterns and stalls
``dr4_apply``      DR-4: shadows and APPLY across a period boundary, a refused APPLY
``dr5_tone``       DR-5: tones in the predicted bins
``dr6_resets``     DR-6 and cases C and D: each reset alone; reads CTRL after
                   ``presetn`` (0 in both steppings)
``dr7_overrun``    DR-7 and cases A and F: overruns and the lost map
``m1_registers``   replaces ``registers``, whose ID and CTRL reads change in m1; all
                   of its register checks plus IE_BINSAT's (section 12.1)
``fullscale``      every clamp, FFT_SAT through a stall, APPLY during ``rst_n``
``sublen4096``     the reset configuration, sub-block 4,096, ACC_SAT from one lag
``m1_irq``         replaces ``bin_clamp``, whose run is its run 0 (the same clamps);
                   the m1 ``irq`` cases (section 12.1)
=================  ===============================================================

``registers`` and ``bin_clamp`` are the two base runs left out: each has its m1 version
in the list. ``design.json`` keeps its twelve runs unchanged.

12.3 Event and clear in the same pclk cycle
-------------------------------------------

doc/interface.rst (section 5) says that a sticky bit set by an event and cleared by
software in the same ``pclk`` cycle stays 1. The bench's steps are due at ``clk``
cycles, and from a due cycle the bench's APB transfer is fully determined: it waits for
the cycle, then takes the next falling edge of ``pclk`` as its setup phase, so the write
acts at the second rising edge of ``pclk`` after that. The event's edge is not known to
the model: it comes from the bin clamp through the event crossing, inside a window of
some thousand cycles. It was found with a probe, a copy of the bench in ``build/`` that
prints the ``pclk`` edges at which ``u_apb.ev_set`` and ``u_apb.wr_status`` are 1: on
this RTL, BIN_SAT's event reaches ``u_apb`` at the ``pclk`` edge of 1,120,153.1 ns
(``clk`` cycle 132,940), and a STATUS write due at ``clk`` cycle 132,935
(``MEET_BIN_SAT`` in ``model/gen_cases.py``) acts at that same edge. The model is told
of the meeting (``Action.meets``): it checks that the write lies in the window of the
one BIN_SAT event that can follow it, and leaves the bit set, as the specification
says.

That the write does meet the event is shown by ``make negative-m1-meet``: it copies the
RTL to ``build/m1_meet/``, gives the clear priority over the set in ``ddm_apb``
(``sticky <= (sticky | ev_set) & ~clear``), builds the locked bench with ``DDM_M1`` and
runs ``m1_irq``, which must fail on its STATUS read. It does::

    PASS negative-m1-meet: with the clear winning, m1_irq fails: BENCH FAIL cycle 138319:
    APB read 0x008: 0x00002d00, expected 0x00003d00 under mask 0xffffffff

On the unchanged RTL the run passes. A write one ``pclk`` edge early would pass on both
RTLs (the event comes after the clear) and one edge late would fail on both, so the
pair of results holds only for the meeting edge. If a change of the RTL moves the
event's edge, this negative test fails (the clear-wins copy then passes or the run
fails on both), and ``MEET_BIN_SAT`` is found again with the probe. The case is
therefore expressed by the locked bench; it needs no row in ``tb/pending`` and no
stand-in test.
``make test`` runs ``negative-m1-meet`` after ``test-function-m1``.

12.4 Figures
------------

``signoff run signoff/ddm_base_m1.toml --only design,bench,coverage,mutants -j 4 --out
build/function_m1`` on this working copy (commit 43b2179): SIGNOFF PARTIAL with the four
checks PASS.

=============================  ===============================================================
figure                         value
=============================  ===============================================================
bench                          12 of 12 runs pass (28 s for the check with its build);
                               ``drain_cycles`` 1,585
coverage                       lines 99.790 % (951 of 953), branches 99.517 % (412 of 414);
                               not covered: ``rtl/ddm_ctrl.v`` 269 and 270 and
                               ``rtl/ddm_reset_sync.v`` 25, as on the base RTL
mutants                        29 of 30 over all modules (bar 26), 19 of 20 in control logic
                               (bar 14); IE_BINSAT's lost reset (mutant 3) caught by
                               ``m1_registers``. Survivors: 5 (all), ``ddm_cdc_tx.v``
                               ``~ack_s`` stuck at 1, the mutant numbered 4 on the base RTL,
                               and 108 (control), the FFT's input tag register; both proved
                               equivalent in sections 11.2 and 11.1
=============================  ===============================================================

The base runs are unchanged on the RTL without the define: ``signoff run
signoff/ddm.toml --only design,bench,coverage,mutants -j 4 --out
build/function_base_check``, SIGNOFF PARTIAL with the four checks PASS: lines 99.789 %,
branches 99.513 %, mutants 29 of 30 and 19 of 20 (survivors 4 and 108, as in section 11).
The model tests: ``python3 -m pytest -q -p no:cacheprovider tests``, 105 pass.

13. Derivative ddm64
====================

The derivative ``ddm64`` (doc/interface.rst, section 8) is stepping m1 with ``LAGS`` =
64. ``design_ddm64.json`` names the RTL with the defines ``DDM_LAGS64`` and ``DDM_M1``
and twelve bench runs named ``l64_*``. The model writes their cases with ``python3
model/gen_cases.py --stepping ddm64``, which ``--stepping all`` and ``make cases``
include; each file is headed ``generated by model/gen_cases.py: bench run NAME of ddm64,
stepping m1, 64 lags``. ``tb/run.sh`` runs ``design.json`` alone, so the ``l64_*`` runs
are run by the sign-off's function checks on ``signoff/ddm64.toml`` (``make
test-function-ddm64``, part of ``make test``).

13.1 Cases
----------

Ten of the runs are the 48-lag runs of sections 5 and 12 built at 64 lags:
``derivative()`` in ``model/gen_cases.py`` takes the run's scenario, sets 64 lags and
stepping m1, and names it ``l64_`` and its name (``RUNS_64``, in the order of
``design_ddm64.json``). Every ID read then expects 0xDD4D4002, every frame has 1,025
beats with 0x40 in status beat bits 47:40, and every frame reaches lag 63: each drain
reads word 511 of both corner-turn macros of its bank, and each frame's bins are read
and written up to word 511 of BIN0 and BIN1. Two runs differ from their 48-lag source:
``l64_dr6_resets`` adds a last run (section 13.4) and ``l64_overrun`` has runs of its
own (section 13.3). Writing every case again gives the committed files of all 26 runs
byte for byte, the 48-lag ones included.

The model tests of the derivative are in ``tests/test_model_ddm64.py``: the runs are
those of ``design_ddm64.json`` at 64 lags in stepping m1; every ``l64_*`` case fits the
bench's arrays, with 1,025 beats a frame; the committed ``l64_overrun`` files equal the
generator's; ID reads 0xDD4D4002; the frames reach lag 63 and its last beat; the DR-22
runs flag maps 2 and 3 at SUBLEN 132 and map 2 alone at 133, with the OVERRUN events of
each; a START within ``CLK_UP_SPAN`` of the rise of ``rst_n`` is refused as ambiguous;
APPLY_PENDING is open after ``rst_n`` and RUNNING after ``presetn``; the 48-lag
``dr7_overrun`` files are unchanged.

13.2 The twelve runs of design_ddm64.json
-----------------------------------------

The table lists the runs with what each shows and the frames and beats that it
compares bit for bit.

======================  ======  ======  =========================================================
run                     frames  beats   what it shows
======================  ======  ======  =========================================================
``l64_workload``        5       5,125   ordinary operation (``workload``); ``FIGURE
                                        drain_cycles``, which the bench prints in this run as
                                        well (DR-21); the power check's activity
``l64_dr1_config``      4       4,100   DR-1 and case B: configuration changes between periods
``l64_dr2_startstop``   5       5,125   DR-2: start, stop, restart; IDLE_DONE and ``irq``
``l64_dr3_tready``      8       8,200   DR-3: the receiver's TREADY patterns and stalls
``l64_dr4_apply``       5       5,125   DR-4: shadows and APPLY across a period boundary
``l64_dr5_tone``        4       4,100   DR-5: every one of the 64 lags peaks in the predicted bin
``l64_dr6_resets``      6       6,150   DR-6 and cases C and D; a last run with an access in the
                                        first cycle after each reset (section 13.4)
``l64_overrun``         21      21,525  DR-7 and cases A and F at 64 lags; DR-22 on both sides of
                                        the bound (section 13.3)
``l64_m1_registers``    3       3,075   every register check and IE_BINSAT's (section 12.1), ID
                                        0xDD4D4002
``l64_fullscale``       4       4,100   every clamp, FFT_SAT through a stall (case E), APPLY
                                        during ``rst_n``
``l64_sublen4096``      1       1,025   the reset configuration, sub-block 4,096, ACC_SAT from
                                        one lag
``l64_m1_irq``          2       2,050   the m1 ``irq`` cases; BIN_SAT set and cleared in one
                                        ``pclk`` cycle (section 12.3)
======================  ======  ======  =========================================================

The twelve compare 68 frames and 69,700 beats. The simulated cycles are those of the
48-lag runs for all but ``l64_dr6_resets`` (105,664) and ``l64_overrun`` (187,502).

13.3 Overrun runs
-----------------

``l64_overrun`` (sub-block 128 unless named) has four runs:

1. ``dr7_overrun``'s first run (NINT 3, CFG_SEQ 0x71, case A): the first stall
   abandons the drain of period 1's first integration at lag 42, the second abandons
   period 3's first integration at lag 42 and loses its second in every lag
   (``SPLIT_LAG 42`` in maps 1 and 3).
2. ``dr7_overrun``'s second run (NINT 2, CFG_SEQ 0x72, case F), with the release of
   the stall found again at 64 lags: ``TIE_RELEASE_64`` = -632 cycles from the start of
   Q3. The pass of the held map from lag 42 takes longer than at 48 lags, so the release
   of -120 no longer meets the dump write. With a probe of the drain: at -633 and -632
   the drain becomes free in the cycle of the dump write; at -634 the record of map 1
   starts alone, and the run fails on a frame of map 1. The merged record then clears
   the bins by a pass of 2,048 cycles, so the drain of Q2's second integration is
   abandoned at lag 61: map 2 holds that integration in lags 0 to 60 only, with bit 32
   (``SPLIT_LAG 61``).
3. DR-22 below the bound (``one_loss``, NINT 1, CFG_SEQ 0x73, SUBLEN 132).
4. DR-22 at the bound (CFG_SEQ 0x74, SUBLEN 133, ``SUBLEN_ONE_MAP``).

In runs 3 and 4 the receiver holds TREADY low from ``LOSS_STALL`` (2,077) cycles into Q2
to the loss, the first dump write of Q4. ``LOSS_STALL`` is one cycle after the drain of
Q1's integration has read its bank's last word, so that the whole tail of that drain
waits in the pipeline and the drain has the most work left after the loss (found with
the probe: from 2,076 to 2,077 the next bank is read in full 4,226 cycles after the
loss; at 2,075 Q1's own bank is abandoned at lag 63). Q2's integration is lost in every
lag. Once the receiver takes beats again, the drain ends Q1's job (map 0), the record
sends map 1 whole by the read-only pass and clears the bins, so map 2 holds zeros only,
with bit 32, and the drain then reads Q3's bank while it sends map 2. At SUBLEN 132
Q5's first dump write comes two cycles before that drain's last read, so it is
abandoned at lag 63 (``SPLIT_LAG 63``): map 3 carries bit 32 and lacks its integration
in lag 63, and a second OVERRUN follows. At SUBLEN 133 map 3 is exact and OVERRUN stays
clear after software has cleared it. Checks: every frame bit for bit with its
alternative, ``irq`` and STATUS 500 cycles after the loss and after Q5's first dump
write, the frame count. The model lets the frame that follows such a pass end one pass
(``PASS_SPAN``) later than other frames.

The bound itself is held by the run: with ``SUBLEN_ONE_MAP`` set to 132 in the model
(runs at 131 and 132), the run at 132 expects map 3 exact and fails; set to 134 (runs
at 133 and 134), the run at 133 expects map 3 flagged and fails.

13.4 The first access after each reset
--------------------------------------

``l64_dr6_resets`` ends with a run of NINT 1 (CFG_SEQ 0x65, ``first_accesses`` in
``model/gen_cases.py``) that holds each reset alone in mid-run and an access right
after it, with the recovery times of doc/interface.rst section 6.1:

* ``rst_n`` is pulsed for 40 cycles while the drain of Q0's integration runs: TVALID
  falls, a STATUS read due in the first cycle after the release reads RUNNING and
  CMD_PENDING 0 (APPLY_PENDING masked, since the reload reads as pending); a START
  follows 13 cycles after ``rst_n`` rises (``CLK_UP_SPAN``, a bound with margin on the
  recovery time after ``rst_n``); 160 cycles after the release CMD_PENDING and
  APPLY_PENDING read 0, and the run starts at the next epoch (RUNNING 1);
* ``presetn`` is pulsed for three ``pclk`` cycles while the drain of that run's Q0
  integration runs, and the next transfers follow back to back: a STATUS read (every
  bit 0, RUNNING masked), a CFG_SEQ write of 0x0066 and its read-back, ID
  (0xDD4D4002) and CTRL (0); RUNNING reads 1 again 100 cycles later;
* a STOP ends the run after Q1, and both maps are compared.

The bench raises ``presetn`` on a falling edge of ``pclk`` and starts the STATUS read at
the next one, so the read's setup phase ends at the second rising edge after
``presetn`` rises: it is not served and returns 0, which equals what the model expects,
and the write that follows is the first transfer served. With the model's reset rules
of section 3, the run checks that every access placed after the recovery time is
served, but no check of the bench tells a transfer that is not served, or a command
that is dropped, from one that is. The reset length check does, for the first transfer
after each reset and the first that the recovery times allow (section 15).

13.5 Checks seen failing
------------------------

Each run below was seen to fail on a wrong RTL or expectation, and to pass on the
unchanged RTL and model:

=================  ====================================  ==================================================
run                wrong input                           failure
=================  ====================================  ==================================================
``l64_m1_irq``     the clear wins over the set in        ``APB read 0x008: 0x00002d00, expected
                   ``ddm_apb`` (the copy of ``make       0x00003d00``
                   negative-m1-meet``)
``l64_fullscale``  ``ddm_nci`` of before commit 096c4c1  ``BENCH FAIL cycle 273484: APB read 0x008:
                   (case E)                              0x00000801, expected 0x00000000``
``l64_overrun``    ``TIE_RELEASE_64`` at -634            a frame of map 1, which the model does not
                                                         expect
``l64_overrun``    ``SUBLEN_ONE_MAP`` at 132 or at 134   the run on the wrong side of the bound
                                                         (section 13.3)
=================  ====================================  ==================================================

So the same-cycle case of section 12.3 and the stall phase of case E still meet their
edges at 64 lags.

13.6 Figures
------------

``signoff run signoff/ddm64.toml --only design,bench,coverage,mutants -j 4`` on the RTL
of this revision: the four checks PASS.

=============================  ===============================================================
figure                         value
=============================  ===============================================================
bench                          12 of 12 runs pass; the twelve Verilator runs take 9.9 s
                               together; ``bench_drain_cycles`` 2,097 (``l64_workload``,
                               limit 2,150)
coverage                       lines 99.79 % (951 of 953), branches 99.52 % (412 of 414); not
                               covered: ``rtl/ddm_ctrl.v`` 269 and 270 (the default arm of
                               the state case) and ``rtl/ddm_reset_sync.v`` 25 (the test-mode
                               bypass)
mutants                        29 of 30 over all modules, 19 of 20 in control logic.
                               Survivors: 5 (all), ``ddm_cdc_tx.v`` line 27, ``~ack_s`` stuck
                               at 1, the mutant numbered 4 at 48 lags; and 108 (control),
                               ``ddm_fft.v`` line 63, the FFT's input tag register. Both are
                               proved equivalent in sections 11.2 and 11.1, whose arguments
                               depend neither on ``LAGS`` nor on the stepping
model tests                    ``python3 -m pytest -q -p no:cacheprovider tests``: 120 pass
=============================  ===============================================================

The 48-lag function checks still pass on the same RTL: design and bench of
``signoff/ddm.toml`` and ``signoff/ddm_base_m1.toml``, with ``drain_cycles`` 1,585.

14. Known weakness: the lag before a split
==========================================

The released RTL, at both lag counts, can corrupt one lag of a map whose drain is
abandoned. ``ddm_ctm`` takes the split lag (``ab_lag``) from the read position
``lag_rd``, which runs about two words ahead of the words fed to the FFT. If the
abandonment falls when the read has just moved into the next lag (``j_rd`` 0 or 1), the
lag before the split keeps its valid tag, so ``ddm_nci`` counts it among the lags with
the integration, but the feed gives it zeros for its last one or two words. That lag
then matches neither the map with the integration nor the map without it, and the
bench fails it (section 6, case A). The case was reproduced with sub-block 128, NINT 1
and TREADY held low from 100 cycles before a drain until its overrun: frame 1, lag 1,
word 0 matches neither alternative. doc/interface.rst (section 3) states it as a caveat.

It stays open in the released revisions, whose bench keeps its stalls away from that
phase: no abandonment in ``dr7_overrun`` or ``l64_overrun`` falls in it, as their
passing shows, since a lag that matches neither alternative fails the run. Stepping m2
fixes it, and section 16 gives its cases and the reproduction on the m1 RTL.

15. Resets
==========

The reset tests below cover doc/interface.rst section 6 together. Each names the
reset lengths it applies and what it holds the block to.

========================  ==================================  ====================================================
test                      resets                              what it shows
========================  ==================================  ====================================================
``test-reset`` (RTL and   both, ``rst_n`` alone, ``presetn``  no control output unknown in the 256 ``clk`` cycles
every routed netlist)     alone, 101.7 ns each, on an idle    after each release, from an all-X start; the spare
                          block                               flip-flops' resets (doc/checks.rst, section 6)
``dr6_resets`` and        ``rst_n`` and ``presetn`` alone in  the model's maps, events and register answers
``l64_dr6_resets``        mid-run, at chosen cycles (cases C  across each reset (section 6), and at 64 lags an
                          and D of section 6, section 13.4)   access right after each reset (section 13.4)
tests/unit/apb            ``rst_n`` and ``presetn`` alone,    commands and bundles whole or not at all, the
                          swept against a transfer at 8       reload after ``rst_n``, no false event
                          phases of the clocks                (doc/crossings.rst, section 9)
``test-reset-length``,    each alone and both, at exactly     every ``clk`` and ``pclk`` cycle of a command, an
``-ddm64``                their minimum (80, 20 and 20 ns),   event and a bundle transfer; from an all-X and
                          in mid-run                          three random start states; the transfers at edges 2,
                                                              4 and 6 after each reset as section 6.1 gives them,
                                                              served or not; no unknown control output; no false
                                                              event or status bit; the reload after ``rst_n``;
                                                              the next run's map equal to a reference run's
                                                              (doc/checks.rst, section 12)
========================  ==================================  ====================================================

The last check was also run with ``rst_n`` shortened: it fails at 38 and 40 ns and
passes from 42 ns, against the 43.2 ns that doc/interface.rst section 6 derives for the
worst phase of the clocks (doc/checks.rst, section 12.4).

Not covered:

* Metastability. The simulations decide every reset edge that meets a clock edge; the
  reset length check keeps its edges 0.25 ns away from them. The extra edge that a
  synchronizer may take (doc/interface.rst, section 6.1) is covered by the derivation of
  the minimum lengths alone.
* Other clock periods. Every reset test runs ``clk`` at 8.4268 ns and ``pclk`` at 20 ns;
  the minimum lengths are derived down to 7.6368 ns.
* Netlists. The reset length check runs on the RTL; ``test-reset`` runs on every routed
  netlist.
* Transfers during a reset in the released revisions. Their APB completes transfers
  while the ``pclk`` domain is in reset and in its first cycles after it (PREADY 1,
  PSLVERR 0, not served), erratum E2. The checks hold them to that statement of
  doc/interface.rst section 6.1. Stepping m2 refuses those transfers with PSLVERR, and
  section 16.3 gives its checks.

16. Stepping m2
===============

Stepping m2 (doc/interface.rst, section 9; define ``DDM_M2``) fixes errata E1 and E2. The
model takes the stepping (``Scenario(stepping="m2")``: ID version 0x03 and the m2
PSLVERR rules), and a scenario states each abandonment's split lag
(``Scenario(splits=...)``, entries of run, period, integration and lag), so that a map
after an abandonment is exact. A stated split that matches no overrun is an error of the
case. ``model/gen_cases.py`` writes the m2 runs beside the others; every earlier case
comes out byte-identical.

16.1 E1 cases
-------------

``m2_overrun`` and ``l64_m2_overrun`` run ``dr7_overrun`` (``l64_overrun``) and then two
runs of SUBLEN 160 that abandon drains at six positions each, once for a period's first
integration and once for a later one. Each stall starts 36 cycles after the last read of
the drain before the abandoned one, and its length places the abandonment. The positions
were found by ``tests/e1/probe.py --solve`` and stand in ``E1_POSITIONS`` of
``model/gen_cases.py``. The table gives, at 48 lags for a first integration, the read
position at the abandonment and the split lag that the case states.

===================================  ============================  ==========
case                                 ``lag_rd``, ``j_rd``, ``fc``  split lag
===================================  ============================  ==========
(a) lag 0's prefetch                 0, 0, 20                      0
(f) the cycle before word 15's slot  6, 0, 28                      5
(b) the slot cycle of word 15        21, 0, 29                     20
(c) the cycle after it               21, 1, 30                     21
(d) mid-lag                          9, 8, 12                      9
(e) the last lag                     47, 8, 13                     47
===================================  ============================  ==========

The later integration and the 64-lag runs use other lags with the same phases (split
lags 33, 40, 34, 26 and 47 at 48 lags; 40, 7, 41, 13, 63 and 51, 58, 52, 30, 63 at 64
lags). Every map is bit-exact with the model.

The sign-off's bench may not look inside the design, so the drain position is checked by
a second build of the bench: ``tests/e1/drain_probe.sv``, bound into ``ddm_ctm`` by
``tb/run.sh`` (``EXTRA=``), compares the position at each abandonment with the case's
``abandon.hex`` and fails the run on any other (``make test-function-m2``,
``test-function-ddm64-m2``). ``tests/e1/probe.py --negative`` feeds it a wrong position
and passes only when it fails ("abandonment at drain position 15001d11, the case places
it at 15011d11").

The fix without its lag-0 guard (split = ``lag_rd`` - 1, the fix that DR-36 rejects)
fails both overrun runs at case (a). ``make errata-e1-m1`` runs the E1 runs on the m1 RTL
of both products with the bench listing every bin beat that differs, and passes only
when the differences fall in the lags that erratum E1 names and nowhere else: lags 20,
5, 33 and 40 at 48 lags, 40, 7, 51 and 58 at 64 lags, the cases (b) and (f). It is the
erratum's reproduction, an expected failure of the released revisions, outside every
sign-off.

16.2 The twelve runs of the m2 design files
-------------------------------------------

``design_m2.json`` runs ``workload``, ``dr1_config``, ``dr2_startstop``, ``dr3_tready``,
``dr4_apply``, ``dr5_tone``, ``m2_resets``, ``m2_overrun``, ``m2_registers``,
``fullscale``, ``sublen4096`` and ``m2_irq``; ``design_ddm64_m2.json`` runs the same with
the ``l64_`` prefix. ``m2_registers`` and ``m2_irq`` are the m1 runs reading ID 0x03.
``m2_resets`` is ``dr6_resets`` with an access in the first ``pclk`` cycle after each
reset ends, ``presetn`` held low for 60 ``pclk`` cycles (1.2 us) while a STATUS read, a
START, an ID read and a CFG_SEQ write each complete with PSLVERR 1, PREADY 1 and no
effect, and a START refused while ``rst_n`` is low. Nothing of the m1 lists is dropped.

16.3 E2 checks
--------------

``tests/reset/e2_bench.v`` starts 363 cases on each m2 RTL and ``tests/reset/e2_check.py``
holds each to the outcome that doc/interface.rst section 9.2 gives: reads and writes of
ID, CTRL, STATUS and SUBLEN set up at every ``pclk`` edge from the one before
``presetn`` (or both resets) falls to edge 5 after the rise; START, STOP and writes with
enables ending at every edge from four before ``rst_n`` falls to edge 7 after its rise,
once with the ``clk`` synchronizer releasing before the first ``pclk`` edge and once after
it; START and STOP ending at the first and the second edge after ``rst_n`` falls, the
fall 1.5 ns after a ``pclk`` edge and 1.5 ns before one, ``rst_n`` held 400 ns (eight
cases labelled ``fall``, which the check requires to have run); ``presetn`` held low
1,200 ns with four transfers inside. A START or STOP ending at edge 1 or 2 after the fall
must complete with PSLVERR 1 and no effect. The reset length check (section 15) runs on
both m2 RTLs with no erratum excepted: 372 trials each, in which the START that leads in
must be refused when ``rst_n`` falls before its end, and it requires that limit 1, a
START on each side of the fall and a refusal were each met.

=========================================  ========  ==================================================
target                                     time      what fails it
=========================================  ========  ==================================================
``test-e2-m2``, ``test-e2-ddm64-m2``       2 s       any outcome other than section 9.2's
``negative-e2``                            3 s       passes only when the m2 RTL with the PSLVERR term
                                                     cut, with the refusal on ``clk_up`` cut, and with
                                                     ``clk_up`` cleared by the ``pclk`` reset alone
                                                     (the RTL before release 6.1), each fails on its
                                                     own finding
``test-reset-length-m2``, ``-ddm64-m2``    35, 48 s  as section 15, with the m2 outcomes
``negative-reset-length-m2``               23 s      passes only when the PSLVERR term cut fails it
``errata-e2-m1``                           3 s       passes only when the released RTL of both
                                                     products fails the m2 rules as erratum E2 states
                                                     (176 findings each)
=========================================  ========  ==================================================

16.4 Figures
------------

Coverage and mutants run on both m2 RTLs in the sign-off's function checks; the figures
are the release 6.1 run's. Lines are 99.79 % (951 of 953) and branches 99.52 % (412 of
414) covered in both, with the same three lines uncovered as in the released RTL. 29 of
30 mutants are killed in both; the survivor is mutant 5 (``ddm_cdc_tx.v``, ``~ack_s``
stuck at 1). Among the control mutants ``ddm`` kills 19 of 20, the survivor 108 (the
FFT input tag), and ``ddm64`` 20 of 20, its draw setting 108 aside by the check's own
rule; both are the released survivors. The proofs of sections 11.1 and 11.2 hold for
m2: m2 only adds terms to ``err``, so ``wr_ok`` and ``apply_wr`` are 1 in no more cycles
than before, and to ``pslverr``, which no register of the channel reads, and it leaves
the FFT's tag path alone. Step 3 of section 11.2 also meets the clear of ``clk_up`` by
``rst_clk_n``: when ``clk_up`` falls that way, ``rst_clk_n`` is 0 at that instant and
clears ``ack_q``, ``u_ack_sync`` takes the 0 within two ``pclk`` edges, and ``clk_up``
stays 0 until the second ``pclk`` edge after ``rst_clk_n`` rises, at least 80 ns (four
edges) later, so ``ack_s`` is 0 before ``peer_up`` is 1 again and ``req_q`` is 0 until
``start``.

17. Stepping lp
===============

Stepping lp (doc/plan.rst, section 16; define ``DDM_LP``, which implies ``DDM_M2``) must
have stepping m2's function at every port in every cycle, with clock gates in place of
holds. The model, the cases and the bench are m2's, and ``design_lp.json`` names the
define and the twelve bench runs of ``design_m2.json`` (section 16.2).

17.1 Bench runs and trace comparison
------------------------------------

All twelve runs pass in the sign-off's bench (Verilator, 16 of 16 items in the release
6.1 run) and with ``tb/run.sh`` and the four-state simulator, with ``drain_cycles``
1,585 and ``SPLIT_LAG`` 42 as on the m2 RTL. The E1 drain-position probe of section 16.1
runs on ``design_lp.json`` in ``make test-function-lp``.

A one-off comparison of the twelve runs on the m2 and the lp RTL traced the output ports
and every register behind the 19 new gates of control, corner-turn control, NCI and
crossings at each falling clock edge. From the bench's first reset edge (40 ns) on, the
traces are identical in all twelve runs. The accumulators were not traced. Their gated
upper bits are covered by the bit-exact maps and by the proof of section 17.4.

17.2 Coverage and mutants
-------------------------

The table gives the function checks of base_lp's whole sign-off in the release 6.1 run
(``build/signoff_base_lp/report.json``, ``mutants/mutants.csv``), the same as release
6.0's. The numbers are those of the lp draw.

================  ==========================================================================
figure            value
================  ==========================================================================
lines             99.80 % (995 of 997), all but ``ddm_ctrl.v`` lines 291 and 292, the
                  default branch of the run state's ``case``
branches          99.53 % (425 of 427), all but that branch and ``ddm_reset_sync.v`` line 25
mutants, all      29 of 30 caught (bar 85 %), 14 and 16 proved equivalent by the check,
                  survivor 4
mutants, control  19 of 20 caught (bar 70 %), 107 (the FFT's input tag, as 108 of section
                  11.1) set aside by the check's own rule, survivor 109
================  ==========================================================================

Survivor 4 (``rtl/ddm_cdc_tx.v`` line 27, ``~ack_s`` stuck at 1 in
``u_cdc.u_cfg_tx.start``) is section 11's mutant 4. ``ddm_cdc_tx.v`` has no lp code, and
lp only clocks the held data of the crossings through gates enabled by the old load
conditions, so every register that section 11.2 reasons about is m2's and its proof
holds. Survivor 109 (``rtl/ddm_ctrl.v`` line 309, ``u_ctrl.wr_bank`` never reset) is new.
The check's own bounded proof stopped at its conflict limit
(``mutants/proofs/proof109.log``), and section 17.3 proves it equivalent.

17.3 Mutant 109: proof of equivalence
-------------------------------------

Line 309 heads the block clocked by ``u_cg_sub``'s ``gclk``, and the mutant drops
``wr_bank``'s reset (line 313). After a reset of the ``clk`` domain ``wr_bank`` keeps
whatever it held, where the design has 0. The claim is that every output is the same in
both in functional mode (``scan_en`` and ``test_mode`` 0), in every cycle from the first
reset on. Facts of the RTL:

1. Outside reset, ``wr_bank`` is loaded only at an edge of ``u_cg_sub``'s ``gclk``
   without ``epoch_now``. With ``scan_en`` = 0 the gate opens only for ``epoch_now |
   end_sub``, and ``epoch_now`` needs ST_WAIT, so this is the edge that ends a cycle with
   ``end_sub`` (ST_RUN, ``cnt`` = 0). Both designs load ``run_bank`` there.
2. Every reader of ``wr_bank`` is qualified by ``dump_valid``. In ``rtl/ddm_ctrl.v``,
   ``lost = first_wr & bank_ready[wr_bank]`` with ``first_wr = in_run & dump_valid &
   (dump_lag == 0) & (wr_sub == 0)``. ``lost`` also sets ``next_bank`` to ``~wr_bank``
   and enables ``u_cg_lost``, which loads ``ld_*`` from ``desc_*[wr_bank]``. The
   descriptors ``desc_*[wr_bank]`` are written through ``u_cg_desc``, enabled by
   ``first_wr``. ``desc_acc[wr_bank]`` and ``bank_ready[wr_bank]`` are written when
   ``bank_closed`` is 1, and ``u_ctm`` registers ``bank_closed`` from ``dump_valid &
   (dump_lag == 31) & (wr_sub == 31)``. In ``rtl/ddm_ctm.v``, ``abandon_now = job_active
   & job_read & ~rd_done & dump_valid & (wr_bank == job_bank)``, and the write enables
   ``wr_v[0..3]``, which also select the write address, are ``dump_valid`` and
   ``wr_bank`` or ``~wr_bank`` (two of them also by ``dump_lag``). ``rtl/ddm.v`` only
   connects ``wr_bank``, and no APB or status register reads it.
3. ``rst_clk_n`` resets ``u_ctrl``, ``u_array`` and ``u_ctm`` together. ``dump_valid``
   is reset to 0 and rises only with ``dump_load`` (group 0's ``dump_s4``), which follows
   ``s2_dump`` through ``dump_bc`` and ``dump_s4``. ``s2_dump`` is loaded from ``in_run &
   sub_first & ~run_first`` or from ``final_pend``. ``sub_first`` is set at an
   ``end_sub`` in ST_RUN or at ``epoch_now`` together with ``run_first``, and
   ``final_pend`` only at an ``end_sub``. All of these are reset to 0 and the state to
   ST_IDLE, so ``dump_valid`` is 1 only from the fifth cycle after a cycle with
   ``end_sub`` since the last reset.

Take a reset of the ``clk`` domain, and let E be the edge that ends the first cycle with
``end_sub`` after it. From the reset until some cycles after E, ``dump_valid`` is 0
(fact 3), and so are ``first_wr``, ``lost``, ``bank_closed``, ``abandon_now`` and
``wr_v`` (fact 2). Nothing is loaded from ``wr_bank`` and no port sees it, so every other
register and output is the same in both designs whatever ``wr_bank`` holds. At E both
load the same ``run_bank`` (fact 1), and they stay equal up to the next reset. So
``wr_bank`` differs only in spans in which nothing reads it, the power-up value
included, and every output is the same in every cycle. The claim is not made for scan
mode.

17.4 Equivalence with stepping m2
---------------------------------

``make check-equiv-lp-m2`` (``mk/lp_equiv.mk``) synthesizes the lp RTL with the flow's
script (``build/ddm_lp/1_synth.v``) and proves it equal to the m2 reference netlist
``build/ddm_m2/1_synth.v`` register to register, with ``scan_en`` and ``test_mode`` at 0
and every clock gate taken as the enable of its flip-flops. The table gives the result
(``build/own/lp/equiv-m2.txt``).

=======================================  ==========================================
figure                                   value
=======================================  ==========================================
registers paired                         8,094
clock gates taken as enables             26 in m2, 141 in lp (26 released, 115 new)
registers from a hold to a clock gate    376
verdict, run time                        equivalent, about 20 s
=======================================  ==========================================

Each negative copy drops one term of ``upper_en_i = first | (low_i[8] ^ p_i[6])`` in
``rtl/ddm_lag.v`` (DR-41): ``negative-equiv-lp-m2`` drops ``first`` and
``negative-equiv-lp-m2-borrow`` the sign term. Both are found not equivalent at
``u_array.g_group[5].g_lag[7].u_lag.acc_i[8]``, with 384 failing compare points. The
enable has no saturation term, and the proof holds without one (DR-42). Glitches on the
gated clocks are outside the proof. Sign-off times each gate's enable as a clock-gating
check.

17.5 CI and what was not run
----------------------------

In CI, ``test-function-lp`` runs the lp function set (the sign-off's bench, coverage and
mutants checks and the E1 drain probe) in place of ``ddm``'s m2 set, which ``make
signoff`` keeps in base_m2's whole sign-off (DR-40). CI also runs the sha256 checks of
the five released reference netlists, ``check-equiv-lp-m2`` with
``negative-equiv-lp-m2``, and lp's early layout checks up to the clock tree.
``negative-equiv-lp-m2-borrow`` runs among the own negative checks of ``make signoff``.

The unit benches of ``tests/unit`` compile without the define, so they cover only the
released code. The E2 checks and the reset length check of section 16.3 were not run on
the lp RTL. They rest on the proof of section 17.4 and on the four-state reset check,
which runs on the lp RTL (``test-reset-lp_rtl``). The proofs of sections
11.2 and 17.3 are readings of the RTL, so the mutation check still lists 4 and 109 as
survived.
