==============================
Ledbury-DDM: review findings
==============================

One row per finding of the plan's design review (DR-1 to DR-11): the finding, how the
design resolves it, the test or run that shows it, and its state. A state names the
run that showed it; "open" says what is missing.

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 26 16

   * - id
     - finding
     - resolution in the design
     - test or run
     - state
   * - DR-1
     - The drain used the live configuration and period state, one integration late.
     - Each corner-turn bank carries a descriptor (power shift, first and last of
       period, map number, configuration sequence number, accumulator clamp); the drain
       uses only it (``ddm_ctrl``, ``ddm_ctm``, ``ddm_nci``).
     - bench run ``test=dr1_config``: power shift and integration count changed between
       periods, compared bin for bin with the model.
     - closed: passes in the whole sign-off of the base (bench; runs/signoff_base.txt, commit bd2d2d6)
   * - DR-2
     - The first map after start was read from unwritten memory; the last map before
       stop was never sent.
     - Map-held flag cleared by reset and start; the first period writes without
       streaming; a stop ends with a pass that streams the held map before idle.
     - bench run ``test=dr2_startstop``.
     - closed: passes in the whole sign-off of the base (bench)
   * - DR-3
     - Stalling on ``m_axis_tready`` could hang the block.
     - TVALID is FIFO not empty; TREADY only pops the FIFO; a registered almost-full
       flag stalls the drain pipeline (``ddm_axis``).
     - bench run ``test=dr3_tready``; stream assertions in every run.
     - closed: passes in the whole sign-off of the base (bench)
   * - DR-4
     - A settings change written as several registers could straddle a period boundary.
     - Shadow registers, APPLY, one bundle by four-phase request and acknowledge, taken
       at the next period start; its sequence number in the descriptor and status beat.
     - bench run ``test=dr4_apply``.
     - closed: passes in the whole sign-off of the base (bench)
   * - DR-5
     - Doppler bins would have streamed in bit-reversed order.
     - Corner-turn words hold sub-blocks s and s+16 and are read in bit-reversed address
       order; the FFT's output and the stream are in natural order.
     - bench run ``test=dr5_tone``; model test of a single tone.
     - closed: passes in the whole sign-off of the base (bench); tests/test_model_doppler.py
   * - DR-6
     - A reset of one domain broke the toggle crossings.
     - Four-phase crossings, each half cleared synchronously from the other reset's
       synchronized copy, reload of the applied set when the ``clk`` side leaves reset.
     - bench run ``test=dr6_resets``; unit test tests/unit/apb.
     - closed: passes in the whole sign-off of the base (bench); tests/unit/apb passes
   * - DR-7
     - An overrun broke the single-port rule and had no recovery.
     - Dump writes win; the drain abandons the bank; OVERRUN and ``irq``; the frame is
       completed by a pass; the next bank is drained normally.
     - bench run ``test=dr7_overrun``; ``ddm_sram`` assertion in every run.
     - closed: passes in the whole sign-off of the base (bench); no assertion fired
   * - DR-8
     - The ECO's 4 % allowance was not protected.
     - Synthesis and placement repair with a setup margin that reaches 8.146 ns; the
       exposure report on every base layout.
     - runs/ exposure report of the placement.
     - closed for the base: 0 endpoints under 0.281 ns after placement and after routing (runs/6_place_timing.txt, runs/10_route_timing.txt); the ECO revision needed no change (doc/eco.rst)
   * - DR-9
     - Upright BIN macros could not be powered or reached.
     - No macro rotated; BIN0 and BIN1 a mirrored pair facing a horizontal channel;
       Metal5 straps over each macro's VDD! band.
     - grid check and IR drop of every macro supply pin; trial global route.
     - closed: sign-off grid, macros and ir pass (drop 0.066 %); global route without overflow (runs/9_groute.txt)
   * - DR-10
     - The cell estimate was low.
     - Radix-2-squared FFT with one general multiplier; w and 3w per broadcast copy;
       count at the first synthesis, then ``LAGS`` set within 48 to 64.
     - runs/ per-unit cell table of the first synthesis.
     - closed: runs/lags_choice.txt; LAGS = 48, 44,285 placed cells
   * - DR-11
     - AXI budgets counted from the mean register arrival.
     - Every interface budget counts from its clock's pin edge (locked, ``against = "pin"``).
     - sign-off items sdc and slack on the ports.
     - closed: sign-off sdc and slack pass on the ports (runs/signoff_base.txt)
