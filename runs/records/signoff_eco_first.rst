.. ---------------------------------------------------------------------------
.. runs/records/signoff_eco_first.rst: first whole sign-offs of the eco revision
.. ---------------------------------------------------------------------------

=========================================================
Run record: first whole sign-offs of the eco revision
=========================================================

1. Runs
=======

Two whole runs of sign-off on the eco configuration (signoff/eco.toml at commit
eb01fff, now signoff/ddm_eco.toml), on the layout of ECO round 1
(build/ddm/eco/final.def, the base layout unchanged), output build/signoff_eco:

.. list-table::
   :header-rows: 1

   * - run
     - log
     - command
     - verdict
   * - A
     - build/ddm/eco/logs/signoff_eco.log (01:33)
     - ``make signoff-eco`` without ``--record``; commit eb01fff
     - SIGNOFF FAIL, 30 passed, failed: record
   * - B
     - build/signoff_eco_record.log (02:36)
     - the same with ``--record`` (runs/signoff_eco.txt); commit db8b7e2
     - SIGNOFF PASS, 30 passed

2. Report lines
===============

Run A::

   PASS  frozen       5 of 5 items passed, 184 s
   PASS  drc          3 of 3 items passed, 1561 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ddm-eco: run once with --record, and commit it
   figures: ... period_ns=8.1459 setup_slack_ns=0.21499 hold_slack_ns=0.044734 ... eco_changed_pct=0
   SIGNOFF FAIL ddm-eco (not signed off): 30 passed; failed: record

Run B::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

3. Diagnosis and fix
====================

Every design check of run A passed; the one failure is the rule that a configuration
has a row in runs/signoff.csv before it can pass. Unlike the base configuration, the
eco configuration has no pending row for ``record``, so its absence fails rather than
stays open. Run B wrote the 15 figures (the base's 14 and ``eco_changed_pct``) and
passed; commit db8b7e2 holds runs/signoff.csv and runs/signoff_eco.txt.

4. Figures before and after
===========================

The table compares the eco revision's figures with those of the base (runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - figure
     - base (ddm-base)
     - eco, runs A and B (ddm-eco)
   * - clock period
     - 8.4268 ns
     - 8.1459 ns
   * - setup slack, slow corner
     - 0.496 ns
     - 0.215 ns
   * - hold slack, fast corner
     - 0.045 ns
     - 0.045 ns
   * - power at the workload
     - 48.1 mW
     - 49.8 mW
   * - instances changed against the base
     - not applicable
     - 0 % (eco_changed_pct)
   * - DRC violations
     - 0
     - 0
   * - cell area
     - 860,060 um2
     - 860,060 um2
