.. ---------------------------------------------------------------------------
.. runs/records/signoff_release_6_0.rst: the clean make signoff of release 6.0
.. ---------------------------------------------------------------------------

==========================================================
Record: release 6.0, make signoff from a clean checkout
==========================================================

1. Run
======

The run in the table below built both products from the committed files: ``ddm``'s
flow, its eco and fast rounds and the m1 changes, the derivative's flow and eco round,
stepping lp's flow and eco round, the m2 changes of both products, the views of all
fifteen revisions, then judged them with the machine's ``signoff`` command, with the
release bars, and the project's own checks.

================  ================================================================
item              value
================  ================================================================
command           ``make signoff RELEASE=1`` (doc/signoff.rst)
checkout          a fresh clone of commit 18fa7a2; ``build/`` a link to a new,
                  empty folder under /var/cache; the locked limits beside the
                  clone; an empty HOME, with only PATH, PDK_ROOT, FLOW_HOME,
                  PYTHON_EXE and TERM in the environment
started, ended    2026-12-26 01:56:48 UTC, 04:31:38 UTC (155 minutes of
                  wall-clock time)
threads           flows 4; the layout steps three side by side, each at its own
                  pinned threads; views and the fifteen whole sign-offs three side
                  by side, ``-j 5`` each, each with ``--release``; own checks and
                  negative tests three side by side
exit status       0
beside it         a dry run of CI on another clean clone of 18fa7a2, 01:57 to 02:18 (exit 0, 1,293 s)
================  ================================================================

A first attempt at commit 1157a41 (2026-12-26 00:12 UTC, stopped at 01:48 by hand)
passed the nine whole sign-offs that had ended, among them base_lp's, and failed
eco_lp's on its record item: ``fail listed: 1 figures are not in runs/signoff.csv
(--record writes them): eco_changed_pct``. eco_lp's row had been written by a run
without the frozen check, which the figure needs. Commit 18fa7a2 adds the row from a
record run with that check, and the run above started from a new clone.

2. Summary lines
================

From runs/signoff_summary.txt::

   make signoff at commit 18fa7a2: PASS
   182 of 182 results passed

   SIGNOFF PASS ddm-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ddm-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-base-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-eco-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm64-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ddm64-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-base-m2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-eco-m2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast-m2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm64-base-m2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm64-eco-m2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-base-lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-eco-lp: 32 passed; not applicable: levels, faults

The other results are the views checks of the fifteen revisions (VIEWS PASS, 25 checks
each), both views negative targets, and the own checks of both products and of stepping
lp with their negative tests, among them for stepping lp the lp-to-m2 proof and its two
negative copies, the two m2 netlist sums, the placed-design, floorplan, scan, reset and
clock checks of base_lp and eco_lp, and the power report's negative test.

3. Figures
==========

The table gives the main figures of each whole sign-off (build/logs/signoff_REV.log,
build/signoff_REV/report.json). The thirteen revisions of release 5.0 give the figures of
that release, and every GDS has the sum of its committed views; so do base_lp and
eco_lp.

===============  =========  ===========  ==========  ==========  ================
revision         period     setup slack  hold slack  power       IR drop, worst
                                                                 rail
===============  =========  ===========  ==========  ==========  ================
base             8.4268 ns  +0.902 ns    +0.047 ns   47.70 mW    0.061 % (VSS)
eco              8.1459 ns  +0.621 ns    +0.047 ns   49.32 mW    0.063 % (VSS)
fast             7.6368 ns  +0.315 ns    +0.047 ns   52.60 mW    0.067 % (VSS)
base_m1          8.4268 ns  +0.902 ns    +0.015 ns   47.70 mW    0.061 % (VSS)
eco_m1           8.1459 ns  +0.621 ns    +0.015 ns   49.32 mW    0.063 % (VSS)
fast_m1          7.6368 ns  +0.315 ns    +0.015 ns   52.60 mW    0.067 % (VSS)
ddm64_base       8.4268 ns  +0.482 ns    +0.048 ns   60.66 mW    0.069 % (VDD)
ddm64_eco        8.1459 ns  +0.201 ns    +0.048 ns   62.73 mW    0.071 % (VDD)
base_m2          8.4268 ns  +0.901 ns    +0.0075 ns  47.70 mW    0.061 % (VSS)
eco_m2           8.1459 ns  +0.620 ns    +0.0076 ns  49.33 mW    0.063 % (VSS)
fast_m2          7.6368 ns  +0.324 ns    +0.0076 ns  52.60 mW    0.068 % (VSS)
ddm64_base_m2    8.4268 ns  +0.482 ns    +0.048 ns   60.67 mW    0.069 % (VDD)
ddm64_eco_m2     8.1459 ns  +0.201 ns    +0.048 ns   62.74 mW    0.071 % (VDD)
base_lp          8.4268 ns  +0.818 ns    +0.055 ns   41.44 mW    0.066 % (VDD)
eco_lp           8.1459 ns  +0.537 ns    +0.055 ns   42.86 mW    0.068 % (VDD)
===============  =========  ===========  ==========  ==========  ================

4. Files taken from the run
===========================

runs/signoff_summary.txt, runs/signoff_REV.txt of the fifteen revisions, the reset-tree
reports (runs/reset_trees.txt, runs/reset_trees_m2.txt, runs/ddm64/reset_trees.txt,
runs/ddm64/reset_trees_m2.txt, runs/lp/reset_trees.txt), the power reports
(runs/power/base_m2.txt, eco_m2.txt, base_lp.txt, eco_lp.txt and compare.txt) and the
flows' stage times come from the clone after the run. views/ was not written by the
run; its files equalled the ones the run built.
