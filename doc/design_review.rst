=====================================
Ledbury-DDM: second review of the plan
=====================================

Cases found by reading the plan and the requirements, with the rule the design now
follows and the test that shows it. Each was run on the design as it stands.

1. Overrun in a period's first integration
==========================================

Case: with several integrations a period, the first integration of period p+1 streams
map p and replaces its bins. If the sink stalls until the bank must be rewritten, the
drain is abandoned at some lag: the earlier lags hold new power, the later ones still
hold map p. If those were left in place, the next integration would add its power to
them, and map p+1 would contain map p in those lags without being marked; the overrun
mark would go out with map p, whose data are correct.

Rule: the pass that completes map p's frame after the abandon also writes zero into
every bin that the abandoned first integration had not replaced, so map p+1 lacks only
the lost integration in those lags. The overrun mark goes with map p+1, in its own
status beat; map p's frame is completed with map p's own status.

Shown by: bench run ``dr7_overrun`` (NINT = 3, the first integration of a period
abandoned at a split lag; each lag of the next map is compared with the model's map
with and without the lost integration, and the marks are checked in both status
beats). Held for the plan: yes; the design followed the rule from its first version.

2. Labels of a streamed map
===========================

Case: map p is streamed while period p+1's first integration is drained. Labels taken
from the bank being drained would give map p the number and configuration of period
p+1, and after a stop the read-only pass would send map p+1 with the same number.

Rule: when a period's last bank is drained (or abandoned), its map number,
configuration sequence number and status are copied into a held-map record; every
frame is labelled from that record as it stood at the frame's first beat.

Shown by: bench run ``dr1_config`` (a different CFG_SEQ in every period; every status
beat, including the one the stop pass sends, carries its own map number and CFG_SEQ).
Held for the plan: yes.

3. A ``clk``-only reset and the shadow registers
================================================

Case: set A is applied and in use; software has written a new NCO word to its shadow
but not yet applied it. If ``rst_n`` alone pulses and the ``clk`` side reloads the
configuration from the shadows, the next run uses a set that was never applied.

Rule: the ``pclk`` side keeps an applied copy, loaded from the shadows only by APPLY and
held stable during a transfer; every bundle, including the reload after a ``clk``
reset, is sent from it.

Shown by: bench run ``dr6_resets`` (NCO_FREQ shadow written without APPLY before
``rst_n`` pulses; the next run matches the applied set) and tests/unit/apb. Held for
the plan: yes.

4. One domain's reset seen by the running domain
================================================

Case: an asynchronous clear of one half of a crossing by the other domain's reset
lets its flip-flops fall at slightly different times; an edge detector in the running
domain can then see a false start or stop, and a bundle being captured can be torn.

Rule: each half of every crossing is cleared synchronously from a synchronized copy
of the other domain's reset; requests are four-phase, so a return to 0 is no event;
a command or bundle is acted on only if that reset copy stays inactive for three
cycles after its capture.

Shown by: bench run ``dr6_resets`` (``presetn`` alone with a bundle waiting, with a
start, a stop and an APPLY in flight: no false command, no map lost) and
tests/unit/apb (captures dropped by the three-cycle check are counted; a copy that
acts at once fails it). RTL simulation clears all flip-flops of a reset together, so
the uneven fall itself is shown only by the structure (synchronous clear from a
``ddm_sync`` copy), which sign-off's crossings check reads. Held for the plan: yes.
