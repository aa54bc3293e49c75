.. ---------------------------------------------------------------------------
.. doc/crossings.rst: clock-domain crossings and their constraints
.. ---------------------------------------------------------------------------

===================================
Ledbury-DDM: clock-domain crossings
===================================

Every signal that passes between the APB clock ``pclk`` and the sample clock ``clk``
passes through ``ddm_cdc`` (rtl/ddm_cdc.v and its parts rtl/ddm_cdc_tx.v,
rtl/ddm_cdc_rx.v, rtl/ddm_cdc_ev_tx.v). The register file ``ddm_apb`` (rtl/ddm_apb.v)
is entirely on ``pclk``. This document gives each crossing, its protocol, the reset
behaviour of each half, the entries that the sign-off ``crossings`` check needs, and the
timing exceptions that the SDC needs. Instance names are those of the top: ``u_apb``
(``ddm_apb``), ``u_cdc`` (``ddm_cdc``), ``u_rst_clk`` and ``u_rst_pclk``
(``ddm_reset_sync``), ``u_ctrl`` (``ddm_ctrl``).

1. Building blocks
==================

``ddm_sync``
   Two flip-flops, ``stage1`` and ``stage2``, reset to 0 by the destination domain's
   reset. It is the only synchronizer of the design; every signal that a domain reads
   from the other goes through one, or is data qualified by one.

``ddm_cdc_tx`` (source half of a four-phase handshake)
   Flip-flop ``req_q`` and a ``ddm_sync`` ``u_ack_sync`` of the acknowledge. A transfer
   starts (``req_q`` rises) only while the channel is free (``req_q`` and the
   synchronized acknowledge both 0) and the other domain is out of reset; ``req_q``
   falls when the acknowledge is seen. The data that the request qualifies are loaded
   at the edge at which ``req_q`` rises, or earlier, and do not change while the
   request is 1.

``ddm_cdc_rx`` (destination half)
   A ``ddm_sync`` ``u_req_sync`` of the request, a data register ``hold`` and a state
   machine (``state``, ``count``, ``ack_q``) with four states:

   ======  ==================================================================
   IDLE    waits for the synchronized request; at the edge that sees it (and the
           other domain out of reset), ``hold`` captures the data
   CHECK   the capture is acted on only if the other domain's synchronized reset
           stays inactive at each of the 3 edges after the capture; otherwise it
           is dropped and the state returns to IDLE
   VALID   ``valid`` is 1 and ``hold`` is stable until the consumer takes it
   ACK     ``ack_q`` is 1 until the request is seen back at 0; then IDLE
   ======  ==================================================================

   Only a rising request starts a transfer, and only from IDLE; the request's return
   to 0 completes the handshake and is never an event.

Synchronized reset copies
   ``u_cdc.u_pclk_up`` is a ``ddm_sync`` on ``clk`` whose input is ``rst_pclk_n``
   (``u_rst_pclk.stage2``); its output ``pclk_up`` is 1 while the ``pclk`` domain is
   out of reset. ``u_cdc.u_clk_up`` is a ``ddm_sync`` on ``pclk`` whose input is
   ``rst_clk_n`` (``u_rst_clk.stage2``); its output is ``clk_up``. In stepping m2 (and
   lp) both its registers are cleared by ``rst_pclk_n & rst_clk_n``, so ``clk_up``
   falls as ``rst_n`` falls; ``pclk`` edges alone release it. In the first stepping
   and m1 ``rst_pclk_n`` alone clears them.

2. The crossings
================

The table lists every crossing with its direction, its start point and its scheme.

====================  ==========  ==================================  ============
crossing              direction   start point (register)              scheme
====================  ==========  ==================================  ============
``pclk`` reset        pclk->clk   ``u_rst_pclk.stage2``               synchroniser
command request       pclk->clk   ``u_cdc.u_cmd_tx.req_q``            synchroniser
command code          pclk->clk   ``u_cdc.cmd_code``                  qualified
bundle request        pclk->clk   ``u_cdc.u_cfg_tx.req_q``            synchroniser
bundle data           pclk->clk   ``u_apb.ap_*`` (six registers)      qualified
event acknowledge     pclk->clk   ``u_cdc.u_ev_rx.ack_q``             synchroniser
``clk`` reset         clk->pclk   ``u_rst_clk.stage2``                synchroniser
command acknowledge   clk->pclk   ``u_cdc.u_cmd_rx.ack_q``            synchroniser
bundle acknowledge    clk->pclk   ``u_cdc.u_cfg_rx.ack_q``            synchroniser
event request         clk->pclk   ``u_cdc.u_ev_tx.u_tx.req_q``        synchroniser
event vector          clk->pclk   ``u_cdc.u_ev_tx.hold``              qualified
reload request        clk->pclk   ``u_cdc.reload``                    synchroniser
running               clk->pclk   running register of ``u_ctrl``      synchroniser
====================  ==========  ==================================  ============

The six applied-copy registers are ``u_apb.ap_seq``, ``ap_freq``, ``ap_phase``,
``ap_sublen``, ``ap_nint`` and ``ap_pshift``.

First stages: ``u_cdc.u_pclk_up.stage1``, ``u_cdc.u_cmd_rx.u_req_sync.stage1``,
``u_cdc.u_cfg_rx.u_req_sync.stage1``, ``u_cdc.u_ev_tx.u_tx.u_ack_sync.stage1`` (on
``clk``); ``u_cdc.u_clk_up.stage1``, ``u_cdc.u_cmd_tx.u_ack_sync.stage1``,
``u_cdc.u_cfg_tx.u_ack_sync.stage1``, ``u_cdc.u_ev_rx.u_req_sync.stage1``,
``u_cdc.u_reload_sync.stage1``, ``u_cdc.u_running_sync.stage1`` (on ``pclk``).
Qualified data are captured into ``u_cdc.u_cmd_rx.hold``, ``u_cdc.u_cfg_rx.hold``
(on ``clk``) and ``u_cdc.u_ev_rx.hold`` (on ``pclk``); each capture is enabled by the
output of the request synchronizer of the same ``ddm_cdc_rx``.

The raw resets ``rst_n`` and ``presetn`` reach only the top's reset synchronizers
``u_rst_clk`` and ``u_rst_pclk`` (and, in test mode, the reset nets through their
bypass).

3. Protocols
============

Commands (``pclk`` to ``clk``)
------------------------------
An accepted CTRL write with START or STOP loads ``u_cdc.cmd_code`` = {STOP, START} and
raises ``u_cdc.u_cmd_tx.req_q`` at the edge that ends its access phase. The ``clk``
side captures the code, checks it for 3 cycles and then gives a one-cycle pulse on
``cmd_start`` or ``cmd_stop`` (``valid`` of ``u_cmd_rx`` for one cycle, which is also
its own take), raises the acknowledge and waits for the request to fall.
STATUS.CMD_PENDING is ``req_q`` OR the synchronized acknowledge. CMD_PENDING is 1 from
the write until the crossing's handshake has completed (request and acknowledge back at
0), at most 10 ``clk`` + 5 ``pclk`` cycles after the access phase ends, and 12 ``clk`` +
7 ``pclk`` cycles (242 ns at 8.4268 ns) with metastable first stages; 160 to 180 ns
measured. A CTRL write with
START or STOP while it is 1 is refused with PSLVERR (doc/interface.rst, section 4), so
``cmd_code`` is stable during every transfer.
In the first stepping and m1, a command written while the ``clk`` domain is in reset is
accepted by the APB side and dropped, like a command in flight at a ``clk`` reset.
Stepping m2 refuses it with PSLVERR while ``clk_up`` is 0, from the first ``pclk`` edge
after ``rst_n`` falls (doc/interface.rst, section 9.2).

Configuration bundle (``pclk`` to ``clk``)
------------------------------------------
The shadows (``u_apb.sh_*``) are written by software. An accepted APPLY copies them
into the applied copy (``u_apb.ap_*``, behind the clock gate ``u_apb.u_cg_applied``),
sets ``u_cdc.apply_flag`` and, if the channel is free, raises
``u_cdc.u_cfg_tx.req_q`` at the same edge. The ``clk`` side captures all 114 bits
(``{seq, freq, phase, sublen, nint, pshift}``) into ``u_cdc.u_cfg_rx.hold``, checks
for 3 cycles, and then holds ``cfg_valid`` with the bundle on ``cfg_*`` until
``ddm_ctrl`` pulses ``cfg_take``; only then is the acknowledge raised. ``ddm_ctrl``
copies the bundle at the edge at which it sees ``cfg_valid`` and pulses ``cfg_take``
in the next cycle; ``cfg_valid`` falls at the edge that ends that cycle.

* A transfer starts when the channel is free, the ``clk`` domain is out of reset, and
  an APPLY is being written, ``apply_flag`` is 1, or the synchronized reload request
  is 1.
* ``apply_flag`` falls when the acknowledge of a transfer is seen. A transfer that a
  ``clk`` reset drops is replaced by the reload that follows the reset, so an APPLY
  is never lost and APPLY_PENDING stays 1 until a bundle sent after it has been taken.
* STATUS.APPLY_PENDING = ``apply_flag`` OR ``req_q`` OR the synchronized acknowledge.
  An APPLY while it is 1 is refused with PSLVERR, so the applied copy cannot change
  from the start of a transfer until the ``clk`` side has returned to IDLE. A reload
  transfer therefore also reads as APPLY_PENDING.
* Reload: ``u_cdc.reload`` (on ``clk``) is set by the ``clk`` reset and cleared when
  ``ddm_ctrl`` takes a bundle. While it is 1 the ``pclk`` side sends the applied copy.
  So after a reset of the ``clk`` domain alone the ``clk`` side receives the set that
  was last applied, never the shadows (doc/design_review.rst, section 3, item 3).

Status events (``clk`` to ``pclk``)
-----------------------------------
``ev_map``, ``ev_overrun``, ``ev_acc_sat``, ``ev_fft_sat``, ``ev_bin_sat`` and
``ev_idle`` (bits 0 to 5) are ORed into ``u_cdc.u_ev_tx.pend`` every cycle. When the
channel is free and any bit is pending, ``u_cdc.u_ev_tx.hold`` takes the pending bits
together with those of the same cycle, ``pend`` restarts empty, and the request rises.
Events that come during a transfer stay in ``pend`` for the next one, so none is lost.
The ``pclk`` side captures the vector, checks it for 3 cycles, and ORs it into the
sticky STATUS bits 8 to 13 for one cycle (``ev_set``); a write 1 to clear in that
cycle does not clear a bit that is set in it.

Levels (``clk`` to ``pclk``)
----------------------------
``running`` (from ``ddm_ctrl``) goes through ``u_cdc.u_running_sync`` to
STATUS.RUNNING; ``reload`` through ``u_cdc.u_reload_sync``.

4. Resets
=========

Each half of a crossing is reset asynchronously by its own domain's synchronized
reset and cleared synchronously while the synchronized copy of the other domain's
reset is active: on the ``clk`` side ``u_cmd_rx``, ``u_cfg_rx`` and ``u_ev_tx`` while
``pclk_up`` is 0; on the ``pclk`` side ``u_cmd_tx``, ``u_cfg_tx`` and ``u_ev_rx`` while
``clk_up`` is 0. Data registers (``cmd_code``, the ``hold`` registers) have no reset:
they are read only while their request or ``valid`` is 1, and a reset never changes
them.

The 3-cycle check. A reset of the ``pclk`` domain returns the applied copy to its reset
values asynchronously, so a capture taken as it changes can mix old and new bits (the
other held data, ``cmd_code`` and ``u_ev_tx.hold``, have no reset and cannot be torn).
The reset reaches ``u_pclk_up.stage1`` through a path bounded to 4.0 ns (section 7),
while a torn capture needs the reset's effect to arrive at ``hold`` at the capture
edge; so the first stage samples the reset cleanly at the latest at the first edge
after a torn capture, ``pclk_up`` is 0 after the second, and the check at the third
edge drops the capture. The condition is that the reset copy's path is shorter than
the shortest path from the reset through ``u_apb.ap_*`` to ``u_cfg_rx.hold`` plus one
``clk`` period less setup and hold. The same check stands on the ``pclk`` side for the
event vectors. It costs 3 destination cycles of latency.

How the condition is held. Let ``d_up`` be the delay from ``u_rst_pclk.stage2`` to
``u_pclk_up.stage1`` with that register's setup time, ``d_ap`` the shortest delay from
``u_rst_pclk.stage2`` through the clear of ``u_apb.ap_*`` to ``u_cfg_rx.hold``, ``T`` the
``clk`` period, ``t_h`` the hold time of ``hold`` and ``s`` the clock skew between
``hold`` and ``u_pclk_up.stage1`` (at most 0.6 ns, doc/checks.rst). A torn capture at
edge ``E`` needs the reset's effect at ``hold`` by ``E + t_h``, so the reset left
``u_rst_pclk.stage2`` no later than ``E + t_h - d_ap``; the first stage samples it
cleanly at ``E + T`` if ``d_up <= d_ap + T - t_h - s``. Both delays start at the same
output, so the reset copy's own assertion delay cancels. The bound of 4.0 ns on
``d_up`` (section 7) meets the condition for any ``d_ap`` of 0 or more at every period of
the block: 4.0 ns is less than 7.6368 ns (the shortest period) less ``s`` and ``t_h``.
The condition thus asks the path through ``u_apb.ap_*`` for no bound, from below or
above. The path is timed all the same, with the bound of the bundle's data, and its
slack stands in section 7.

``rst_n`` alone (``presetn`` high):
  the ``clk`` half returns to reset: no command, bundle or event vector of the
  ``clk`` side survives, ``reload`` is 1. The ``pclk`` side sees ``clk_up`` fall within
  3 ``pclk`` cycles (in stepping m2 as ``rst_n`` falls, since the ``clk`` reset also
  clears its synchronizer) and clears its half: a request in flight is withdrawn, so a
  command that had already been delivered is not delivered again; RUNNING reads 0
  within 3 ``pclk`` cycles. When the ``clk`` side is out of reset again the reload
  request brings the applied copy. Events that were in flight are lost or arrive
  whole; a reset only clears bits, so it never creates an event.
  Condition: ``rst_n`` is held low for at least 80 ns (4 ``pclk`` periods), so that
  ``clk_up`` sees it and the ``pclk`` half has withdrawn its requests before the
  ``clk`` half samples them again.

``presetn`` alone (``rst_n`` high):
  the ``pclk`` half and the registers return to reset values; ``apply_flag`` is 0.
  The ``clk`` side sees ``pclk_up`` fall within 3 ``clk`` cycles: a command or bundle
  being captured or checked is dropped, a bundle waiting in VALID is dropped,
  pending and held events are dropped. Nothing is sent from the reset: the ``clk``
  side keeps its run and its configuration and asks for no reload. A ``presetn``
  pulse of the stated minimum, 20 ns, is long enough: ``rst_pclk_n`` then stays low
  for at least one ``pclk`` period, more than two ``clk`` periods.

Both: every register returns to its reset value; after the reset the ``clk`` side's
reload request brings the applied copy's reset values, which equal ``ddm_ctrl``'s
reset bundle.

5. Latency
==========

Counted from the ``pclk`` edge that ends the APB write's access phase to the ``clk``
edge at which ``ddm_ctrl`` samples ``cmd_start``, ``cmd_stop`` or ``cfg_valid``: the
request is registered at that edge, two synchronizer stages, the capture, three check
edges, and the edge that samples the output. That is at most 7 ``clk`` cycles, 8 with
a metastable first stage (67.4 ns at 8.4268 ns), within the 3 ``pclk`` + 6 ``clk``
cycles (110.6 ns) that doc/interface.rst allows. Measured in tests/unit/apb over 8
relative phases: commands 50.6 to 59.0 ns, bundles 50.6 to 59.0 ns.

Events: from the ``clk`` edge that samples the event pulse to the ``pclk`` edge at which
the STATUS bit is set, at most 8 ``pclk`` cycles with a metastable first stage;
measured 122 to 131 ns for an event on a free channel. An event that arrives during a
transfer waits for that transfer's handshake to complete: the channel's cycle from one
transfer's start to the next is 244 ns measured under a continuous stream of events.
A sticky bit is set at most 8 ``pclk`` cycles after its event on a free channel, and at
most 20 ``pclk`` + 8 ``clk`` cycles after it when the event waits for a transfer in
progress, metastable first stages included.

6. Sign-off crossing entries
============================

For signoff/ddm.toml (functional mode; the names are flat register names)::

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_rst_pclk.stage2", "u_cdc.u_cmd_tx.req_q", "u_cdc.u_cfg_tx.req_q",
           "u_cdc.u_ev_rx.ack_q"]
   reason = "pclk to clk: pclk reset copy, command and bundle requests, event acknowledge; ddm_sync in u_cdc"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_rst_clk.stage2", "u_cdc.u_cmd_rx.ack_q", "u_cdc.u_cfg_rx.ack_q",
           "u_cdc.u_ev_tx.u_tx.req_q", "u_cdc.reload", "u_ctrl.running"]
   reason = "clk to pclk: clk reset copy, command and bundle acknowledges, event request, reload request, running; ddm_sync in u_cdc"

   [[crossing]]
   scheme = "qualified"
   from = ["u_cdc.cmd_code", "u_apb.ap_seq", "u_apb.ap_freq", "u_apb.ap_phase",
           "u_apb.ap_sublen", "u_apb.ap_nint", "u_apb.ap_pshift"]
   to = ["u_cdc.u_cmd_rx.hold", "u_cdc.u_cfg_rx.hold"]
   reason = "held while the four-phase request is 1; captured when u_cmd_rx.u_req_sync or u_cfg_rx.u_req_sync shows the request"

   [[crossing]]
   scheme = "qualified"
   from = ["u_cdc.u_ev_tx.hold"]
   to = ["u_cdc.u_ev_rx.hold"]
   reason = "held while the four-phase request is 1; captured when u_ev_rx.u_req_sync shows the request"

   [[crossing]]
   scheme = "reset"
   from = ["rst_n", "presetn"]
   reason = "raw resets reach only the reset synchronizers u_rst_clk and u_rst_pclk"

The revisions with stepping m2's function (the five m2 revisions and both of stepping
lp) include signoff/crossings_m2.toml after signoff/common.toml, for the crossing from
the ``clk`` reset copy into the clears of ``clk_up``'s synchronizer::

   [[crossing]]
   scheme = "reset"
   from = ["u_rst_clk.stage2"]
   to = ["u_cdc.u_clk_up.stage1", "u_cdc.u_clk_up.stage2"]
   modes = ["func"]

The other revisions have no such crossing, and sign-off fails an entry that matches
none, so they do not include it.

``u_ctrl.running`` stands for the register of ``ddm_ctrl`` that drives ``running``; the
entry takes that register's flat name.

7. SDC exceptions
=================

The two clocks are asynchronous, but the crossings are bounded rather than cut: no
``set_clock_groups`` between ``clk`` and ``pclk`` (it would override the bounds below).
One line per start point; ``-to`` the other clock covers every destination. Any other
path between the two clocks is a design error.

Bounds: the qualified data must settle before the capture, which comes at least two
destination edges after the request reaches the first stage, so a bound under two
destination periods suffices: 15.27 ns into ``clk`` at the shortest period (the fast
revision's 7.6368 ns), 40 ns into ``pclk``; 8.0 ns is used in both directions. The ``pclk`` reset copy
into ``u_pclk_up`` is held to 4.0 ns, which the 3-cycle check needs (section 4). Each
start point also has its hold check removed::

   # pclk to clk
   set_max_delay 4.0 -ignore_clock_latency -from [get_cells u_rst_pclk.stage2] -to [get_cells u_cdc.u_pclk_up.stage1]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_rst_pclk.stage2] -to [get_clocks clk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cdc.u_cmd_tx.req_q] -to [get_clocks clk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cdc.cmd_code*] -to [get_clocks clk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cdc.u_cfg_tx.req_q] -to [get_clocks clk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_apb.ap_*] -to [get_clocks clk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cdc.u_ev_rx.ack_q] -to [get_clocks clk]
   set_false_path -hold -from [get_cells u_rst_pclk.stage2] -to [get_clocks clk]
   set_false_path -hold -from [get_cells u_cdc.u_cmd_tx.req_q] -to [get_clocks clk]
   set_false_path -hold -from [get_cells u_cdc.cmd_code*] -to [get_clocks clk]
   set_false_path -hold -from [get_cells u_cdc.u_cfg_tx.req_q] -to [get_clocks clk]
   set_false_path -hold -from [get_cells u_apb.ap_*] -to [get_clocks clk]
   set_false_path -hold -from [get_cells u_cdc.u_ev_rx.ack_q] -to [get_clocks clk]
   # clk to pclk
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_rst_clk.stage2] -to [get_clocks pclk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cdc.u_cmd_rx.ack_q] -to [get_clocks pclk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cdc.u_cfg_rx.ack_q] -to [get_clocks pclk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cdc.u_ev_tx.u_tx.req_q] -to [get_clocks pclk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cdc.u_ev_tx.hold*] -to [get_clocks pclk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cdc.reload] -to [get_clocks pclk]
   set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_ctrl.running] -to [get_clocks pclk]
   set_false_path -hold -from [get_cells u_rst_clk.stage2] -to [get_clocks pclk]
   set_false_path -hold -from [get_cells u_cdc.u_cmd_rx.ack_q] -to [get_clocks pclk]
   set_false_path -hold -from [get_cells u_cdc.u_cfg_rx.ack_q] -to [get_clocks pclk]
   set_false_path -hold -from [get_cells u_cdc.u_ev_tx.u_tx.req_q] -to [get_clocks pclk]
   set_false_path -hold -from [get_cells u_cdc.u_ev_tx.hold*] -to [get_clocks pclk]
   set_false_path -hold -from [get_cells u_cdc.reload] -to [get_clocks pclk]
   set_false_path -hold -from [get_cells u_ctrl.running] -to [get_clocks pclk]

The lines above are those of the functional mode. In constraints/ddm_func.sdc each
stands below its reason, and each cell pattern ends in ``*`` so that it matches the
flip-flop's flat name (for example ``u_cdc.u_cmd_tx.req_q$_DFFE_PP0P_``); bus registers
(``ap_*``, ``cmd_code``, ``hold``) are one cell per bit. constraints/ddm_shift.sdc holds
the same lines without the two reset copies ``u_rst_pclk.stage2`` and
``u_rst_clk.stage2``, which the test-mode bypass takes out of the reset path.

The ``u_rst_pclk.stage2`` line to ``clk`` was written also for the path from that reset
copy through the asynchronous reset of ``u_apb.ap_*`` into ``u_cdc.u_cfg_rx.hold``, and
the ``u_rst_clk.stage2`` line for the reset-to-output paths of the ``clk`` registers
above into the ``pclk`` synchronizers. The timer follows no path through a register's
asynchronous clear (the Liberty arc RESET_B to Q of ``sg13g2_sdfrbpq``) unless its
variable ``sta_preset_clear_arcs_enabled`` is 1, so with constraints/ddm_func.sdc alone
each of these lines matches one endpoint, the synchronizer's first stage (section 8),
and no run measured the path on which the condition of section 4 rests.

The path through the clear of ``u_apb.ap_*``
--------------------------------------------

constraints/ddm_func_resets.sdc, which sign-off reads after constraints/ddm_func.sdc in
the functional mode (signoff/common.toml), sets that variable and keeps the clear arc of
every other register disabled::

   set sta_preset_clear_arcs_enabled 1
   set_disable_timing -from RESET_B -to Q $ddm_cleared_elsewhere

where ``$ddm_cleared_elsewhere`` is every register of ``all_registers -async_pins`` but
the 114 bits of ``u_apb.ap_*`` (7,979 registers). The timer then follows
``u_rst_pclk.stage2`` through the 114 clears into ``u_cfg_rx.hold``, and the
``u_rst_pclk.stage2`` lines to ``clk`` (the 8.0 ns bound and the removal of the hold
check) match those 114 endpoints as well as ``u_pclk_up.stage1``.

It is a file of its own because it came after the base layout was frozen: every stage
of the flow reads constraints/ddm_func.sdc (mk/flow.mk) and is redone when that file
changes, while sign-off alone reads this one, so adding it changes no layout. The flow
does not need it: the path is asynchronous and has several nanoseconds of slack, and no
repair would touch it.

Bound. The path keeps the 8.0 ns of the ``u_rst_pclk.stage2`` line, without a hold
check. The condition of section 4 asks it for no bound, since the 4.0 ns of the reset
copy meet that condition at any delay of this path. A bound comes from the rule for
qualified data above: the values that the clear gives ``u_apb.ap_*`` are a change of the
bundle's data like a clocked one, and a capture that can take them comes only after the
reset's release, a new request from the ``pclk`` side and two synchronizer stages, at
least one ``pclk`` period (20 ns) and two ``clk`` edges after the clear. 8.0 ns, the bound
of the applied copy's clocked paths into ``hold``, lies well within that.

Slack. Sign-off's timing of the functional mode in the whole sign-off of each revision
in the release 2.0 run (``make signoff RELEASE=1`` on a clean checkout of commit
da597a9, runs/records/signoff_release_2_0.rst; the path's line 11457 of
``build/signoff_REV/timing/func/CORNER/sta.tsv``), on the second base and the eco and
fast revisions made from it. Every check passes in all three:

=========  ===============  ===========  ==========  ===========  ========================
revision   clk period (ns)  slow (ns)    typ (ns)    fast (ns)    worst endpoint
=========  ===============  ===========  ==========  ===========  ========================
base       8.4268           +5.648       +6.563      +7.086       ``u_cfg_rx.hold[103]``
eco        8.1459           +5.648       +6.563      +7.086       ``u_cfg_rx.hold[103]``
fast       7.6368           +5.648       +6.563      +7.086       ``u_cfg_rx.hold[103]``
=========  ===============  ===========  ==========  ===========  ========================

The bound does not depend on the period (``-ignore_clock_latency``), so the slack moves
only with the layout of the path, which the ECO rounds of eco and fast did not touch:
the test-mode multiplexer of ``u_rst_pclk`` and two buffers of the held ``pclk`` reset
tree (3 cells from the synchronizer's output to every ``pclk`` reset pin,
runs/reset_trees.txt), the clear of ``u_apb.ap_*`` and the capture multiplexer into
``hold``. The reset copy's own path, bounded to 4.0 ns, has +2.345 ns there (line 11452
of the same files, slow corner).

On the first base, in the release 1.1 run (``make signoff`` on a clean checkout of
commit e6f63b4, runs/records/signoff_release_1_1.rst; line 11347 of the same files),
the path had +4.840 ns (slow), +6.083 ns (typical) and +6.772 ns (fast) in all three
revisions, at ``u_cfg_rx.hold[88]``, and no worst slack of the design moved with this
file: the multiplexer and six buffers of the ``pclk`` reset as the repairs had left it,
the clear and two gates of the capture multiplexer took 2.82 ns at the slow corner, and
the reset copy's own path had +1.713 ns. The held tree of the second base gives the
path 0.808 ns more slack at the slow corner.

Newly timed paths. With the clear of ``u_apb.ap_*`` followed, the timer times paths
from ``u_rst_pclk.stage2`` to three sets of endpoints, and to no other:

* the 114 bits of ``u_cfg_rx.hold`` (``pclk`` to ``clk``, 8.0 ns, no hold check);
* the 16 bits of ``u_apb.prdata_q`` that read back ``ap_seq`` (``pclk``, setup and hold
  against the 20 ns period); worst setup slack +15.80 ns, hold +2.07 ns (slow corner);
* the scan input (SCD) of the 113 registers that follow a bit of ``u_apb.ap_*`` on scan
  chain 8 (``pclk``, setup and hold; these inputs are timed from the registers' clocks
  in this mode already). The last bit on the chain, ``ap_phase[17]``, drives only the
  gate of ``scan_out[8]``, which ``scan_en`` = 0 closes. Worst setup slack +16.70 ns,
  hold +1.53 ns (slow corner), +0.56 ns (hold, fast corner).

No other endpoint changes its worst path. The output slew of ``u_apb.ap_*`` now also
takes the clear arc's, which moves the slack of the applied copy's clocked paths by at
most 4.3 ps and that of the capture enable into ``hold`` by at most 0.8 ps, each
downwards; no worst slack of the design moves.

Why the other clear arcs stay off. Every path through a clear arc starts with the
assertion of ``rst_n`` or ``presetn``, which is asynchronous to both clocks: the reset
synchronizer's output falls only by its own clear, never at a clock edge (the timer
starts such a path at its clock pin, and its clock-to-output delay stands in for its
clear-to-output delay). With every clear arc followed, the paths through those of the
other 7,979 registers end at:

* registers of the same clock that take the same reset (in the second base the
  ``clk`` reset reaches 850 pins, the ``pclk`` reset 302, spare flip-flops included).
  Each is cleared too and held until the release, so what it takes before its own
  clear arrives is overwritten. The release is timed (recovery and removal from the
  synchronizer's clock edge). The values that the clears set settle before the first
  edge after the release. A register's clear arrives at most 2.242 ns after the
  synchronizer's output falls (``clk`` tree; the ``pclk`` tree 1.049 ns; second base,
  slow corner, runs/reset_trees.txt; in the first base 4.63 and 2.29 ns), its
  clear-to-output delay is under 1 ns (0.48 ns on the path above in the first base),
  and the logic after its output is timed from its clock within one period; so the
  values settle within 3.3 ns (5.7 ns in the first base) plus one period of the
  assertion. That first edge comes more than two periods after the assertion: the
  synchronizer's output stays low for more than one period, and the registers take
  their first edge one period after it rises. Both bounds are less than 7.6368 ns, the
  shortest period;
* registers of the same clock with no clear (data registers). What they hold after a
  reset is undefined in any case; the own check ``test-reset`` (doc/signoff.rst) shows
  that no control output is unknown after ``rst_n``, ``presetn`` or both from an all-X
  start;
* outputs (``prdata``, ``pslverr``, ``irq``; ``m_axis_tvalid``, ``m_axis_tlast``,
  ``m_axis_tuser``) driven by registers with a clear: they take their reset values as
  the reset is asserted, asynchronously (doc/integration.rst, section 6), and no port
  budget applies to that change;
* in the other clock, only the ten synchronizer first stages of section 2 (the reset
  copies' own ``u_pclk_up.stage1`` and ``u_clk_up.stage1``, and the request,
  acknowledge, reload and running synchronizers). A synchronizer takes its input at
  any time, and the protocols of section 4 act on the reset copies ``pclk_up`` and
  ``clk_up``, whose paths are timed from the synchronizer's clock pin (4.0 and 8.0 ns),
  not on the moment at which a cleared request or acknowledge reaches the other side.
  The only data of the other clock that a clear reaches are the bits of
  ``u_cfg_rx.hold``, through ``u_apb.ap_*``: ``u_cdc.cmd_code`` and
  ``u_cdc.u_ev_tx.hold`` have no reset;
* in stepping m2 (and lp), through the clear of ``clk_up``'s two registers
  (``rst_pclk_n & rst_clk_n``), the ``pclk`` registers that read ``clk_up`` and the
  ``pslverr`` port. The release of that clear is timed: recovery and removal from
  ``u_rst_pclk.stage2``, and recovery from ``u_rst_clk.stage2`` under the 8.0 ns line
  of that start point, with no hold check. The clear arc carries the fall of ``rst_n``
  into ``clk_up``, which is asynchronous to ``pclk`` by nature. Its readers take the
  fall at their next ``pclk`` edge, where it lies in a setup and hold window: the APB's
  refusal (``err``, into ``pslverr`` and the CTRL write) and the synchronous clears of
  ``u_cmd_tx``, ``u_cfg_tx`` and ``u_ev_rx``. A fall within that window can be taken by
  some of them at that edge and by the others one edge later. A write that ends at
  that edge is then accepted or refused, or its CTRL bits written in part
  (doc/interface.rst, section 9.2, gives the window); its command goes to a ``clk``
  domain in reset and is dropped. A request that a half sets at that edge is
  withdrawn at the next, since ``clk_up`` stays 0 while ``rst_n`` is low (at least
  80 ns, four ``pclk`` edges), and the ``clk`` half, in reset, takes none. An event that
  ``u_ev_rx`` completes at that edge had been captured and checked before, so it
  arrives whole, as section 4 allows. ``pslverr``'s budget (8 ns before the edge)
  holds for its clocked paths; the fall reaches the port from ``rst_n`` through the
  clears of ``u_rst_clk.stage2`` and ``clk_up`` in the time that the reset-tree report
  gives (runs/reset_trees_m2.txt, runs/ddm64/reset_trees_m2.txt,
  runs/lp/reset_trees.txt, "fall of rst_n to pslverr"), and the window of
  doc/interface.rst, section 9.2, is that time plus the 8 ns.

Followed, these arcs would time none of this correctly: in the same session on the
first base, 6,906
endpoints fail setup, down to -10.52 ns, against the 4.0 ns bounds of ``rst_n`` (6,029)
and ``presetn`` (68), which then reach through the synchronizers' clears into the whole
reset trees, and against the ``clk`` period from ``u_rst_clk.stage2`` (809), whose 5 to
26 cells of reset tree alone take up to 4.63 ns.

8. Exceptions and the endpoints they cover
==========================================

The base sign-off of the release run (``make signoff`` on a clean checkout of commit
7d02e77, runs/records/signoff_release.rst; ``build/signoff_base/report.json`` and
runs/signoff.csv) records 61 exceptions and 2,763 excepted endpoints against 36,275
timed endpoints. Its exceptions
check counts, for each exception line of constraints/ddm_func.sdc and
constraints/ddm_shift.sdc, the endpoints of the paths that the line matches at the slow
corner, and names the launching and capturing clock of those paths (its record of the
run: build/signoff_base/timing/MODE/slow_1p08V_125C/audit.tsv, rows ``covers`` and
``between``). The 2,763 is the sum of those counts: an endpoint counted once for each
line that matches it, so the ``set_max_delay`` line and the ``set_false_path -hold``
line of one start point count the same endpoints twice. The 61 exceptions are the 31
lines of the functional mode, the 26 of the shift mode and the four
``set_case_analysis`` lines (two per mode), which match no endpoint count of their own.
The line numbers below are those of the constraints files of commit 7d02e77, as the
release run's audit files name them; the files' lines have not changed since commit
4fd56d7. The audit files of the release run give 277 excepted endpoints in the
functional mode and 2,486 in the shift mode, and 49 ``between`` rows (27 and 22), each
from ``pclk`` to ``clk`` or from ``clk`` to ``pclk``.

Functional mode
---------------

The table gives each pair of lines of constraints/ddm_func.sdc (a bound and the
removal of its hold check, or the 4.0 ns bound of the ``pclk`` reset copy alone), the
clocks of the paths it matches, and its endpoints.

.. list-table::
   :header-rows: 1
   :widths: 10 38 14 18 10

   * - lines
     - start point and bound
     - clocks
     - endpoints matched
     - count
   * - 76, 78
     - port ``rst_n``, 4.0 ns; hold removed
     - port to ``clk``
     - ``u_rst_clk``, the only load of ``rst_n`` in this mode
     - 3 + 3
   * - 80, 82
     - port ``presetn``, 4.0 ns; hold removed
     - port to ``pclk``
     - ``u_rst_pclk``, the only load of ``presetn``
     - 3 + 3
   * - 89
     - ``u_rst_pclk.stage2`` to ``u_cdc.u_pclk_up.stage1``, 4.0 ns
     - ``pclk`` to ``clk``
     - ``u_pclk_up.stage1``
     - 1
   * - 91, 93
     - ``u_rst_pclk.stage2`` to ``clk``, 8.0 ns
     - ``pclk`` to ``clk``
     - ``u_pclk_up.stage1``
     - 1 + 1
   * - 95, 97
     - ``u_cdc.u_cmd_tx.req_q``, 8.0 ns
     - ``pclk`` to ``clk``
     - ``u_cmd_rx.u_req_sync.stage1``
     - 1 + 1
   * - 99, 101
     - ``u_cdc.cmd_code``, 8.0 ns
     - ``pclk`` to ``clk``
     - ``u_cmd_rx.hold`` (2 bits)
     - 2 + 2
   * - 103, 105
     - ``u_cdc.u_cfg_tx.req_q``, 8.0 ns
     - ``pclk`` to ``clk``
     - ``u_cfg_rx.u_req_sync.stage1``
     - 1 + 1
   * - 107, 109
     - ``u_apb.ap_*`` (the applied copy), 8.0 ns
     - ``pclk`` to ``clk``
     - ``u_cfg_rx.hold`` (114 bits)
     - 114 + 114
   * - 111, 113
     - ``u_cdc.u_ev_rx.ack_q``, 8.0 ns
     - ``pclk`` to ``clk``
     - ``u_ev_tx.u_tx.u_ack_sync.stage1``
     - 1 + 1
   * - 117, 119
     - ``u_rst_clk.stage2``, 8.0 ns
     - ``clk`` to ``pclk``
     - ``u_clk_up.stage1``
     - 1 + 1
   * - 121, 123
     - ``u_cdc.u_cmd_rx.ack_q``, 8.0 ns
     - ``clk`` to ``pclk``
     - ``u_cmd_tx.u_ack_sync.stage1``
     - 1 + 1
   * - 125, 127
     - ``u_cdc.u_cfg_rx.ack_q``, 8.0 ns
     - ``clk`` to ``pclk``
     - ``u_cfg_tx.u_ack_sync.stage1``
     - 1 + 1
   * - 129, 131
     - ``u_cdc.u_ev_tx.u_tx.req_q``, 8.0 ns
     - ``clk`` to ``pclk``
     - ``u_ev_rx.u_req_sync.stage1``
     - 1 + 1
   * - 133, 135
     - ``u_cdc.u_ev_tx.hold``, 8.0 ns
     - ``clk`` to ``pclk``
     - ``u_ev_rx.hold`` (6 bits)
     - 6 + 6
   * - 137, 139
     - ``u_cdc.reload``, 8.0 ns
     - ``clk`` to ``pclk``
     - ``u_reload_sync.stage1``
     - 1 + 1
   * - 141, 143
     - ``u_ctrl.running``, 8.0 ns
     - ``clk`` to ``pclk``
     - ``u_running_sync.stage1``
     - 1 + 1
   * - all
     - 31 lines
     -
     - 138 endpoints; line 89 and line 91 match the same one
     - 277

With constraints/ddm_func_resets.sdc (section 7) the functional mode has one exception
more, the ``set_disable_timing`` at line 32 of that file, which sign-off counts as an
exception with no endpoint count of its own, and lines 91 and 93 each match 115
endpoints, ``u_pclk_up.stage1`` and the 114 bits of ``u_cfg_rx.hold``, which lines 107
and 109 match as well. The whole sign-offs of the release 1.1 run (base, eco and fast) record
62 exceptions and 2,991 excepted endpoints (505 in the functional mode) against the same
36,275 timed endpoints. The whole sign-offs of the release 2.0 run on the second base
record 62 exceptions and 3,081 excepted endpoints against 36,455 timed endpoints
(runs/signoff.csv): 180 timed endpoints more, the four timed pins (D, SCD, SCE,
RESET_B) of each of the 45 spare flip-flops, and 90 excepted endpoints more.

Shift mode
----------

The table gives the lines of constraints/ddm_shift.sdc in the same form.

.. list-table::
   :header-rows: 1
   :widths: 10 38 14 18 10

   * - lines
     - start point and bound
     - clocks
     - endpoints matched
     - count
   * - 52, 54
     - port ``rst_n``, 10 ns (a quarter of the 40 ns shift period); hold removed
     - port to ``clk``
     - reset pins of the ``clk`` flip-flops, reached through the synchronizer bypass
     - 810 + 810
   * - 56, 58
     - port ``presetn``, 10 ns; hold removed
     - port to ``pclk``
     - reset pins of the ``pclk`` flip-flops, through the bypass
     - 303 + 303
   * - 65 to 83
     - the five ``pclk`` start points of lines 95 to 113 above, 8.0 ns
     - ``pclk`` to ``clk``
     - as in the functional mode
     - 119 + 119
   * - 87 to 109
     - the six ``clk`` start points of lines 121 to 143 above, 8.0 ns
     - ``clk`` to ``pclk``
     - as in the functional mode
     - 11 + 11
   * - all
     - 26 lines
     -
     - 1,243 endpoints, each matched by one bound and one hold removal
     - 2,486

What is not cut
---------------

No path that both starts and ends on ``clk``, or on ``pclk``, carries a path exception
(a false path, multicycle path, delay bound or clock group) in either mode:

* Every ``set_false_path`` in both files has ``-hold``: no setup check is removed
  anywhere. There is no ``set_multicycle_path``, ``set_min_delay`` or
  ``set_clock_groups``.
* Every ``set_max_delay`` starts at a reset port or at a register of one clock and
  ends at the other clock (``-to [get_clocks ...]``, or the ``clk`` register
  ``u_pclk_up.stage1`` for line 89); each start register belongs to the clock named
  in section 2. Sign-off's record names ``pclk`` to ``clk`` or ``clk`` to ``pclk`` as
  the clocks of every path these lines match.
* The reset ports are asynchronous inputs: their paths keep a bound (4.0 ns in the
  functional mode, 10 ns in the shift mode) and lose only the hold check, which has no
  meaning for a reset that the synchronizer or the tester releases at any phase.
* The one ``set_disable_timing`` (constraints/ddm_func_resets.sdc, functional mode) is
  the only exception on paths within one clock: it keeps off the clear arcs of every
  register but ``u_apb.ap_*``, as the timer leaves them without that file, and section 7
  proves that the paths through them need no check.
* In the functional mode the excepted endpoints are the 3 endpoints of each reset
  synchronizer and 132 crossing endpoints (the 114-bit bundle, the 6-bit event vector,
  the 2-bit command code and 10 synchronizer first stages). Every other endpoint is
  timed without an exception.

9. Test
=======

tests/unit/apb/run.sh builds ``ddm_apb``, ``ddm_cdc`` and the two reset synchronizers
with a model of the ``clk``-side behaviour of ``ddm_ctrl`` (Verilator, ``pclk`` 20 ns,
``clk`` 8.4268 ns) and runs the bench at 8 offsets of ``pclk`` against ``clk``, each
with its own seed. It covers the reset value and access of every register, every
PSLVERR case, write 1 to clear against an event in the same cycle, commands and
bundles across with their latency, APPLY while a bundle is pending, ``rst_n`` alone
(the applied set reloaded, not the shadows; no command after the reset; no false
event), ``presetn`` alone (no command, bundle or event from the reset; a bundle taken
whole or not at all; the ``clk`` side keeps its run and its set) swept over the timing
of the reset against the transfer, and event vectors in bursts.
