.. ---------------------------------------------------------------------------
.. runs/records/signoff_release_4_0.rst: the clean make signoff of release 4.0
.. ---------------------------------------------------------------------------

==========================================================
Record: release 4.0, make signoff from a clean checkout
==========================================================

1. Run
======

The run in the table below built both products from the committed files: ``ddm``'s
flow, its eco and fast rounds and the m1 changes, the derivative's flow and eco round,
the views of all eight revisions, then judged them with the machine's ``signoff``
command, with the release bars, and the project's own checks.

================  ================================================================
item              value
================  ================================================================
command           ``make signoff RELEASE=1 SIGNOFF_JOBS=10`` (doc/signoff.rst)
checkout          a fresh clone of commit b30ba9c; ``build/`` a link to a new,
                  empty folder under /var/cache; the locked limits beside the
                  clone; an empty HOME, with only PATH, PDK_ROOT, FLOW_HOME,
                  PYTHON_EXE and TERM in the environment
started, ended    2026-12-25 06:15:54 UTC, 08:09:27 UTC (114 minutes of wall-clock
                  time)
threads           flow 4; the rounds of eco and fast side by side; views 4; the
                  eight whole sign-offs one at a time, ``-j 10``, each with
                  ``--release``
exit status       0
beside it         a dry run of CI on another clean clone of b30ba9c, 06:16 to
                  06:31 (exit 0, 925 s)
================  ================================================================

2. Summary lines
================

From runs/signoff_summary.txt::

   make signoff at commit b30ba9c: PASS
   93 of 93 results passed

   SIGNOFF PASS ddm-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ddm-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-base-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-eco-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm64-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ddm64-eco: 32 passed; not applicable: levels, faults

The other 85 results are the views checks of the eight revisions (VIEWS PASS, 25 checks
each), both views negative targets (NEGATIVE PASS, 22 cases each), the own checks of
both products and their negative tests, the reset length checks of the m1 RTL and the
64-lag RTL (372 trials each) and the two reset reports. The lock item passed in all
eight, and the goals item of ddm64-base and ddm64-eco judged the new ``die_area_um2``
goal: 3.189e+06 um2 against at most 3.19e+06. The record item compared every revision
with its rows of runs/signoff.csv and passed. The rebuilt item compared 7 committed
files of each revision (LEF, three Liberty models, two SDC, ``sha256.txt`` with the
sums of the GDS, the netlist and the three SPEF files) and passed in all eight.

3. Figures
==========

The table gives the main figures of each whole sign-off (build/logs/signoff_REV.log,
build/signoff_REV/report.json). Every one equals that of the run of commit 5c414b2
(runs/records/signoff_eight.rst), and every GDS has the same sha256.

============  =========  ===========  ==========  ==========  ================
revision      period     setup slack  hold slack  power       IR drop, worst
                                                              rail
============  =========  ===========  ==========  ==========  ================
base          8.4268 ns  +0.902 ns    +0.047 ns   47.70 mW    0.061 % (VSS)
eco           8.1459 ns  +0.621 ns    +0.047 ns   49.32 mW    0.063 % (VSS)
fast          7.6368 ns  +0.315 ns    +0.047 ns   52.60 mW    0.067 % (VSS)
base_m1       8.4268 ns  +0.902 ns    +0.015 ns   47.70 mW    0.061 % (VSS)
eco_m1        8.1459 ns  +0.621 ns    +0.015 ns   49.32 mW    0.063 % (VSS)
fast_m1       7.6368 ns  +0.315 ns    +0.015 ns   52.60 mW    0.067 % (VSS)
ddm64_base    8.4268 ns  +0.482 ns    +0.048 ns   60.66 mW    0.069 % (VDD)
ddm64_eco     8.1459 ns  +0.201 ns    +0.048 ns   62.73 mW    0.071 % (VDD)
============  =========  ===========  ==========  ==========  ================

Function in the same run: coverage 99.789 % of lines and 99.513 % of branches in the
first stepping, 99.79 % and 99.517 % in stepping m1 and ``ddm64``; mutants 29 of 30 and
19 of 20 caught in every revision (survivors 4 and 108 in the first stepping, 5 and 108
in stepping m1 and ``ddm64``). Own checks: ``clk`` 1.826 / 0.415 ns and ``pclk`` 0.777 /
0.065 ns (0.779 / 0.062 ns in m1) in ``ddm``, ``clk`` 2.035 / 0.400 ns and ``pclk`` 1.109
/ 0.064 ns in ``ddm64``; reset trees as runs/reset_trees.txt and
runs/ddm64/reset_trees.txt give.

4. Files taken from the run
===========================

runs/signoff_summary.txt, runs/signoff_REV.txt of the eight revisions (now naming the
build folder relative to the project), runs/reset_trees.txt, runs/ddm64/reset_trees.txt
and the flows' stage times (runs/flow_times.txt, runs/ddm64/flow_times.txt) come from
the clone after the run. views/ was not written by the run; its files equalled the
ones the run built.
