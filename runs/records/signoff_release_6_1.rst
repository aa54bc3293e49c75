.. ---------------------------------------------------------------------------
.. runs/records/signoff_release_6_1.rst: the clean make signoff of release 6.1
.. ---------------------------------------------------------------------------

==========================================================
Record: release 6.1, make signoff from a clean checkout
==========================================================

1. Run
======

The run in the table below built both products from the committed files: ``ddm``'s
flow, its eco and fast rounds and the m1 changes, the derivative's flow and eco round,
stepping lp's flow and eco round, the m2 changes of both products with the clear of
``clk_up``, the views of all fifteen revisions, then judged them with the machine's
``signoff`` command, with the release bars, and the project's own checks.

================  ================================================================
item              value
================  ================================================================
command           ``make signoff RELEASE=1`` (doc/signoff.rst)
checkout          a fresh clone of commit a4adeae; ``build/`` a link to a new,
                  empty folder under /var/cache; the locked limits beside the
                  clone; an empty HOME, with only PATH, PDK_ROOT, FLOW_HOME,
                  PYTHON_EXE and TERM in the environment
started, ended    2026-12-26 13:25:06 UTC, 16:02:17 UTC (157 minutes of
                  wall-clock time)
threads           flows 4; the layout steps three side by side, each at its own
                  pinned threads; views and the fifteen whole sign-offs three side
                  by side, ``-j 5`` each, each with ``--release``; own checks and
                  negative tests three side by side
exit status       0
beside it         a dry run of CI on another clean clone of a4adeae, 13:25 to
                  13:49 (exit 0, 1,441 s)
================  ================================================================

Before the release commit, the record rows of the seven mended revisions were written
one at a time by ``signoff run CFG --record`` with the record subset (12:53 to 13:22
UTC), since their figures had moved: base_lp by more than 2 % in setup slack and hold.

2. Summary lines
================

From runs/signoff_summary.txt::

   make signoff at commit a4adeae: PASS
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
lp with their negative tests, among them the E2 check of both m2 RTLs (363 cases each),
its negative test with three bad inputs, the reset length checks, the m2 timing checks
with the clears of ``clk_up``, the reset-tree reports with the fall of ``rst_n`` to
``pslverr``, and the two m2 netlist sums of release 6.1.

3. Figures
==========

The table gives the main figures of each whole sign-off (build/logs/signoff_REV.log,
build/signoff_REV/report.json). The eight revisions of the first stepping, m1 and
``ddm64`` give release 6.0's figures, and every GDS has the sum of its committed views.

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
base_m2          8.4268 ns  +0.902 ns    +0.0075 ns  47.70 mW    0.061 % (VSS)
eco_m2           8.1459 ns  +0.621 ns    +0.0073 ns  49.33 mW    0.063 % (VSS)
fast_m2          7.6368 ns  +0.324 ns    +0.0074 ns  52.60 mW    0.068 % (VSS)
ddm64_base_m2    8.4268 ns  +0.482 ns    +0.048 ns   60.67 mW    0.069 % (VDD)
ddm64_eco_m2     8.1459 ns  +0.201 ns    +0.048 ns   62.74 mW    0.071 % (VDD)
base_lp          8.4268 ns  +1.032 ns    +0.036 ns   41.59 mW    0.064 % (VDD)
eco_lp           8.1459 ns  +0.751 ns    +0.036 ns   43.01 mW    0.066 % (VDD)
===============  =========  ===========  ==========  ==========  ================

The fall of ``rst_n`` to ``pslverr`` through the clears, slow corner (reset-tree
records): base_m2 6.839 ns, eco_m2 6.867 ns, fast_m2 6.827 ns, ddm64_base_m2 6.318 ns,
ddm64_eco_m2 6.516 ns, base_lp and eco_lp 6.581 ns.

4. Files taken from the run
===========================

runs/signoff_summary.txt, runs/signoff_REV.txt of the fifteen revisions, the reset-tree
records of the m2 and lp revisions (runs/reset_trees_m2.txt,
runs/ddm64/reset_trees_m2.txt, runs/lp/reset_trees.txt; the other two came out
unchanged), the power reports (runs/power/base_m2.txt, eco_m2.txt, base_lp.txt,
eco_lp.txt and compare.txt), stepping lp's flow reports and pictures (runs/lp/) and the
flows' stage times come from the clone after the run. views/ was not written by the
run; its files equalled the ones the run built.
