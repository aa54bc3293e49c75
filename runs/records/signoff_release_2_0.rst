.. ---------------------------------------------------------------------------
.. runs/records/signoff_release_2_0.rst: the clean make signoff of release 2.0
.. ---------------------------------------------------------------------------

==========================================================
Record: release 2.0, make signoff from a clean checkout
==========================================================

1. Run
======

The run in the table below built the second base and the eco and fast revisions from
an empty build folder, built their views, and judged them with the machine's
``signoff`` command, with the release bars, and the project's own checks.

================  ================================================================
item              value
================  ================================================================
command           ``make signoff RELEASE=1`` (doc/signoff.rst)
checkout          a fresh clone of commit da597a9; ``build/`` a link to a new,
                  empty folder under /var/cache
started, ended    2026-12-24 14:41 UTC, 2026-12-24 15:37 UTC (56 minutes of wall-clock time)
threads           flow 4; the rounds of eco and fast side by side; views 4; the whole
                  sign-offs of base, eco and fast one at a time, ``-j 7``, each with
                  ``--release``
exit status       0
================  ================================================================

The whole sign-offs compared their figures with runs/signoff.csv as committed at
da597a9 (written by whole sign-offs with ``--record`` of the same layouts,
runs/records/base_2_0.rst): ``record`` passed in eco and fast (17 of 17 items) and
in base. Their rebuilt checks compared the committed views (views/) with the views that
the run built: 8 of 8 in each revision (DR-14).

2. Summary lines
================

The summary (runs/signoff_summary.txt, written by tests/signoff_summary.py) as the run
printed it:

.. code-block:: text

   make signoff at commit da597a9: PASS
   28 of 28 results passed
   
   SIGNOFF PASS ddm-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ddm-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast: 32 passed; not applicable: levels, faults
   PASS reset rtl: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release; no spare flip-flops in the RTL
   PASS equiv_cts all: 7_cts.odb: equivalent to 1_synth.v and the RTL; 45 spare registers (spare_*) read by nothing in functional mode (netlist exit 0 in 1.0 s, rtl exit 0 in 5.3 s, total 15.2 s)
   PASS placed all: core aspect 1.397, 6 macros as planned, keep-out 10 um clear, 180 ports on their edges, 8138 scan flip-flops on 9 chains, signals up to Metal5; 45 spare groups of 11 cells and 3 tie cells on the 200 um grid (2 on pclk), a spare flip-flop within 231.0 um of every cell (grid's reach 239.1 um), spares 0.97 % of the cell area
   PASS floorplan all: utilization 54.21 % with 630 spare cells, die 2033.28 x 1459.08 um (aspect 1.394), core aspect 1.397; die of base, eco, fast equal to the floorplan's
   PASS scan base: 9 of 9 chains flushed, 8138 flip-flops on chains (45 of them spare_*), 1235 shift cycles, 0 trace errors
   PASS reset base: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release; 45 spare flip-flops, 43 on clk, 2 on pclk: 0 where their domain is in reset and 1 where it is not at the end of each pulse (data held at 1), 0 at the end of each window
   PASS clocks base: clk 7832 sinks (6 SRAM clock pins) insertion 1.826 ns skew 0.415 ns; pclk 312 sinks (0 SRAM clock pins) insertion 0.777 ns skew 0.065 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS scan eco: 9 of 9 chains flushed, 8138 flip-flops on chains (45 of them spare_*), 1235 shift cycles, 0 trace errors
   PASS reset eco: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release; 45 spare flip-flops, 43 on clk, 2 on pclk: 0 where their domain is in reset and 1 where it is not at the end of each pulse (data held at 1), 0 at the end of each window
   PASS clocks eco: clk 7832 sinks (6 SRAM clock pins) insertion 1.826 ns skew 0.415 ns; pclk 312 sinks (0 SRAM clock pins) insertion 0.777 ns skew 0.065 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS scan fast: 9 of 9 chains flushed, 8138 flip-flops on chains (45 of them spare_*), 1235 shift cycles, 0 trace errors
   PASS reset fast: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release; 45 spare flip-flops, 43 on clk, 2 on pclk: 0 where their domain is in reset and 1 where it is not at the end of each pulse (data held at 1), 0 at the end of each window
   PASS clocks fast: clk 7832 sinks (6 SRAM clock pins) insertion 1.826 ns skew 0.415 ns; pclk 312 sinks (0 SRAM clock pins) insertion 0.777 ns skew 0.065 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS resets all: reports of base eco fast written (runs/reset_trees.txt)
   PASS negative-scan: the check failed as expected: FAIL scan base: 8 of 9 chains flushed, 7649 flip-flops on chains (36 of them spare_*), 1235 shift cycles, 12 trace errors; chains failing the flush: 3; chain 3: 0 continuations after u_nci.cap0[41]$_DFF_P_ (nothing)
   PASS negative-reset: the check failed as expected (RTL with the driver of irq cut): FAIL reset rtl: unknown after reset: irq (3 output-reset pairs of 45)
   PASS negative-clocks: the check failed as expected: FAIL clocks negative: clk insertion delay 3.214 ns is over 2.70 ns; clk skew 1.803 ns is over 0.60 ns; BIN1: a capture register is clocked 1.488 ns before the macro
   PASS negative-floorplan: the check failed as expected: FAIL floorplan negative: utilization 56.21 % is not 54 +- 0.5 %; die aspect 1.000 is not 1.4 +- 0.03; base die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um; eco die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um; fast die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um
   PASS negative-placed: the check failed as expected: FAIL placed negative: setting ddm_signal_layers Metal2-TopMetal1 reaches TopMetal1, above Metal5; CT1 is not flush with the south edge (40.00 um above it); row ROW_52 lies 0.00 um from CT1; row ROW_53 lies 0.00 um from CT1; row ROW_54 lies 0.00 um from CT1; 7 more rows within the keep-out; cell u_ctm._0417_ lies 0.00 um from CT1; cell u_ctm._0431_ lies 0.00 um from CT1; cell u_ctm._0437_ lies 0.00 um from CT1; 451 more cells within the keep-out; port irq is on the east edge, not north; APB port irq lies east of CT2's west edge; chain 6 mixes clocks: pclk 1, clk 977; spare group 7 is off its grid point: 14 cells, e.g. spare_7_ff at 1153.28, 306.18 um MX, not 1133.28, 306.18 um MX; spare group 12 lacks spare_12_nor1 (sg13g2_nor2_1)
   PASS negative-equiv: the check failed as expected: FAIL equiv negative: bad.v: 2 of 2 checks not passed (netlist exit 1 in 1.1 s, rtl exit 2 in 102.4 s, total 109.8 s)
   PASS negative-equiv-spare: the check failed as expected: FAIL equiv-spare negative: bad.v: spare registers read in functional mode (3 reads; READ lines in the report): spare_0_ff is read in functional mode: u_axis.g_entry[2].u_cg.u_icg/GATE (sg13g2_slgcp_1): a latch or clock gate; 2 of 2 checks not passed (netlist exit 2 in 51.3 s, rtl exit 2 in 116.5 s, total 171.2 s)
   PASS negative-equiv-spare-gate: the check failed as expected: FAIL equiv-spare-gate negative: bad.v: 2 of 2 checks not passed (netlist exit 1 in 1.2 s, rtl exit 2 in 102.6 s, total 111.6 s)
   PASS negative-equiv-unpaired: the check failed as expected: FAIL equiv-unpaired negative: bad.v: 1 of 2 checks not passed (netlist exit 0 in 0.8 s but refused: registers without a partner: 8119 in the golden, 8120 in the netlist, one-sided compare points 0 and 1, rtl exit 0 in 5.6 s, total 15.3 s)
   PASS negative-reset-spare: the check failed as expected (RESET_B of spare_0_ff (clk) moved from rst_tree_clk_0_05688 to rst_tree_pclk_0_05811, the reset net of spare_43_ff (pclk)): FAIL reset base: spare flip-flops wrong after reset: spare_0_ff (2 findings)
   PASS negative-metal: the metal-only mode refused both edits and wrote no database

The verdict lines of the three sign-off runs, with their checks, are in
runs/signoff_base.txt, runs/signoff_eco.txt and runs/signoff_fast.txt; the reset report
is runs/reset_trees.txt.

3. Figures
==========

The table gives the main figures of the three revisions in this run (sign-off's
report.json of each; runs/signoff.csv), with release 1.1's in brackets
(runs/records/signoff_release_1_1.rst).

====================  ==================  ==================  ==================
figure                base                eco                 fast
====================  ==================  ==================  ==================
clk period (ns)       8.4268              8.1459              7.6368
setup slack (ns)      +0.902 (+0.576)     +0.621 (+0.295)     +0.112 (+0.282)
hold slack (ns)       +0.047 (+0.032)     +0.047 (+0.032)     +0.047 (+0.056)
placed cells          43,466 (43,002)     43,466 (43,002)     43,468 (43,006)
cell area (um2)       857,092 (848,856)   857,092 (848,856)   857,121 (848,900)
power (mW)            47.7 (47.1)         49.3 (48.7)         52.6 (52.0)
IR drop (%)           0.061 (0.062)       0.063 (0.064)       0.067 (0.069)
changed (%)                               0 (0)               0.0046 (0.0093)
exceptions            62 (62)             62 (62)             62 (62)
excepted endpoints    3,081 (2,991)       3,081 (2,991)       3,081 (2,991)
====================  ==================  ==================  ==================

Every figure of the three whole sign-offs equals that of the runs with ``--record``
on the same layouts (runs/records/base_2_0.rst and runs/records/rounds_2_0.rst) but the
RTL simulation's run time. The path from ``u_rst_pclk.stage2`` through the clear of
``u_apb.ap_*`` into ``u_cfg_rx.hold[103]`` has +5.648 ns (slow), +6.563 ns
(typical) and +7.086 ns (fast) in all three revisions (line 11457 of
``build/signoff_REV/timing/func/CORNER/sta.tsv``). The fast revision against release
1.1's, written by ``flow/compare_signoff.py``:

=============================  =========  =========  =======
figure                         1.1 fast   2.0 fast   change 
=============================  =========  =========  =======
setup slack, func, slow (ns)   0.282      0.112      -0.170 
setup slack, func, typ (ns)    2.140      1.750      -0.390 
setup slack, func, fast (ns)   2.707      2.578      -0.130 
hold slack, func, slow (ns)    0.239      0.248      +0.009 
hold slack, func, typ (ns)     0.142      0.131      -0.011 
hold slack, func, fast (ns)    0.056      0.047      -0.010 
setup slack, shift, slow (ns)  2.243      5.151      +2.908 
hold slack, shift, fast (ns)   0.056      0.047      -0.010 
mean clk arrival, slow (ns)    1.865      1.758      -0.106 
mean pclk arrival, slow (ns)   0.766      0.744      -0.022 
placed cells                   43,006     43,468     +462   
registers                      8,093      8,093      +0     
cell area (um2)                848,900    857,121    +8,221 
utilization at the end (%)     60.04      60.32      +0.28  
power (mW)                     51.96      52.60      +0.64  
clock power (mW)               10.87      11.32      +0.45  
sequential power (mW)          32.92      33.17      +0.25  
combinational power (mW)       6.22       6.16       -0.06  
macro power (mW)               1.95       1.95       +0.00  
leakage power (mW)             0.0127     0.0128     +0.0001
static drop (%)                0.069      0.067      -0.001 
wire length (um)               2,313,259  2,339,779  +26,520
vias                           338,284    340,308    +2,024 
=============================  =========  =========  =======

4. What changed since release 1.1
=================================

* The second base (doc/plan.rst, section 12): 45 spare groups fixed before placement,
  the reset trees held through every repair, the input port nets held, the blockage
  west of the bin macros at 20 % (runs/records/base_2_0.rst).
* The eco and fast revisions made again from it by the same round scripts: eco changed
  nothing, fast added two wire buffers (runs/records/rounds_2_0.rst).
* The equivalence stage accepts registers that nothing reads only under ``spare_*``;
  the placed-design, floorplan, scan, reset and clock checks take the spares in; new
  negative tests (doc/checks.rst).
* The metal-only ECO mode and its trial, not delivered (doc/eco.rst, section 10;
  runs/records/metal_trial.rst); its refusal (``negative-metal``) runs in make signoff.
* Committed views under sign-off's rebuilt check; ``make signoff`` builds the views
  before the whole sign-offs (doc/integration.rst, section 11.5).
* ``RELEASE=1`` runs the whole sign-offs with the release bars.

5. Open
=======

Nothing failed. The weak points that stay are listed in the README: the size against
the estimate, the fast grade's margin on ``u_nci`` and the SRAM read ceiling, hold
margins, the figures worse than release 1.1's with their causes, and the blockage
density by BIN1.
