.. ---------------------------------------------------------------------------
.. runs/records/signoff_release_3_0.rst: the clean make signoff of release 3.0
.. ---------------------------------------------------------------------------

==========================================================
Record: release 3.0, make signoff from a clean checkout
==========================================================

1. Run
======

The run in the table below built the second base, the eco and fast revisions by their
rounds (fast in two rounds), stepping m1 on each of them by the metal-only change, and
the views of all six, and judged them with the machine's ``signoff`` command, with the
release bars, and the project's own checks.

================  ================================================================
item              value
================  ================================================================
command           ``make signoff RELEASE=1`` (doc/signoff.rst)
checkout          a fresh clone of commit 377eb2c; ``build/`` a link to a new,
                  empty folder under /var/cache
started, ended    2026-12-24 20:45 UTC, 2026-12-24 22:36 UTC (111 minutes of wall-clock time)
threads           flow 4; the rounds of eco and fast side by side; the m1 changes 4;
                  views 4; the six whole sign-offs one at a time, ``-j 7``, each with
                  ``--release``
exit status       0
================  ================================================================

The whole sign-offs compared their figures with runs/signoff.csv as committed at
377eb2c (rows of base and eco from release 2.0, whose layouts are unchanged; rows of
fast, base_m1, eco_m1 and fast_m1 written by whole sign-offs with ``--record`` of the
same layouts, runs/records/fast_round2.rst and runs/records/stepping_m1.rst): ``record``
passed in all six. Their rebuilt checks compared the committed views (views/) with the
views that the run built: 8 of 8 in each revision.

Sign-off's ``lock`` check compares the project with the locked limits kept beside the
checkout. The clone had none beside it when the base and eco sign-offs started, so
``lock`` was not applicable in those two; it was there from the fast sign-off on and
passed in the other four. ``signoff run signoff/ddm.toml --only lock`` and the same for
``ddm_eco.toml`` on the clone afterwards passed (3 of 3 and 2 of 2 items).

2. Summary lines
================

The summary (runs/signoff_summary.txt, written by tests/signoff_summary.py) as the run
printed it:

.. code-block:: text

   make signoff at commit 377eb2c: PASS
   67 of 67 results passed
   
   SIGNOFF PASS ddm-base: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS ddm-eco: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS ddm-fast: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-base-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-eco-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast-m1: 32 passed; not applicable: levels, faults
   PASS views base: VIEWS PASS (23 checks) (build/views/base/checks.txt)
   PASS views eco: VIEWS PASS (23 checks) (build/views/eco/checks.txt)
   PASS views fast: VIEWS PASS (23 checks) (build/views/fast/checks.txt)
   PASS views base_m1: VIEWS PASS (23 checks) (build/views/base_m1/checks.txt)
   PASS views eco_m1: VIEWS PASS (23 checks) (build/views/eco_m1/checks.txt)
   PASS views fast_m1: VIEWS PASS (23 checks) (build/views/fast_m1/checks.txt)
   PASS negative-views: every broken copy of the views failed its check, NEGATIVE PASS (19 cases) (build/views/negative/result.txt)
   PASS reset rtl: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release; no spare flip-flops in the RTL
   PASS synth-sha256 all: build/ddm/1_synth.v (7199231 bytes) has sha256 cd5d66e3c52a9ef3fb4dea745debfbf2886479d72610b68ab98244134aac9b26, release 2.0's (tests/layout/synth_release_2.0.sha256)
   PASS equiv_cts all: 7_cts.odb: equivalent to build/ddm/1_synth.v and the RTL; 45 spare registers (spare_*) read by nothing in functional mode (netlist exit 0 in 1.0 s, rtl exit 0 in 6.4 s, total 13.4 s)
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
   PASS equiv-m1 base: final.odb: equivalent to build/ddm_m1/1_synth.v and the RTL of design_m1.json; 44 spare registers unread, 1 paired by list (spare_44_ff = u_apb.ie_binsat$_DFFE_PP0P_; m1_pairing.txt) (netlist exit 0 in 1.4 s, rtl exit 0 in 5.8 s, total 14.1 s)
   PASS placed-m1 base: core aspect 1.397, 6 macros as planned, keep-out 10 um clear, 180 ports on their edges, 8138 scan flip-flops on 9 chains, signals up to Metal5; 45 spare groups of 11 cells and 3 tie cells on the 200 um grid (2 on pclk), a spare flip-flop within 231.0 um of every cell (grid's reach 239.1 um), spares 0.97 % of the cell area; the 13 spare cells of m1_spares.txt used as listed (1 flip-flop), each off its ties with its listed pins on their nets, and every other spare tied and open
   PASS masks-m1 base: build/ddm/base_m1/final.gds equals build/ddm/base/final.gds in every layer below Metal1 (XOR empty): Activ 1/0 (499 polygons in the hierarchy), GatPoly 5/0 (649 polygons in the hierarchy), Cont 6/0 (4198 polygons in the hierarchy), pSD 14/0 (217 polygons in the hierarchy), NWell 31/0 (115 polygons in the hierarchy); the other 51 datatypes of the kit's layers below Metal1 (Substrate, Activ, GatPoly, PolyRes, NWell, nBuLay, PWell, pSD, nSD, SalBlock, ThickGateOx, Cont) hold no shape in either, fill included (Activ.filler 1/22 (no shapes in either), GatPoly.filler 5/22 (no shapes in either)); also equal, neither metal nor below it: DigiBnd 16/0 (46 polygons in the hierarchy), SRAM 25/0 (4 polygons in the hierarchy), prBoundary.boundary 189/4 (61 polygons in the hierarchy); not compared: the metal stack Metal1 to TopMetal2 (24 layers with shapes)
   PASS scan base_m1: 9 of 9 chains flushed, 8138 flip-flops on chains (45 of them spare_*), 1235 shift cycles, 0 trace errors
   PASS reset base_m1: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release; 44 spare flip-flops, 43 on clk, 1 on pclk: 0 where their domain is in reset and 1 where it is not at the end of each pulse (data held at 1), 0 at the end of each window; used as functional registers by m1_pairing.txt: spare_44_ff = u_apb.ie_binsat on pclk, 0 at the end of each pulse of its reset and of each window (its data input not forced)
   PASS clocks base_m1: clk 7832 sinks (6 SRAM clock pins) insertion 1.826 ns skew 0.415 ns; pclk 312 sinks (0 SRAM clock pins) insertion 0.779 ns skew 0.062 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS m1-timing base_m1: clk within 2.0 % of the period of its start, the changed pclk paths within the APB budgets; clk setup 0.9016 -> 0.9016 ns, clk hold 0.0467 -> 0.0467 ns
   PASS equiv-m1 eco: final.odb: equivalent to build/ddm_m1/1_synth.v and the RTL of design_m1.json; 44 spare registers unread, 1 paired by list (spare_44_ff = u_apb.ie_binsat$_DFFE_PP0P_; m1_pairing.txt) (netlist exit 0 in 1.7 s, rtl exit 0 in 6.9 s, total 17.6 s)
   PASS placed-m1 eco: core aspect 1.397, 6 macros as planned, keep-out 10 um clear, 180 ports on their edges, 8138 scan flip-flops on 9 chains, signals up to Metal5; 45 spare groups of 11 cells and 3 tie cells on the 200 um grid (2 on pclk), a spare flip-flop within 231.0 um of every cell (grid's reach 239.1 um), spares 0.97 % of the cell area; the 13 spare cells of m1_spares.txt used as listed (1 flip-flop), each off its ties with its listed pins on their nets, and every other spare tied and open
   PASS masks-m1 eco: build/ddm/eco_m1/final.gds equals build/ddm/eco/final.gds in every layer below Metal1 (XOR empty): Activ 1/0 (499 polygons in the hierarchy), GatPoly 5/0 (649 polygons in the hierarchy), Cont 6/0 (4198 polygons in the hierarchy), pSD 14/0 (217 polygons in the hierarchy), NWell 31/0 (115 polygons in the hierarchy); the other 51 datatypes of the kit's layers below Metal1 (Substrate, Activ, GatPoly, PolyRes, NWell, nBuLay, PWell, pSD, nSD, SalBlock, ThickGateOx, Cont) hold no shape in either, fill included (Activ.filler 1/22 (no shapes in either), GatPoly.filler 5/22 (no shapes in either)); also equal, neither metal nor below it: DigiBnd 16/0 (46 polygons in the hierarchy), SRAM 25/0 (4 polygons in the hierarchy), prBoundary.boundary 189/4 (61 polygons in the hierarchy); not compared: the metal stack Metal1 to TopMetal2 (24 layers with shapes)
   PASS scan eco_m1: 9 of 9 chains flushed, 8138 flip-flops on chains (45 of them spare_*), 1235 shift cycles, 0 trace errors
   PASS reset eco_m1: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release; 44 spare flip-flops, 43 on clk, 1 on pclk: 0 where their domain is in reset and 1 where it is not at the end of each pulse (data held at 1), 0 at the end of each window; used as functional registers by m1_pairing.txt: spare_44_ff = u_apb.ie_binsat on pclk, 0 at the end of each pulse of its reset and of each window (its data input not forced)
   PASS clocks eco_m1: clk 7832 sinks (6 SRAM clock pins) insertion 1.826 ns skew 0.415 ns; pclk 312 sinks (0 SRAM clock pins) insertion 0.779 ns skew 0.062 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS m1-timing eco_m1: clk within 2.0 % of the period of its start, the changed pclk paths within the APB budgets; clk setup 0.6207 -> 0.6207 ns, clk hold 0.0467 -> 0.0467 ns
   PASS equiv-m1 fast: final.odb: equivalent to build/ddm_m1/1_synth.v and the RTL of design_m1.json; 44 spare registers unread, 1 paired by list (spare_44_ff = u_apb.ie_binsat$_DFFE_PP0P_; m1_pairing.txt) (netlist exit 0 in 1.6 s, rtl exit 0 in 5.9 s, total 15.6 s)
   PASS placed-m1 fast: core aspect 1.397, 6 macros as planned, keep-out 10 um clear, 180 ports on their edges, 8138 scan flip-flops on 9 chains, signals up to Metal5; 45 spare groups of 11 cells and 3 tie cells on the 200 um grid (2 on pclk), a spare flip-flop within 231.0 um of every cell (grid's reach 239.1 um), spares 0.97 % of the cell area; the 13 spare cells of m1_spares.txt used as listed (1 flip-flop), each off its ties with its listed pins on their nets, and every other spare tied and open
   PASS masks-m1 fast: build/ddm/fast_m1/final.gds equals build/ddm/fast/final.gds in every layer below Metal1 (XOR empty): Activ 1/0 (499 polygons in the hierarchy), GatPoly 5/0 (649 polygons in the hierarchy), Cont 6/0 (4198 polygons in the hierarchy), pSD 14/0 (217 polygons in the hierarchy), NWell 31/0 (115 polygons in the hierarchy); the other 51 datatypes of the kit's layers below Metal1 (Substrate, Activ, GatPoly, PolyRes, NWell, nBuLay, PWell, pSD, nSD, SalBlock, ThickGateOx, Cont) hold no shape in either, fill included (Activ.filler 1/22 (no shapes in either), GatPoly.filler 5/22 (no shapes in either)); also equal, neither metal nor below it: DigiBnd 16/0 (46 polygons in the hierarchy), SRAM 25/0 (4 polygons in the hierarchy), prBoundary.boundary 189/4 (61 polygons in the hierarchy); not compared: the metal stack Metal1 to TopMetal2 (24 layers with shapes)
   PASS scan fast_m1: 9 of 9 chains flushed, 8138 flip-flops on chains (45 of them spare_*), 1235 shift cycles, 0 trace errors
   PASS reset fast_m1: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release; 44 spare flip-flops, 43 on clk, 1 on pclk: 0 where their domain is in reset and 1 where it is not at the end of each pulse (data held at 1), 0 at the end of each window; used as functional registers by m1_pairing.txt: spare_44_ff = u_apb.ie_binsat on pclk, 0 at the end of each pulse of its reset and of each window (its data input not forced)
   PASS clocks fast_m1: clk 7832 sinks (6 SRAM clock pins) insertion 1.826 ns skew 0.415 ns; pclk 312 sinks (0 SRAM clock pins) insertion 0.779 ns skew 0.062 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS m1-timing fast_m1: clk within 2.0 % of the period of its start, the changed pclk paths within the APB budgets; clk setup 0.3141 -> 0.3141 ns, clk hold 0.0467 -> 0.0467 ns
   PASS resets all: reports of base eco fast base_m1 eco_m1 fast_m1 written (runs/reset_trees.txt)
   PASS negative-scan: the check failed as expected: FAIL scan base: 8 of 9 chains flushed, 7649 flip-flops on chains (36 of them spare_*), 1235 shift cycles, 12 trace errors; chains failing the flush: 3; chain 3: 0 continuations after u_nci.cap0[41]$_DFF_P_ (nothing)
   PASS negative-reset: the check failed as expected (RTL with the driver of irq cut): FAIL reset rtl: unknown after reset: irq (3 output-reset pairs of 45)
   PASS negative-clocks: the check failed as expected: FAIL clocks negative: clk insertion delay 3.214 ns is over 2.70 ns; clk skew 1.803 ns is over 0.60 ns; BIN1: a capture register is clocked 1.488 ns before the macro
   PASS negative-floorplan: the check failed as expected: FAIL floorplan negative: utilization 56.21 % is not 54 +- 0.5 %; die aspect 1.000 is not 1.4 +- 0.03; base die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um; eco die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um; fast die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um
   PASS negative-placed: the check failed as expected: FAIL placed negative: setting ddm_signal_layers Metal2-TopMetal1 reaches TopMetal1, above Metal5; CT1 is not flush with the south edge (40.00 um above it); row ROW_52 lies 0.00 um from CT1; row ROW_53 lies 0.00 um from CT1; row ROW_54 lies 0.00 um from CT1; 7 more rows within the keep-out; cell u_ctm._0417_ lies 0.00 um from CT1; cell u_ctm._0431_ lies 0.00 um from CT1; cell u_ctm._0437_ lies 0.00 um from CT1; 451 more cells within the keep-out; port irq is on the east edge, not north; APB port irq lies east of CT2's west edge; chain 6 mixes clocks: pclk 1, clk 977; spare group 7 is off its grid point: 14 cells, e.g. spare_7_ff at 1153.28, 306.18 um MX, not 1133.28, 306.18 um MX; spare group 12 lacks spare_12_nor1 (sg13g2_nor2_1)
   PASS negative-equiv: the check failed as expected: FAIL equiv negative: bad.v: 2 of 2 checks not passed (netlist exit 1 in 1.3 s, rtl exit 2 in 102.6 s, total 113.1 s)
   PASS negative-equiv-spare: the check failed as expected: FAIL equiv-spare negative: bad.v: spare registers read in functional mode (3 reads; READ lines in the report): spare_0_ff is read in functional mode: u_axis.g_entry[2].u_cg.u_icg/GATE (sg13g2_slgcp_1): a latch or clock gate; 2 of 2 checks not passed (netlist exit 2 in 49.3 s, rtl exit 2 in 112.8 s, total 164.5 s)
   PASS negative-equiv-spare-gate: the check failed as expected: FAIL equiv-spare-gate negative: bad.v: 2 of 2 checks not passed (netlist exit 1 in 1.3 s, rtl exit 2 in 103.4 s, total 112.0 s)
   PASS negative-equiv-unpaired: the check failed as expected: FAIL equiv-unpaired negative: bad.v: 1 of 2 checks not passed (netlist exit 0 in 0.9 s but refused: registers without a partner: 8119 in the golden, 8120 in the netlist, one-sided compare points 0 and 1, rtl exit 0 in 6.0 s, total 14.3 s)
   PASS negative-reset-spare: the check failed as expected (RESET_B of spare_0_ff (clk) moved from rst_tree_clk_0_05688 to rst_tree_pclk_0_05811, the reset net of spare_43_ff (pclk)): FAIL reset base: spare flip-flops wrong after reset: spare_0_ff (2 findings)
   PASS negative-metal: the metal-only mode refused both edits and wrote no database
   PASS negative-synth-sha256: the check failed as expected: FAIL synth-sha256 negative: build/own/negative/synth-sha256/1_synth.v (7199231 bytes) has sha256 438b7762eae3e8b7082678026c60ce0981d28f7ed7f8b08a3b87bb9e1e589929, which is not release 2.0's cd5d66e3c52a9ef3fb4dea745debfbf2886479d72610b68ab98244134aac9b26 (tests/layout/synth_release_2.0.sha256)
   PASS negative-equiv-m1-unlisted: the check failed as expected: FAIL equiv-m1-unlisted negative: bad.v: spare registers read in functional mode (3 reads; READ lines in the report): spare_0_ff is read in functional mode: u_axis.g_entry[2].u_cg.u_icg/GATE (sg13g2_slgcp_1): a latch or clock gate; 2 of 2 checks not passed (netlist exit 2 in 56.9 s, rtl exit 2 in 112.4 s, total 172.6 s)
   PASS negative-equiv-m1-golden: the check failed as expected: FAIL equiv-m1-golden negative: layout.v: pairing list refused (1 problems): the golden netlist holds 0 flip-flops named u_apb.ie_binsat, not one; 2 of 2 checks not passed (netlist exit 1 in 45.5 s, rtl exit 1 in 4.7 s, total 53.2 s)
   PASS negative-placed-m1: the check failed as expected: FAIL placed-m1 negative: spare_0_nand0/A is not on a tie cell of spare group 0 and is not in the list of used spares; spare_1_buf is listed as used but all its inputs are on its ties and its outputs open
   PASS negative-masks: the check failed as expected: FAIL masks negative: build/own/negative/masks/bad.gds and build/ddm/base/final.gds differ below Metal1 or on a layer that is not metal: Activ 1/0: 4 polygons of XOR, 1.786 um2, within (46.380, 726.350) .. (48.180, 728.940) um; GatPoly 5/0: 8 polygons of XOR, 1.298 um2, within (46.410, 726.170) .. (48.120, 729.120) um; Cont 6/0: 30 polygons of XOR, 0.518 um2, within (46.450, 726.430) .. (48.110, 728.870) um; 1 more layers
   PASS negative-m1-scd: the metal-only mode refused a moved scan input of the used spare flip-flop and wrote no database
   PASS negative-m1-timing: the check failed as expected (base_m1 against the fast layout as its start):  clk setup start 1.1041 ns m1 0.9016 ns change -0.2025 ns (-2.40 % of the period) OVER THE BOUND

The verdict lines of the six sign-off runs, with their checks, are in
runs/signoff_base.txt, runs/signoff_eco.txt, runs/signoff_fast.txt,
runs/signoff_base_m1.txt, runs/signoff_eco_m1.txt and runs/signoff_fast_m1.txt; the
reset report is runs/reset_trees.txt.

3. Figures
==========

From build/signoff_REV/report.json of the run:

========================  ============  ============  ============  ============  ============  ============
figure                    base          eco           fast          base_m1       eco_m1        fast_m1
========================  ============  ============  ============  ============  ============  ============
verdict                   PASS          PASS          PASS          PASS          PASS          PASS
setup slack, slow, ns     +0.902        +0.621        +0.315        +0.902        +0.621        +0.315
hold slack, worst, ns     +0.0466       +0.0466       +0.0466       +0.0145       +0.0145       +0.0145
power, mW                 47.70         49.32         52.60         47.70         49.32         52.60
IR drop, %                0.061         0.063         0.067         0.061         0.063         0.067
placed cells              43,466        43,466        43,468        43,466        43,466        43,468
cell area, um2            857,092       857,092       857,152       857,092       857,092       857,152
wire, um                  2,339,772     2,339,772     2,339,838     2,345,404     2,345,404     2,345,470
added/resized/moved       -/-/-         0/0/0         2/7/0         0/0/0         0/0/0         0/0/0
nets rerouted             -             0             24            35            35            35
========================  ============  ============  ============  ============  ============  ============

The worst hold of the m1 revisions is the changed ``pclk`` path from ``paddr[7]`` to
``u_apb.prdata_q[1]``; their ``clk`` hold is +0.0467 ns as in their starts (own check
check-m1-timing). Base and eco wrote release 2.0's GDS again (sha256 5011887151245276
in views/base/sha256.txt and views/eco/sha256.txt); base_m1 and eco_m1 wrote equal GDS
(dcf137fca403b2c7), since eco round 1 changes nothing. The reset report
(runs/reset_trees.txt) gives the ``clk`` reset of fast after round 2 recovery +4.420 ns
and removal +0.455 ns, and of the m1 revisions the same trees as their starts.
