.. ---------------------------------------------------------------------------
.. runs/records/signoff_release_1_1.rst: the clean make signoff of the three revisions
.. ---------------------------------------------------------------------------

==========================================================
Record: release 1.1, make signoff from a clean checkout
==========================================================

1. Run
======

The run in the table below built the three revisions from an empty build folder and
judged them with the machine's ``signoff`` command and the project's own checks.

================  ================================================================
item              value
================  ================================================================
command           ``make signoff RECORD=1`` (doc/signoff.rst)
checkout          a fresh clone of commit e6f63b4; ``build/`` a link to a new,
                  empty folder under /var/cache
started, ended    2026-12-24 07:20 UTC, 2026-12-24 08:35 UTC (74 minutes of wall-clock time)
threads           flow 4; the base's whole sign-off ``-j 7`` beside the rounds of eco and
                  fast (``-j 6``); then the whole sign-offs of eco and fast, ``-j 7``,
                  one at a time
exit status       0
================  ================================================================

``RECORD=1`` made each whole sign-off write its main figures into runs/signoff.csv,
which had no row for ``ddm-fast`` and whose exception counts the reset-path
constraints (constraints/ddm_func_resets.sdc) changed; sign-off's ``record`` check is
therefore "not applicable" in this run's verdict lines. The file as written is
committed, so that a run without ``RECORD=1`` compares its figures with it.

2. Summary lines
================

The summary (runs/signoff_summary.txt, written by tests/signoff_summary.py) as the run
printed it:

.. code-block:: text

   make signoff at commit e6f63b4: PASS
   23 of 23 results passed
   
   SIGNOFF PASS ddm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ddm-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ddm-fast: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS reset rtl: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release
   PASS equiv_cts all: 7_cts.odb: equivalent to 1_synth.v and the RTL (netlist exit 0 in 0.9 s, rtl exit 0 in 5.8 s, total 7.4 s)
   PASS placed all: core aspect 1.397, 6 macros as planned, keep-out 10 um clear, 180 ports on their edges, 8093 scan flip-flops on 9 chains, signals up to Metal5
   PASS floorplan all: utilization 53.92 %, die 2033.28 x 1459.08 um (aspect 1.394), core aspect 1.397; die of base, eco, fast equal to the floorplan's
   PASS scan base: 9 of 9 chains flushed, 8093 flip-flops on chains, 1232 shift cycles, 0 trace errors
   PASS reset base: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release
   PASS clocks base: clk 7789 sinks (6 SRAM clock pins) insertion 1.989 ns skew 0.524 ns; pclk 310 sinks (0 SRAM clock pins) insertion 0.792 ns skew 0.044 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS scan eco: 9 of 9 chains flushed, 8093 flip-flops on chains, 1232 shift cycles, 0 trace errors
   PASS reset eco: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release
   PASS clocks eco: clk 7789 sinks (6 SRAM clock pins) insertion 1.989 ns skew 0.524 ns; pclk 310 sinks (0 SRAM clock pins) insertion 0.792 ns skew 0.044 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS scan fast: 9 of 9 chains flushed, 8093 flip-flops on chains, 1232 shift cycles, 0 trace errors
   PASS reset fast: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release
   PASS clocks fast: clk 7789 sinks (6 SRAM clock pins) insertion 1.989 ns skew 0.524 ns; pclk 310 sinks (0 SRAM clock pins) insertion 0.792 ns skew 0.044 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS resets all: reports of base eco fast written (runs/reset_trees.txt)
   PASS negative-scan: the check failed as expected: FAIL scan base: 8 of 9 chains flushed, 7608 flip-flops on chains, 1232 shift cycles, 12 trace errors; chains failing the flush: 3; chain 3: 0 continuations after u_axis.m_axis_tdata[13]$_DFFE_PP_ (nothing)
   PASS negative-reset: the check failed as expected: FAIL reset rtl: unknown after reset: irq (3 output-reset pairs of 45)
   PASS negative-clocks: the check failed as expected: FAIL clocks negative: clk insertion delay 3.241 ns is over 2.70 ns; clk skew 1.780 ns is over 0.60 ns; BIN1: a capture register is clocked 1.470 ns before the macro
   PASS negative-floorplan: the check failed as expected: FAIL floorplan negative: utilization 55.92 % is not 54 +- 0.5 %; die aspect 1.000 is not 1.4 +- 0.03; base die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um; eco die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um; fast die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um
   PASS negative-placed: the check failed as expected: FAIL placed negative: setting ddm_signal_layers Metal2-TopMetal1 reaches TopMetal1, above Metal5; CT1 is not flush with the south edge (40.00 um above it); row ROW_52 lies 0.00 um from CT1; row ROW_53 lies 0.00 um from CT1; row ROW_54 lies 0.00 um from CT1; 7 more rows within the keep-out; cell u_ctm._0426_ lies 0.00 um from CT1; cell u_ctm._0428_ lies 3.02 um from CT1; cell u_ctm._0431_ lies 3.02 um from CT1; 456 more cells within the keep-out; port irq is on the east edge, not north; APB port irq lies east of CT2's west edge; chain 6 mixes clocks: pclk 1, clk 972
   PASS negative-equiv: the check failed as expected: FAIL equiv_cts negative: bad.v: 2 of 2 checks not equivalent (netlist exit 1 in 0.9 s, rtl exit 2 in 101.8 s, total 103.2 s)

The verdict lines of the three sign-off runs, with their checks, are in
runs/signoff_base.txt, runs/signoff_eco.txt and runs/signoff_fast.txt; the reset report
is runs/reset_trees.txt.

3. Figures
==========

The table gives the main figures of the three revisions in this run (sign-off's
report.json of each; runs/signoff.csv).

====================  ==============  ==============  ==============
figure                base            eco             fast
====================  ==============  ==============  ==============
clk period (ns)       8.4268          8.1459          7.6368
setup slack (ns)      +0.576          +0.295          +0.282
hold slack (ns)       +0.032          +0.032          +0.056
placed cells          43,002          43,002          43,006
cell area (um2)       848,856         848,856         848,900
power (mW)            47.1            48.7            52.0
IR drop (%)           0.062           0.064           0.069
changed (%)                           0               0.0093
exceptions            62              62              62
excepted endpoints    2,991           2,991           2,991
====================  ==============  ==============  ==============

The base and eco figures equal those of release 1.0 (runs/records/signoff_release.rst)
but for the exception counts, which the reset-path constraints raised from 61 and 2,763;
the base GDS is byte-identical to release 1.0's (sha256 a7f1139e75f3cac4). The path
from ``u_rst_pclk.stage2`` through the clear of ``u_apb.ap_*`` into ``u_cfg_rx.hold``
has +4.840 ns (slow), +6.083 ns (typical) and +6.772 ns (fast) in all three revisions
(line 11347 of ``build/signoff_REV/timing/func/CORNER/sta.tsv``).

4. What changed since release 1.0
=================================

* The fast revision (doc/eco.rst, section 7): its configuration signoff/ddm_fast.toml,
  its round flow/eco/fast_round1.tcl on the ECO procedure now shared by both ECO
  revisions (flow/eco/eco.tcl), and its own checks. Round 1 gave the same result as in
  runs/records/fast_round1.rst: 4 added, 0 resized, 0 moved, 0 removed, 5 rewired;
  equivalent to the synthesized netlist and the RTL.
* The reset-path constraints in the functional mode of sign-off
  (constraints/ddm_func_resets.sdc; doc/crossings.rst, section 7).
* The reset report (``make report-resets``; doc/plan.rst, section 11.1).
* The eco revision's round 1 ran on the shared procedure and changed nothing, as
  before; its goal counts removed instances among the changed ones.

5. Hand-off views
=================

After the run, ``make views`` in the same clone built the views of the three revisions
and passed their checks: ``VIEWS PASS (23 checks)`` for base, eco and fast (12 s, 11 s
and 13 s of sessions).

6. Open
=======

Nothing failed. The weak points that stay are listed in the README: the reset
distribution, the grade's SRAM ceiling, hold margins, clock skew with the SRAM clock
pins, the size against the estimate.
