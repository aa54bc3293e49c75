.. ---------------------------------------------------------------------------
.. runs/index.rst: table of the runs that decided the design
.. ---------------------------------------------------------------------------

=====================================
Ledbury-DDM: runs and their records
=====================================

1. Scope
========

One row per run that decided something: a choice of the design, a fix, or a verdict of
sign-off, failed runs included. Each row has a short record in runs/records/ with the
report's lines, the diagnosis, the fix and the figures before and after. The other
files of runs/ are the reports that the flow writes at each stage of the current
layout (``make`` copies them); the records quote the versions committed at the run's
time.

Figures come from the reports named in each record. A figure that no remaining report
holds is marked "not kept"; a figure that the run did not produce is marked "not
run". Logs of the runs are in the build folder of the project's main checkout
(build/ddm/logs/, build/ddm/eco/logs/ and the sign-off output folders); they are not
part of the repository, and each record names the ones it quotes.

2. Columns
==========

The table below uses these columns:

* stage: the last stage that the run reached.
* WNS: worst setup slack at the slow corner and the run's clock period (positive when
  met); TNS: total negative setup slack.
* hold: worst hold slack, worst of the slow and fast corners.
* overflow: gcell edges over capacity in the global route (or trial global route).
* DRC: router markers after the detailed route, or sign-off's drc_violations.
* area: standard-cell area in um2 (synthesized netlist before scan, or placed cells).
* commit: the commit whose tree made the run, or the nearest that can be named.

3. Runs
=======

The rows are in the order of the runs.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 7 8 8 7 11 10 15

   * - record
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - commit
     - decided
   * - records/lags_choice.rst
     - synthesis at LAGS 64 and 48
     - -2.883 (48, ideal clocks)
     - -244.5 (48)
     - not run
     - not run
     - not run
     - 672,732 at 48; not kept at 64
     - efa66ea RTL; 4db6e6c
     - LAGS = 48
   * - records/function_checks.rst
     - bench, coverage, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - before 096c4c1
     - tests for seven survivors; bench end-of-run fault
   * - records/place_first.rst
     - placement, trial route
     - 0.924
     - 0.000
     - not kept
     - 20 (trial)
     - not run
     - not kept
     - 8f57eec
     - bin channel 150 um, blockage, port buffers kept
   * - records/clock_tree.rst
     - clock tree; routed
     - 0.924 / 0.667
     - 0.000
     - 0.072 (routed)
     - 1 (trial)
     - 0
     - 860,060 (routed)
     - 8f57eec; bd2d2d6
     - skew 0.440 ns accepted (limit 0.6)
   * - records/hold_repair.rst
     - repair, global route
     - 0.473 after hold repair
     - 0.000
     - -1.839 before, 0.100 after
     - 0
     - not run
     - not kept
     - layout of bd2d2d6
     - hold margin 0.1 ns at both corners
   * - records/routing.rst
     - detailed route
     - 0.667
     - 0.000
     - 0.072
     - 0
     - 0
     - 860,060
     - bd2d2d6
     - routed base
   * - records/signoff_base_first.rst, run A
     - sign-off, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - before efa66ea
     - FAIL: bench, no layout
   * - records/signoff_base_first.rst, run B
     - whole sign-off, base
     - 0.653
     - 0.000
     - 0.035
     - 0
     - pass
     - 856,190
     - before bd2d2d6
     - FAIL: stale pending rows, port buffer, allow list
   * - records/signoff_base_first.rst, runs C and D
     - whole sign-off, base
     - 0.496
     - 0.000
     - 0.045
     - 0
     - 0
     - 860,060
     - bd2d2d6
     - OPEN (record), then PASS ddm-base
   * - records/eco_round1.rst
     - ECO round 1 and its sign-off
     - 0.215 (8.1459 ns)
     - 0.000
     - 0.045
     - 0
     - 0 (nothing routed again)
     - 860,060
     - eb01fff
     - no change needed; equivalent
   * - records/signoff_eco_first.rst
     - whole sign-off, eco
     - 0.215 (8.1459 ns)
     - 0.000
     - 0.045
     - 0
     - 0
     - 860,060
     - eb01fff; db8b7e2
     - FAIL (record), then PASS ddm-eco
   * - records/cell_growth.rst
     - route; sign-off slack, electrical, placement
     - +0.579
     - 0.000
     - +0.068 (fast)
     - 0
     - 0
     - 852,859 (43,301 cells)
     - d500a67 with the flow changes of 3ac5ae4
     - shared tie cells, no buffers on the reset tie: 44,285 to 43,301 cells
   * - records/hold_paths.rst
     - route; sign-off slack
     - +0.496; +0.579
     - 0.000
     - +0.045; +0.068 (fast)
     - 0
     - 0
     - not run
     - bd2d2d6; d500a67 with 3ac5ae4
     - worst hold paths are SRAM inputs and scan links; no change
   * - records/setup_gap.rst
     - route; flow report and sign-off slack
     - +0.667 (flow), +0.496 (sign-off)
     - 0.000
     - +0.045 (fast)
     - not run
     - not run
     - not run
     - d500a67
     - the gap is the parasitics corner scaling; ECO exposure from sign-off parasitics
   * - records/signoff_release.rst
     - whole sign-off of both revisions and the own checks (``make signoff``, clean checkout)
     - +0.576 (base), +0.295 (eco)
     - 0.000
     - +0.032 (fast)
     - 0
     - 0
     - 848,856 (43,002 cells)
     - e7ab386
     - SIGNOFF PASS ddm-base and ddm-eco, every own check passes: release 1.0
   * - records/fast_round1.rst
     - fast round 1 and its sign-off (7.6368 ns)
     - -0.214 before, +0.282 after
     - -0.214 before, 0.000 after
     - +0.056
     - 0
     - 0
     - 43,006 cells
     - 59dc244
     - hold chain moved to its branch, two wire buffers, two hold buffers; equivalent; 4 of 1,720 allowed
   * - records/signoff_release_1_1.rst
     - whole sign-off of the three revisions and the own checks (``make signoff RECORD=1``, clean checkout)
     - +0.576 (base), +0.295 (eco), +0.282 (fast)
     - 0.000
     - +0.032, +0.032, +0.056 (fast corner)
     - 0
     - 0
     - 848,856 (43,002 cells); fast 848,900 (43,006)
     - e6f63b4
     - SIGNOFF PASS ddm-base, ddm-eco and ddm-fast, every own check passes: release 1.1
   * - records/base_2_0.rst
     - second base: placement and global route trials, routed, whole sign-off of the base
     - +0.902 (8.4268)
     - 0.000
     - +0.047 (fast corner)
     - 1 edge at 40 % and 30 %, 0 at 20 %
     - 0
     - 857,092 (43,466 cells, 630 spare)
     - 8cd7596
     - spare groups on a 200 um grid; reset trees held; input port nets held; blockage by BIN1 at 20 %; PASS ddm-base
   * - records/rounds_2_0.rst
     - eco and fast rounds on the second base, their sign-offs (slack, electrical, frozen)
     - +0.621 (8.1459); +0.112 (7.6368)
     - 0.000
     - +0.047 (fast corner)
     - not run
     - 0
     - 857,092 (eco, 0 changes); 2 cells added (fast)
     - 574c29b
     - eco: no edit needed; fast: 2 wire buffers; both equivalent
   * - records/metal_trial.rst, run A
     - metal-only trial on the routed base of a72980f (``make trial``): spare repeater, then spare hold chains; sign-off --only frozen,slack,electrical,routing,antenna,equiv,placement,structure,parasitics
     - +1.137 (8.4268); path +0.229 -> +0.669 at 7.6368
     - 0.000
     - +0.022 (fast corner; -0.053 after round 1)
     - not run
     - 0
     - 863,640 (43,677 cells, none added, moved or resized)
     - fa4ac7d
     - metal-only mode keeps base_layers, pins, outline, clock_tree, logic (frozen 5 of 5); electrical fails on pwdata[2] as in the base; own equivalence passes (45 spare registers left out)
   * - records/metal_trial.rst, run B
     - metal-only trial on the second base (``make trial``): one spare repeater; sign-off --only frozen,slack,electrical,routing,antenna,equiv,placement,structure,parasitics
     - +0.902 (8.4268); path +0.175 -> +0.279 at 7.6368
     - 0.000
     - +0.047 (fast corner)
     - not run
     - 0
     - 857,092 (none added, moved or resized)
     - 8cd7596 layout; trial scripts of the release
     - all nine checks pass; frozen keeps base_layers, pins, outline, clock_tree, logic; own equivalence passes

   * - records/signoff_release_2_0.rst
     - whole sign-offs of the three revisions with the release bars and the own checks (``make signoff RELEASE=1``, clean checkout)
     - +0.902 (base), +0.621 (eco), +0.112 (fast)
     - 0.000
     - +0.047 (all three)
     - 0
     - 0
     - 857,092 (base, eco); 857,121 (fast)
     - da597a9
     - release 2.0: SIGNOFF PASS ddm-base, ddm-eco, ddm-fast; 28 of 28 own results
   * - records/fast_round2.rst
     - fast round 2 on round 1's database (``make fast``): seven gate sizes from the paths of the ends under 0.30 ns; sign-off --only slack,electrical,frozen,equiv,routing,antenna,placement,goals, then the whole sign-off with ``--record``
     - +0.315 (7.6368; +0.112 before)
     - 0.000
     - +0.047 (fast corner)
     - 0
     - 0
     - 857,152 (2 added, 7 resized over both rounds, 0.0207 %)
     - 879c66a, b00e4d3; record run a90b489
     - SIGNOFF PASS ddm-fast; equivalent; frozen logic, pins, outline, clock_tree, placement kept
   * - records/stepping_m1.rst
     - stepping m1 by metal only on base, eco and fast (``make m1``): 13 spare cells rewired, 26 nets routed again; whole sign-offs with ``--record``
     - +0.902 (base_m1), +0.621 (eco_m1), +0.315 (fast_m1)
     - 0.000
     - +0.0145 (changed pclk path; clk +0.047)
     - 0
     - 0
     - 857,092 (base_m1, eco_m1); 857,152 (fast_m1); none added, moved or resized
     - 5d96fd2
     - SIGNOFF PASS ddm-base-m1, ddm-eco-m1, ddm-fast-m1; frozen base_layers, pins, outline, clock_tree kept; masks below Metal1 equal the start's
   * - records/signoff_release_3_0.rst
     - whole sign-offs of the six revisions with the release bars, the views checks and the own checks (``make signoff RELEASE=1``, clean checkout)
     - +0.902 (base, base_m1), +0.621 (eco, eco_m1), +0.315 (fast, fast_m1)
     - 0.000
     - +0.047 (first stepping); +0.0145 (m1, changed pclk path)
     - 0
     - 0
     - 857,092 (base, eco, base_m1, eco_m1); 857,152 (fast, fast_m1)
     - 377eb2c
     - release 3.0: SIGNOFF PASS for all six; 67 of 67 results
   * - records/ddm64_base.rst
     - the 64-lag derivative laid out from its first synthesis (``make PRODUCT=ddm64``), without (A) and with (B) the array halves; ECO round 1 to 122.76 MHz on B
     - +1.104 (A), +0.435 (B) at 8.4268 (flow); +0.201 at 8.1459 (probe)
     - 0.000
     - +0.060 (A), +0.057 (B)
     - 0
     - 0
     - 782,436 synthesized; 50,981 placed cells (B)
     - 5151644
     - layout B kept (lags 0 to 31 south, 32 to 63 north); round 1 changes nothing, proved equivalent
   * - records/ddm64_signoff.rst
     - whole sign-offs of ddm64_base and ddm64_eco with ``--record``
     - +0.482 (ddm64_base), +0.201 (ddm64_eco)
     - 0.000
     - +0.048
     - 0
     - 0
     - 998,260 (placed cells)
     - 2a54ff3
     - SIGNOFF PASS ddm64-base, ddm64-eco; rows of runs/signoff.csv written
   * - records/signoff_eight.rst
     - ``make signoff RELEASE=1`` of both products on a clean clone: eight whole sign-offs with the release bars, views checks, own checks and negative tests
     - +0.902 (base, base_m1), +0.621 (eco, eco_m1), +0.315 (fast, fast_m1), +0.482 (ddm64_base), +0.201 (ddm64_eco)
     - 0.000
     - +0.047 (first stepping), +0.0145 (m1), +0.048 (ddm64)
     - 0
     - 0
     - 857,092 to 857,152 (ddm); 998,260 (ddm64)
     - 5c414b2
     - SIGNOFF PASS for all eight; 90 of 90 results in 123 minutes
   * - records/signoff_release_4_0.rst
     - ``make signoff RELEASE=1`` of release 4.0 on a clean clone: eight whole sign-offs with the release bars, views checks, own checks and negative tests
     - +0.902 (base, base_m1), +0.621 (eco, eco_m1), +0.315 (fast, fast_m1), +0.482 (ddm64_base), +0.201 (ddm64_eco)
     - 0.000
     - +0.047 (first stepping), +0.0145 (m1), +0.048 (ddm64)
     - 0
     - 0
     - 857,092 to 857,152 (ddm); 998,260 (ddm64)
     - b30ba9c
     - release 4.0: SIGNOFF PASS for all eight; 93 of 93 results in 114 minutes
   * - records/signoff_release_5_0.rst
     - ``make signoff RELEASE=1`` of release 5.0 on a clean clone: thirteen whole sign-offs with the release bars, views checks, own checks and negative tests
     - +0.902 (base, base_m1), +0.901 (base_m2), +0.621 (eco, eco_m1), +0.620 (eco_m2), +0.315 (fast, fast_m1), +0.324 (fast_m2), +0.482 (ddm64_base, m2), +0.201 (ddm64_eco, m2)
     - 0.000
     - +0.047 (first stepping), +0.0145 (m1), +0.0075 (m2), +0.048 (ddm64)
     - 0
     - 0
     - 857,092 to 857,152 (ddm); 998,260 (ddm64)
     - 7e3aa7c
     - release 5.0: SIGNOFF PASS for all thirteen; 154 of 154 results in 183 minutes
   * - records/stepping_lp.rst (A, A2)
     - ``make STEPPING=lp flow`` with the lags' upper-bit gates alone
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - c1df3f7 (working copy)
     - stopped in placement (an inverter pair on the scan_en tree), then at the clock report (nine loads on the pclk port); both scripts fixed
   * - records/stepping_lp.rst (A3)
     - the same, routed
     - +1.023
     - 0.000
     - +0.075
     - 0
     - not kept
     - not kept
     - c1df3f7 (working copy)
     - 44.891 mW at the workload, 2.81 mW under base_m2
   * - records/stepping_lp.rst (B)
     - the full lp RTL, bin strip at 20 %
     - not run
     - not run
     - not run
     - 1
     - not run
     - not kept
     - c1df3f7
     - stopped at global route: one edge over at BIN1's south-west corner
   * - records/stepping_lp.rst (C, D, E)
     - base_lp with the bin strip at 10 % for lp and gates at their registers; eco_lp's round; base_lp's whole sign-off
     - +0.818 (base_lp), +0.537 (eco_lp)
     - 0.000
     - +0.055
     - 0
     - 0
     - 860,327
     - 7a37bdc
     - 41.444 and 42.855 mW; eco_lp changed no instance; the whole sign-off passed but for the views and record rows, then missing
   * - records/signoff_release_6_0.rst
     - ``make signoff RELEASE=1`` of release 6.0 on a clean clone: fifteen whole sign-offs with the release bars, three side by side, views checks, own checks, negative tests and power reports
     - +0.902 (base, base_m1), +0.901 (base_m2), +0.818 (base_lp), +0.621 (eco, eco_m1), +0.620 (eco_m2), +0.537 (eco_lp), +0.315 (fast, fast_m1), +0.324 (fast_m2), +0.482 (ddm64_base, m2), +0.201 (ddm64_eco, m2)
     - 0.000
     - +0.047 (first stepping), +0.0145 (m1), +0.0075 (m2), +0.055 (lp), +0.048 (ddm64)
     - 0
     - 0
     - 857,092 to 860,327 (ddm); 998,260 (ddm64)
     - 18fa7a2
     - release 6.0: SIGNOFF PASS for all fifteen; 182 of 182 results in 155 minutes; base_lp 41.44 mW, eco_lp 42.86 mW
   * - records/clk_up_clear.rst (A, A2, B)
     - the E2 and reset length checks on the m2 RTL before and after the clear of ``clk_up``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2223623, 63bacfb
     - 48 findings in 16 cases on each m2 RTL before; 363 of 363 cases and 372 resets after; the clk reset clears ``clk_up``
   * - records/clk_up_clear.rst (C, C2, D, D2, D3, E, E2)
     - stepping lp's flow on the new RTL, routed; sign-off subsets and the reset-tree report
     - +1.032
     - 0.000
     - +0.036
     - 0
     - 0
     - 864,144
     - a581e67, 06884e0, 5f8e874
     - a logic input behind odd inverters gets one inverter; the new crossing listed for the seven revisions with m2's function; the fall of ``rst_n`` to ``pslverr`` 6.581 ns (slow)
   * - records/clk_up_clear.rst (F)
     - ``make m2`` with the clear of ``clk_up``
     - not run
     - not run
     - not run
     - 0
     - 0
     - 857,092 (ddm)
     - 24d6daf
     - two spare cells more in each m2 revision; every compare point equal to the new m2 reference netlists
   * - records/signoff_release_6_1.rst
     - ``make signoff RELEASE=1`` of release 6.1 on a clean clone: fifteen whole sign-offs with the release bars, three side by side, views checks, own checks, negative tests and power reports
     - +0.902 (base, base_m1, base_m2), +1.032 (base_lp), +0.621 (eco, eco_m1, eco_m2), +0.751 (eco_lp), +0.315 (fast, fast_m1), +0.324 (fast_m2), +0.482 (ddm64_base, m2), +0.201 (ddm64_eco, m2)
     - 0.000
     - +0.047 (first stepping), +0.0145 (m1), +0.0073 (m2), +0.036 (lp), +0.048 (ddm64)
     - 0
     - 0
     - 857,092 to 864,144 (ddm); 998,260 (ddm64)
     - a4adeae
     - release 6.1: SIGNOFF PASS for all fifteen; 182 of 182 results in 157 minutes; base_lp 41.59 mW, eco_lp 43.01 mW

4. Records
==========

The records of the rows above, in the same order:

* runs/records/lags_choice.rst
* runs/records/function_checks.rst
* runs/records/place_first.rst
* runs/records/clock_tree.rst
* runs/records/hold_repair.rst
* runs/records/routing.rst
* runs/records/signoff_base_first.rst
* runs/records/eco_round1.rst
* runs/records/signoff_eco_first.rst
* runs/records/cell_growth.rst
* runs/records/hold_paths.rst
* runs/records/setup_gap.rst
* runs/records/signoff_release.rst
* runs/records/fast_round1.rst
* runs/records/signoff_release_1_1.rst
* runs/records/base_2_0.rst
* runs/records/rounds_2_0.rst
* runs/records/metal_trial.rst (runs A and B)
* runs/records/signoff_release_2_0.rst
* runs/records/fast_round2.rst
* runs/records/stepping_m1.rst
* runs/records/signoff_release_3_0.rst
* runs/records/ddm64_base.rst
* runs/records/ddm64_signoff.rst
* runs/records/signoff_eight.rst
* runs/records/signoff_release_4_0.rst
* runs/records/signoff_release_5_0.rst
* runs/records/stepping_lp.rst
* runs/records/signoff_release_6_0.rst
* runs/records/clk_up_clear.rst (runs A to F)
* runs/records/signoff_release_6_1.rst
