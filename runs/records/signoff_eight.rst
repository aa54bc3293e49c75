.. ---------------------------------------------------------------------------
.. runs/records/signoff_eight.rst: make signoff of the eight revisions
.. ---------------------------------------------------------------------------

===================================================
Run record: make signoff of both products, 5c414b2
===================================================

1. Run
======

``make signoff RELEASE=1 SIGNOFF_JOBS=10`` on a clean clone of commit 5c414b2, with
build/ a link to a new, empty folder under /var/cache and the locked limits beside the
clone, 2026-12-25 03:02 to 05:05 (123 minutes). It rebuilt ``ddm``'s flow, its eco and
fast rounds and the m1 changes, the derivative's flow and eco round, the views of the
eight revisions, then ran the eight whole sign-offs with the release bars one at a
time, the own checks, their negative tests and the views' negative tests. A dry run of
CI ran beside it from 03:38 to 03:55. No release is made from it: release 3.0 stays the
current release.

2. Summary lines
================

From runs/signoff_summary.txt::

   make signoff at commit 5c414b2: PASS
   90 of 90 results passed

   SIGNOFF PASS ddm-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ddm-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-base-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-eco-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm64-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ddm64-eco: 32 passed; not applicable: levels, faults

The lock item passed in all eight. The record item compared every revision with its
row of runs/signoff.csv and passed, the derivative's with the rows of
runs/records/ddm64_signoff.rst.

3. Figures
==========

The table gives the main figures of each whole sign-off (build/logs/signoff_REV.log).
``ddm``'s six equal those of the release 3.0 run, and the views rebuilt byte for byte.

============  =========  ===========  ==========  ==========
revision      period     setup slack  hold slack  power
============  =========  ===========  ==========  ==========
base          8.4268 ns  +0.902 ns    +0.047 ns   47.70 mW
eco           8.1459 ns  +0.621 ns    +0.047 ns   49.32 mW
fast          7.6368 ns  +0.315 ns    +0.047 ns   52.60 mW
base_m1       8.4268 ns  +0.902 ns    +0.015 ns   47.70 mW
eco_m1        8.1459 ns  +0.621 ns    +0.015 ns   49.32 mW
fast_m1       7.6368 ns  +0.315 ns    +0.015 ns   52.60 mW
ddm64_base    8.4268 ns  +0.482 ns    +0.048 ns   60.66 mW
ddm64_eco     8.1459 ns  +0.201 ns    +0.048 ns   62.73 mW
============  =========  ===========  ==========  ==========

The derivative's own checks in the same run: clocks 2.035 / 0.400 ns (clk) and 1.109 /
0.064 ns (pclk) in both revisions, scan 9 of 9 chains with 9,480 flip-flops, reset
checks on the RTL and both layouts, floorplan 53.98 %, placed design, equivalence of
the clock-tree netlist, and the reset trees (runs/ddm64/reset_trees.txt: clk reset 4
cells, 1.996 ns, pclk reset 3 cells, 1.279 ns at the slow corner), each with its
negative test.

4. Not in the run
=================

The reset length checks (``test-reset-length``, ``test-reset-length-ddm64``,
``negative-reset-length``) joined at commit dc4b5b8, after this run's commit; they
passed on their own on that tree (372 of 372 trials on each RTL; the negative test
failed as expected), 61 s for the three. Commits after 5c414b2 change documents, the
run records, the simulator wrapper's options and those checks; no layout, view or
sign-off configuration.
