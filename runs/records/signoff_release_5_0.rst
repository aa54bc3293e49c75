.. ---------------------------------------------------------------------------
.. runs/records/signoff_release_5_0.rst: the clean make signoff of release 5.0
.. ---------------------------------------------------------------------------

==========================================================
Record: release 5.0, make signoff from a clean checkout
==========================================================

1. Run
======

The run in the table below built both products from the committed files: ``ddm``'s
flow, its eco and fast rounds and the m1 changes, the derivative's flow and eco round,
the m2 changes of both products, the views of all thirteen revisions, then judged them
with the machine's ``signoff`` command, with the release bars, and the project's own
checks.

================  ================================================================
item              value
================  ================================================================
command           ``make signoff RELEASE=1 SIGNOFF_JOBS=12`` (doc/signoff.rst)
checkout          a fresh clone of commit 7e3aa7c; ``build/`` a link to a new,
                  empty folder under /var/cache; the locked limits beside the
                  clone; an empty HOME, with only PATH, PDK_ROOT, FLOW_HOME,
                  PYTHON_EXE and TERM in the environment
started, ended    2026-12-25 13:02:38 UTC, 16:05:10 UTC (183 minutes of
                  wall-clock time)
threads           flow 4; the rounds of eco and fast side by side; the m2 changes
                  three side by side, 4 each; views 4; the thirteen whole
                  sign-offs one at a time, ``-j 12``, each with ``--release``
exit status       0
beside it         a dry run of CI on another clean clone of 7e3aa7c, 13:07 to
                  13:26 (exit 0, 1105 s)
================  ================================================================

A first attempt at commit 0830ce2 stopped at the m2 changes: their rules stamped the
reference netlists before making them, which only an empty build folder shows
("stamp: input build/ddm_m2/1_synth.v is missing"). Commit 7e3aa7c names the netlists
as prerequisites of those stamps (DR-37), and the run above started from a new clone.

2. Summary lines
================

From runs/signoff_summary.txt::

   make signoff at commit 7e3aa7c: PASS
   154 of 154 results passed
   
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

The other 141 results are the views checks of the thirteen revisions (VIEWS PASS, 25
checks each), both views negative targets, the own checks of both products with their
negative tests, among them for stepping m2 the equivalence with the pairing list, the
placed-design, mask, scan, reset, clock and timing checks of each m2 revision, the E2
cases and the reset length checks of both m2 RTLs, the three netlist sums and the four
reset-tree reports. The lock item passed in all thirteen; the record item compared every
revision with its rows of runs/signoff.csv, the five m2 rows among them, and passed; the
rebuilt item compared 7 committed files of each revision and passed in all thirteen.

3. Figures
==========

The table gives the main figures of each whole sign-off (build/logs/signoff_REV.log,
build/signoff_REV/report.json). The eight revisions of release 4.0 give the figures of
that release, and every GDS has the same sha256; the five m2 layouts have the sums of
their committed views.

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
===============  =========  ===========  ==========  ==========  ================

Function in the same run: coverage 99.79 % of lines and 99.52 % of branches in stepping
m1, ``ddm64`` and both m2 RTLs (99.789 % and 99.513 % in the first stepping); mutants 29
of 30 in every revision, the survivor proved equivalent (doc/verification.rst, sections
11 and 16.4). The m2 timing check passed in all five m2 revisions (doc/eco.rst, section
13.3), and its negative test failed as expected.

4. Files taken from the run
===========================

runs/signoff_summary.txt, runs/signoff_REV.txt of the thirteen revisions,
runs/reset_trees.txt, runs/reset_trees_m2.txt, runs/ddm64/reset_trees.txt,
runs/ddm64/reset_trees_m2.txt and the flows' stage times (runs/flow_times.txt,
runs/ddm64/flow_times.txt) come from the clone after the run. views/ was not written by
the run; its files equalled the ones the run built.
