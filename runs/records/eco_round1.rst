.. ---------------------------------------------------------------------------
.. runs/records/eco_round1.rst: ECO round 1 at 122.76 MHz
.. ---------------------------------------------------------------------------

=======================================
Run record: ECO round 1
=======================================

1. Run
======

``make eco`` at commit eb01fff (flow/eco/round1.tcl on the routed base
build/ddm/base/final.odb, the layout of bd2d2d6). The make target runs four steps: a
sign-off probe of the base at the ECO period (``slack`` and ``electrical`` only, output
build/eco_probe), the round, the equivalence stage on the round's database, and a
sign-off of the round (``slack``, ``electrical``, ``frozen``; build/signoff_eco_round1).
Logs: build/ddm/eco/logs/ (make_eco.log, probe.log, round1.log, round1_equiv.log,
round1_signoff.log) and the round's report build/ddm/eco/round1.txt, all of 01:05 to
01:07. doc/eco.rst describes the round's method.

2. Report lines
===============

The probe, with sign-off's extraction of the base at 8.1459 ns::

   PASS  electrical   19 of 19 items passed, 66 s
   PASS  slack        39 of 39 items passed, 66 s
   figures: period_ns=8.1459 setup_slack_ns=0.21499 hold_slack_ns=0.044734

The round (build/ddm/eco/round1.txt)::

   setup 0.215 ns (slow corner), 0 failing ends, TNS 0.000 ns; hold 0.045 ns (both corners), 0 failing ends
      0.215 ns  m_axis_tready -> u_axis.m_axis_tvalid$_DFF_PP0_/D
      0.837 ns  BIN1.u_macro/A_DOUT[43] -> u_nci.cap1[43]$_DFF_P_/D
   Held: 1480 clock tree cells, 1482 clock nets and 8093 registers (dont_touch).
   timing repair: none (setup and hold above their margins of 0.05 and 0.02 ns)
   added 0, resized 0, moved 0, removed 0 of 44285 instances: 0.0000 % changed (allowance 4 %, 1771 instances)

The equivalence stage reported both comparisons equivalent, the round's netlist
against the synthesized netlist and against the RTL, with ``scan_en`` and
``test_mode`` held at 0 (build/ddm/eco/round1.equiv). The round's sign-off::

   PASS  frozen       5 of 5 items passed, 51 s
   PASS  electrical   19 of 19 items passed, 56 s
   PASS  slack        39 of 39 items passed, 56 s
   SIGNOFF PARTIAL ddm-eco (not signed off): 3 passed

3. Diagnosis
============

The base already met 122.76 MHz: the netlist was synthesized and repaired with a setup
margin that reaches 8.146 ns (DR-8), and the base's exposure report showed no endpoint
under 0.281 ns (runs/10_route_timing.txt). The worst setup path at the ECO period is
the input ``m_axis_tready`` to ``u_axis.m_axis_tvalid``, a port path timed from the
clock pin's edge, at 0.215 ns. So the round found nothing to repair and changed no
instance.

An earlier attempt of the round's sign-off step failed before commit eb01fff
(build/ddm/eco/logs/round1_signoff_try.log, 23:35)::

   ERROR frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself
   ERROR goals        1 of 3 items passed, 0 s
           error bench_drain_cycles: this run measured no figure bench_drain_cycles

The configuration of that try named the round's own database as the frozen start,
and it asked for goals that need the bench and the round's change counts. The
committed step compares against the base layout and runs ``slack``, ``electrical``
and ``frozen`` only; the goals are judged by the whole eco sign-off
(runs/records/signoff_eco_first.rst).

The round's own refusals were seen to fail on bad inputs (build/ddm/eco/try/):
parasitics older than the database stop the round ("the parasitics ... are older than
the database ...: run its sign-off again", exit 1, neg_spef.log), and an allowance cut to
0.005 % stops it after a forced repair ("0.0113 % of the instances changed, over the
allowance of 0.005 %", exit 1, neg_allow.log).

4. Fix
======

None in the layout: the round is the identity. The eco revision's GDS is the base's
layout streamed again (build/ddm/eco/final.gds).

5. Figures before and after
===========================

The table gives the figures at 8.1459 ns before and after the round.

.. list-table::
   :header-rows: 1

   * - figure
     - base at the ECO period (probe)
     - after round 1
   * - setup slack, slow corner (sign-off's extraction)
     - 0.215 ns
     - 0.215 ns (round's sign-off)
   * - setup slack, slow corner (the round's own extraction, an estimate)
     - not computed
     - 0.386 ns
   * - hold slack, both corners (sign-off's extraction)
     - 0.045 ns
     - 0.045 ns
   * - instances added, resized, moved, removed
     - not applicable
     - 0, 0, 0, 0 of 44,285 (0.0000 %, allowance 1,771)
   * - nets routed again
     - not applicable
     - 0
   * - equivalence to the frozen netlist and to the RTL
     - not applicable
     - equivalent (both)
