.. ---------------------------------------------------------------------------
.. runs/records/signoff_release.rst: the clean make signoff of both revisions
.. ---------------------------------------------------------------------------

==============================================
Record: make signoff from a clean checkout
==============================================

1. Run
======

The run in the table below built both revisions from an empty build folder and judged
them with the machine's ``signoff`` command and the project's own checks.

================  ================================================================
item              value
================  ================================================================
command           ``make signoff`` (doc/signoff.rst)
checkout          a fresh clone of commit e7ab386; ``build/`` a link to a new,
                  empty folder under /var/cache
started, ended    2026-12-24 04:47 UTC, 2026-12-24 05:18 UTC (31 minutes of wall-clock time)
peak memory       5.9 GB (largest single process)
threads           flow 4; base sign-off ``-j 7`` beside the eco rounds ``-j 6`` and
                  the eco sign-off ``-j 7``
exit status       0
================  ================================================================

An earlier clean run of commit 7d02e77, made the same way, built the same layout: the
GDS of the base is byte-identical and every figure of both sign-off reports is equal.
Its own-check results and run times are the ones that doc/checks.rst,
doc/equivalence.rst, doc/integration.rst, doc/crossings.rst and tools/README.rst quote;
the commits between the two changed documents and the summary script only.

2. Summary lines
================

The summary (runs/signoff_summary.txt, written by tests/signoff_summary.py) as the run
printed it:

.. code-block:: text

   make signoff at commit e7ab386: PASS
   18 of 18 results passed

   SIGNOFF PASS ddm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ddm-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS reset rtl: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release
   PASS equiv_cts all: 7_cts.odb: equivalent to 1_synth.v and the RTL (netlist exit 0 in 0.7 s, rtl exit 0 in 5.0 s, total 6.3 s)
   PASS placed all: core aspect 1.397, 6 macros as planned, keep-out 10 um clear, 180 ports on their edges, 8093 scan flip-flops on 9 chains, signals up to Metal5
   PASS floorplan all: utilization 53.92 %, die 2033.28 x 1459.08 um (aspect 1.394), core aspect 1.397; die of base, eco equal to the floorplan's
   PASS scan base: 9 of 9 chains flushed, 8093 flip-flops on chains, 1232 shift cycles, 0 trace errors
   PASS reset base: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release
   PASS clocks base: clk 7789 sinks (6 SRAM clock pins) insertion 1.989 ns skew 0.524 ns; pclk 310 sinks (0 SRAM clock pins) insertion 0.792 ns skew 0.044 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS scan eco: 9 of 9 chains flushed, 8093 flip-flops on chains, 1232 shift cycles, 0 trace errors
   PASS reset eco: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release
   PASS clocks eco: clk 7789 sinks (6 SRAM clock pins) insertion 1.989 ns skew 0.524 ns; pclk 310 sinks (0 SRAM clock pins) insertion 0.792 ns skew 0.044 ns at the slow corner (limits 2.7 ns, 0.6 ns)
   PASS negative-scan: the check failed as expected: FAIL scan base: 8 of 9 chains flushed, 7608 flip-flops on chains, 1232 shift cycles, 12 trace errors; chains failing the flush: 3; chain 3: 0 continuations after u_axis.m_axis_tdata[13]$_DFFE_PP_ (nothing)
   PASS negative-reset: the check failed as expected: FAIL reset rtl: unknown after reset: irq (3 output-reset pairs of 45)
   PASS negative-clocks: the check failed as expected: FAIL clocks negative: clk insertion delay 3.241 ns is over 2.70 ns; clk skew 1.780 ns is over 0.60 ns; BIN1: a capture register is clocked 1.470 ns before the macro
   PASS negative-floorplan: the check failed as expected: FAIL floorplan negative: utilization 55.92 % is not 54 +- 0.5 %; die aspect 1.000 is not 1.4 +- 0.03; base die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um; eco die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x 1722.42 um
   PASS negative-placed: the check failed as expected: FAIL placed negative: setting ddm_signal_layers Metal2-TopMetal1 reaches TopMetal1, above Metal5; CT1 is not flush with the south edge (40.00 um above it); row ROW_52 lies 0.00 um from CT1; row ROW_53 lies 0.00 um from CT1; row ROW_54 lies 0.00 um from CT1; 7 more rows within the keep-out; cell u_ctm._0426_ lies 0.00 um from CT1; cell u_ctm._0428_ lies 3.02 um from CT1; cell u_ctm._0431_ lies 3.02 um from CT1; 456 more cells within the keep-out; port irq is on the east edge, not north; APB port irq lies east of CT2's west edge; chain 6 mixes clocks: pclk 1, clk 972
   PASS negative-equiv: the check failed as expected: FAIL equiv_cts negative: bad.v: 2 of 2 checks not equivalent (netlist exit 1 in 1.1 s, rtl exit 2 in 102.8 s, total 104.5 s)

The verdict lines of the two sign-off runs, with their checks, are in
runs/signoff_base.txt and runs/signoff_eco.txt.

3. Figures
==========

The table sets the figures of this run beside those of the previous signed-off
layouts (base bd2d2d6, eco db8b7e2; runs/signoff.csv as committed then).

=================  ================  ================  ================  ================
figure             base, before      base, release     eco, before       eco, release
=================  ================  ================  ================  ================
setup slack (ns)   +0.496            +0.576            +0.215            +0.295          
hold slack (ns)    +0.045            +0.032            +0.045            +0.032          
placed cells       44,285            43,002            44,285            43,002          
cell area (um2)    860,060           848,856           860,060           848,856         
power (mW)         48.1              47.1              49.8              48.7            
IR drop (%)        0.066             0.062             0.068             0.064           
=================  ================  ================  ================  ================

4. What changed since the previous sign-off
===========================================

* RTL: ``m_axis_tlast`` and ``m_axis_tuser`` are reset to 0 (doc/plan.rst, section 9),
  as the four-state reset check asked.
* Scan: each ``scan_out`` port is driven through an AND gate with ``scan_en`` and a
  buffer, so that it reads 0 outside scan shift (flow/scan_stitch.tcl); the chains end on
  registers without reset.
* Flow: the die is fixed at the frozen outline; constant inputs share tie cells; the
  constant on the reset pins of registers without reset is no longer buffered
  (runs/records/cell_growth.rst).
* ECO round: a net whose wires a hold repair removed, with no change kept, is routed
  again. In this run round 1 tried hold repair (worst hold 0.018 ns against its
  trigger of 0.02 ns), found no room for hold cells beside the stream outputs, kept no
  change, and routed 1 net again.

5. Negative tests
=================

Each own check ran on its bad input in the same run (``make own-negative``) and failed
with the message that its negative test expects; the summary lines of section 2 beginning
``PASS negative-`` quote each check's FAIL line. doc/checks.rst and doc/signoff.rst give
the bad inputs.

6. Hand-off views
=================

After the run, ``make views`` in the same clone built the views of both revisions and
passed their checks: ``VIEWS PASS (23 checks)`` for base and for eco.

7. Open
========

Nothing failed. The weak points that stay are listed in the README: hold margin, clock
skew with the SRAM clock pins, the size against the estimate.
