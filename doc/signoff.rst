.. ---------------------------------------------------------------------------
.. doc/signoff.rst: sign-off of both revisions and the own checks
.. ---------------------------------------------------------------------------

=============================================
Ledbury-DDM: sign-off of the two revisions
=============================================

1. Scope
========

One command, ``make signoff``, rebuilds both revisions from the committed files and
judges them: the base at 118.668 MHz and the eco revision at 122.76 MHz. It runs the
machine's ``signoff`` command on each revision, then the project's own checks, which
hold what ``signoff`` does not judge. Only SIGNOFF PASS for both revisions, with every
own check passing, signs the block off; ``make signoff`` exits non-zero otherwise.

2. Configurations
=================

Each revision has a configuration of its own, so that no run needs a setting on the
command line. Both include the locked limits and the shared settings, as the table
shows.

==========================  ==========================================================
file                        content
==========================  ==========================================================
signoff/ddm.limits.toml     the specification's limits and goals, locked, unchanged
signoff/common.toml         design, modes, SRAM views, files, scan, crossings, supply
                            feed points (written by ``make power-sources``)
signoff/ddm.toml            base: ``variant = "base"``, clk period 8.4268 ns
signoff/ddm_eco.toml        eco: ``variant = "eco"``, clk period 8.1459 ns, ``[frozen]``
                            against the base layout, the 4 % goal, the workload at the
                            eco period
signoff/pending             the open items, one row each (section 5)
==========================  ==========================================================

3. Steps of make signoff
========================

The steps run in the order of the table. Every step runs to its end even when an
earlier one missed, so that one run reports every miss; the summary of step 5 decides.

====  ===========================================  =========================================
step  what                                         output
====  ===========================================  =========================================
1     base flow: synthesis to GDS (``make flow``)  build/ddm/base/final.{odb,def,gds}
2     side by side: the whole sign-off of the      build/signoff_base, build/signoff_eco;
      base; the ECO rounds (``make eco``), then    logs in build/logs/
      the whole sign-off of the eco revision
3     own checks of both revisions (section 4)     build/own/REV/CHECK.txt
4     each own check on its bad input              build/own/negative/CHECK.txt
5     summary                                      build/signoff_summary.txt, and the
                                                   excerpt runs/signoff_summary.txt
====  ===========================================  =========================================

The parts of the run have targets of their own, listed in the table.

==========================  ===========================================================
target                      what
==========================  ===========================================================
``make signoff``            steps 1 to 5
``make signoff RECORD=1``   the same, with ``--record``: both sign-off runs write their
                            main figures into runs/signoff.csv; a run without it
                            compares its figures with that file (sign-off's record
                            check)
``make signoff-base``       the whole sign-off of the base alone (build/signoff_base)
``make signoff-eco``        the whole sign-off of the eco revision alone, after
                            ``make eco`` (build/signoff_eco)
``make own-checks``         the own checks of section 4
``make own-negative``       their negative tests
==========================  ===========================================================

4. Own checks
=============

The own checks hold the targets that ``signoff`` does not trace. Each is a make target
that writes a result file whose first line begins with PASS or FAIL and exits non-zero
on a miss or when it cannot run; each has a negative test that runs it on a bad input
and passes only if the check fails there with the expected message. The table lists
them; doc/checks.rst describes the layout checks in full.

=====================================  ================================================  ========================================
target                                 holds                                             negative test (bad input)
=====================================  ================================================  ========================================
``test-scan-base``, ``-eco``           every one of the nine chains shifts a pattern     ``negative-scan``: a netlist with one
                                       through in simulation of the routed netlist       chain link cut
                                       (tests/scan)
``test-reset-rtl``, ``-base``,         no control output (``m_axis_tvalid``,             ``negative-reset``: a copy of the RTL
``-eco``                               ``m_axis_tlast``, ``m_axis_tuser``, ``pready``,   with the ``irq`` driver cut
                                       ``pslverr``, ``irq``, ``scan_out[8:0]``) is
                                       unknown after ``rst_n``, ``presetn`` or both,
                                       four-state from an all-X start, on the RTL and
                                       on each routed netlist with the kit's cell
                                       models (tests/reset)
``check-clocks-base``, ``-eco``        clock insertion delay at most 2.7 ns and skew     ``negative-clocks``: delay cells in
                                       at most 0.6 ns at the slow corner over every      front of one SRAM clock pin
                                       clk and pclk sink, SRAM clock pins included
``check-floorplan``                    starting utilization 54 % in an outline of        ``negative-floorplan``: a square die
                                       about 1.4:1; both revisions keep that die         and extra cell area
``check-placed``                       the placed design and the flow's settings         ``negative-placed``: a macro moved, a
                                       against the floorplan and scan targets            pin on the wrong edge, a chain across
                                                                                         clocks, a layer setting above Metal5
``equiv-cts``                          the clock-tree stage's netlist equals the         ``negative-equiv``: one gate swapped
                                       synthesized netlist and the RTL with scan off
=====================================  ================================================  ========================================

5. Open items
=============

A miss stays visible. A failing sign-off check that is not yet met gets a row in
signoff/pending (``NAME:CHECK`` or ``NAME:CHECK:ITEM``, sign-off's own form); a failing
own check gets a row ``own:TARGET`` with its figure and reason. The summary prints the
row that each miss needs, and ``make signoff`` exits non-zero while any miss remains,
listed or not. Rows that start with ``tool:`` name a fault of the sign-off command
itself and the smaller check that stands in.

6. Continuous integration
=========================

CI runs ``make test`` on a clean checkout (.ci/run). It builds the flow through the
clock tree stage and runs: the model's tests, the unit tests, the block bench (in the
four-state simulator and in Verilator), sign-off's early checks of both
configurations on the clock-tree layout, the equivalence of that layout's netlist to
the RTL with scan off (``equiv-cts``), the placed-design check and its negative test
(``check-placed``, ``negative-placed``), and sign-off's design, bench, coverage and
mutants checks. The whole sign-offs run in ``make signoff`` only.
