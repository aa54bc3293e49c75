.. ---------------------------------------------------------------------------
.. doc/signoff.rst: sign-off of the fifteen revisions and the own checks
.. ---------------------------------------------------------------------------

===============================================
Ledbury-DDM: sign-off of the fifteen revisions
===============================================

1. Scope
========

One command, ``make signoff``, rebuilds the fifteen revisions of the two products
from the committed files and judges them. Six are revisions of ``ddm`` (48 lags): the first
stepping's base at 118.668 MHz, eco revision at 122.76 MHz and fast revision (the speed
grade) at 130.944 MHz, and stepping m1's base_m1, eco_m1 and fast_m1 at the same
periods, each made from its start by a metal-only change (doc/plan.rst, section 13).
Two are revisions of the 64-lag derivative ``ddm64`` (doc/plan.rst, section 14):
ddm64_base at 118.668 MHz and ddm64_eco at 122.76 MHz, made from the routed ddm64_base
by timing ECO rounds. Five are stepping m2 (doc/plan.rst, section 15), made by a
metal-only change from base_m1, eco_m1, fast_m1, ddm64_base and ddm64_eco: base_m2,
eco_m2, fast_m2, ddm64_base_m2 and ddm64_eco_m2. Two are stepping lp (doc/plan.rst,
section 16), a new layout of ``ddm`` with stepping m2's function and clock gates in
place of holds: base_lp at 118.668 MHz, laid out anew in base_m2's outline and pins,
and eco_lp at 122.76 MHz, made from the routed base_lp by timing ECO rounds. The
command runs the machine's ``signoff`` command on each revision, then the project's own
checks, which hold what ``signoff`` does not judge. Only SIGNOFF PASS for all fifteen
revisions, with every own check and every views check passing, signs both products off;
``make signoff`` exits non-zero otherwise.

2. Configurations
=================

Each revision has a configuration of its own, so that no run needs a setting on the
command line. Each includes its product's locked limits, the shared settings and its
product's supply feed points, as the table shows. Each names its own design file
(``design``) and reference netlist (``[files] synth``), since an included file cannot be
overridden (DR-19); for the same reason the feed points, which follow each product's
layout, stand in a file per product (DR-24).

==========================  ==========================================================
file                        content
==========================  ==========================================================
signoff/ddm.limits.toml     the specification's limits and goals, locked, unchanged
signoff/ddm64.limits.toml   the same limits for level ddm64, locked
signoff/common.toml         modes, SRAM views, layout files, scan, crossings
signoff/crossings_m2.toml   the crossing that stepping m2's function adds (the
                            ``clk`` reset copy into the clears of ``clk_up``'s
                            synchronizer), included by the five m2 configurations
                            and both of stepping lp; an entry that matches no
                            crossing fails, so the others leave it out
signoff/ddm_supply.toml     the supply feed points of the ``ddm`` layout (written by
                            ``make power-sources``), included by every ``ddm``
                            configuration
signoff/ddm64_supply.toml   those of the ``ddm64`` layout, included by its
                            configurations
signoff/ddm.toml            base: design.json, build/ddm/1_synth.v,
                            ``variant = "base"``, clk period 8.4268 ns, the
                            committed views under ``[[rebuilt]]``
signoff/ddm_eco.toml        eco: ``variant = "eco"``, clk period 8.1459 ns, ``[frozen]``
                            against the base layout, the 4 % goal, the workload at the
                            eco period, the committed views under ``[[rebuilt]]``
signoff/ddm_fast.toml       fast: ``variant = "fast"``, clk period 7.6368 ns, the same
                            settings as eco at its own period
signoff/ddm_base_m1.toml,   stepping m1 on base, eco and fast: design_m1.json,
signoff/ddm_eco_m1.toml,    build/ddm_m1/1_synth.v, ``variant = "REV_m1"``, the
signoff/ddm_fast_m1.toml    start's period, ``[frozen]`` with ``base_layers``,
                            ``pins``, ``outline`` and ``clock_tree`` against the
                            start's layout, the workload at the period, the committed
                            views under ``[[rebuilt]]``
signoff/ddm64.toml          ddm64_base, name ``ddm64-base``: design_ddm64.json,
                            build/ddm64/1_synth.v, level ``ddm64``, ``variant =
                            "base"``, clk period 8.4268 ns, the committed views under
                            ``[[rebuilt]]``
signoff/ddm64_eco.toml      ddm64_eco, name ``ddm64-eco``: clk period 8.1459 ns,
                            ``[frozen]`` against the routed ddm64_base layout, the 4 %
                            goal, the committed views under ``[[rebuilt]]``
signoff/ddm_base_m2.toml,   stepping m2 on base_m1, eco_m1 and fast_m1:
signoff/ddm_eco_m2.toml,    design_m2.json, build/ddm_m2/1_synth.v, variant REV_m2,
signoff/ddm_fast_m2.toml    the start's period, ``[frozen]`` as in stepping m1
                            against the m1 layout, the committed views
signoff/ddm64_base_m2.toml  stepping m2 on ddm64_base and ddm64_eco:
and ddm64_eco_m2.toml       design_ddm64_m2.json, build/ddm64_m2/1_synth.v, ``[frozen]``
                            against the start's layout, the committed views
signoff/ddm_base_lp.toml    base_lp, name ``ddm-base-lp``: design_lp.json,
                            build/ddm_lp/1_synth.v, level ``ddm_lp``, ``variant =
                            "base"``, clk period 8.4268 ns, ``[frozen]`` with ``pins``
                            and ``outline`` against base_m2's layout
                            (build/ddm/base_m2/final.def), the goal ``power_mw`` at
                            most 42.93 mW, the committed views under ``[[rebuilt]]``
signoff/ddm_eco_lp.toml     eco_lp, name ``ddm-eco-lp``: ``variant = "eco"``, clk
                            period 8.1459 ns, ``[frozen]`` with ``logic``, ``pins``,
                            ``outline``, ``clock_tree`` and ``placement`` against the
                            routed base_lp layout (build/ddm_lp/base/final.def), the
                            4 % goal, the goal ``power_mw`` at most 44.40 mW, the
                            workload at the eco period, the committed views under
                            ``[[rebuilt]]``
signoff/pending             the open items, one row each (section 5)
==========================  ==========================================================

The power goals of the two lp configurations lie 10 % below the power of base_m2
(47.70 mW) and eco_m2 (49.33 mW) at the workload in the release 5.0 run.

3. Steps of make signoff
========================

The steps run in the order of the table, and steps with the same number run side by
side (section 3.1). Every step after ``ddm``'s flow runs to its end even when an
earlier one missed, so that one run reports every miss; the summary of step 7 decides.
A whole sign-off whose layout or views could not be built does not start and leaves no
verdict, which the summary counts as a miss; ``make signoff`` first removes the
sign-off logs and views results of an earlier run, so that none of their verdicts is
read.

====  ===========================================  =========================================
step  what                                         output
====  ===========================================  =========================================
1     ``ddm``'s flow: synthesis to GDS (``make     build/ddm/base/final.{odb,def,gds}
      flow``)
2a    the ECO rounds of eco and of fast, side by   build/ddm/eco/final.{odb,def,gds},
      side (the layouts of ``make eco`` and        build/ddm/fast/final.{odb,def,gds},
      ``make fast``), then the metal-only change   build/ddm/REV_m1/final.{odb,def,gds}
      of stepping m1 on each start (``make m1``,
      doc/eco.rst, section 11)
2b    the derivative's flow (``make PRODUCT=ddm64  build/ddm64/base/final.{odb,def,gds},
      flow``), then its ECO round on its routed    build/ddm64/eco/final.{odb,def,gds}
      base (the layout of ``make PRODUCT=ddm64
      eco``)
2c    stepping lp's flow (``make STEPPING=lp       build/ddm_lp/base/final.{odb,def,gds},
      flow``), then its ECO round on the routed    build/ddm_lp/eco/final.{odb,def,gds},
      base_lp (the layout of ``make STEPPING=lp    runs/lp/eco_exposure.txt
      eco``, doc/eco.rst, section 14) and the
      ECO exposure report of base_lp
3     once 2a and 2b are done, the metal-only      build/ddm/REV_m2/ and
      change of stepping m2 on each start, three   build/ddm64/REV_m2/
      side by side (``make m2``, doc/eco.rst,
      section 13)
4a    the views of the fifteen revisions with      build/views/REV/
      their checks (``make views``,
      doc/integration.rst, section 11)
4b    the whole sign-offs, in the order of the     build/signoff_REV; logs in
      summary: base, eco, fast, base_m1, eco_m1,   build/logs/
      fast_m1, ddm64_base, ddm64_eco, the five m2
      revisions, base_lp and eco_lp, each after
      its revision's views; their rebuilt check
      compares the committed views in
      views/REV/ with the ones of step 4a, and
      the GDS, netlist and SPEF by the sums in
      sha256.txt
5     own checks of both products (section 4)      build/own/REV/CHECK.txt and
      and the reset reports (section 4.1)          build/own/ddm64_REV/CHECK.txt
6     each own check on its bad input, and the     build/own/negative/CHECK.txt,
      views checks on broken copies of the base    build/views/negative/result.txt,
      views of each product (``make                build/views/negative_ddm64/result.txt
      views-negative``, ``make
      views-negative-ddm64``)
7     summary: the fifteen verdicts, the views     build/signoff_summary.txt, and the
      checks of each revision, the own checks      excerpt runs/signoff_summary.txt
      and the negative tests, each a result
====  ===========================================  =========================================

``make signoff`` never writes ``views/``: ``make views-commit`` renews the committed
views, and they are committed whenever a layout changes (doc/integration.rst,
section 11.5).

The parts of the run have targets of their own, listed in the table.

====================================  =======================================================
target                                what
====================================  =======================================================
``make signoff``                      steps 1 to 7
``make signoff RECORD=1``             the same, with ``--record``: the sign-off runs write
                                      their main figures into runs/signoff.csv; a run without
                                      it compares its figures with that file (sign-off's
                                      record check); the whole sign-offs run one at a time
``make signoff SIGNOFF_PARALLEL=1``   steps 1 to 7 with the whole sign-offs one at a time,
                                      each with every core
``make signoff-base``                 the whole sign-off of the base alone
                                      (build/signoff_base), after ``make flow`` and
                                      ``make views-base``
``make signoff-eco``                  the whole sign-off of the eco revision alone, after
                                      ``make eco`` and ``make views-eco`` (build/signoff_eco)
``make signoff-fast``                 the same for the fast revision, after ``make fast`` and
                                      ``make views-fast`` (build/signoff_fast)
``make signoff-REV_m1``               the same for an m1 revision, after ``make m1-REV`` and
                                      ``make views-REV_m1`` (build/signoff_REV_m1)
``make signoff-ddm64_base``           the same for ddm64_base, after
                                      ``make PRODUCT=ddm64 flow`` and
                                      ``make views-ddm64_base`` (build/signoff_ddm64_base)
``make signoff-ddm64_eco``            the same for ddm64_eco, after its ECO round and
                                      ``make views-ddm64_eco`` (build/signoff_ddm64_eco)
``make signoff-base_lp``              the same for base_lp, after ``make STEPPING=lp flow``
                                      and ``make views-base_lp`` (build/signoff_base_lp)
``make signoff-eco_lp``               the same for eco_lp, after ``make STEPPING=lp eco`` and
                                      ``make views-eco_lp`` (build/signoff_eco_lp)
``make own-checks``                   the own checks of section 4, of both products
``make own-negative``                 their negative tests
====================================  =======================================================

The figures of the whole sign-offs of both products, and the time of ``make
signoff``, are in doc/release.rst and the README, each with the run that gave it.

3.1 Parallel steps
------------------

In release 5.0 the whole sign-offs ran one at a time, at ``-j 12``, once every layout
and every view had been built. That run of ``make signoff`` took 183 minutes for
thirteen revisions on the build machine (15 cores, 47 GB) and 349 minutes on a slower
machine, and fifteen whole sign-offs in a row would have taken too long. The
independent steps now run side by side. A whole sign-off of base_m2 at ``-j 5`` in a
working build peaked at 13.8 GB, the summed resident size of its processes, so three
side by side stay within 47 GB.

The make variables of ``mk/signoff.mk`` set how many steps run at once. The table gives
their defaults.

===========================  ==========================  ===================================
variable                     default                     what runs side by side
===========================  ==========================  ===================================
``SIGNOFF_BUILD_PARALLEL``   3                           the layout steps 2a, 2b, 2c and 3
``SIGNOFF_ROUND_JOBS``       2                           the rounds of eco and fast (2a)
``SIGNOFF_M1_JOBS``           3                           the three m1 changes (2a)
``SIGNOFF_M2_JOBS``           3                           the m2 changes, three at a time (3)
``SIGNOFF_PARALLEL``         3, and 1 with ``RECORD=1``  views and whole sign-offs (4a, 4b)
``SIGNOFF_JOBS``             the cores (``nproc``)       the ``-j`` of each whole sign-off
                             over ``SIGNOFF_PARALLEL``,
                             5 on 15 cores
``SIGNOFF_OWN_PARALLEL``     3                           own checks (5), and the negative
                                                         tests with the views' negative
                                                         tests (6)
===========================  ==========================  ===================================

Each layout step keeps its own pinned threads (a flow runs one stage at a time at four
threads, and each metal-only change at four), so that its layout does not change when
it is built beside others. The m2 changes wait for the m1 changes and the derivative's
round, and can run beside stepping lp's flow. A run with ``RECORD=1`` rewrites
runs/signoff.csv, so its whole sign-offs run one at a time. ``SIGNOFF_PARALLEL=1`` does
the same without ``--record``. No own check shares an output folder with another, so
their order within steps 5 and 6 does not matter.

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
``test-scan-base``, ``-eco``,          every one of the nine chains shifts a pattern     ``negative-scan``: a netlist with one
``-fast``                              through in simulation of the routed netlist       chain link cut
                                       (tests/scan)
``test-reset-rtl``, ``-base``,         no control output (``m_axis_tvalid``,             ``negative-reset``: a copy of the RTL
``-eco``, ``-fast``                    ``m_axis_tlast``, ``m_axis_tuser``, ``pready``,   with the ``irq`` driver cut
                                       ``pslverr``, ``irq``, ``scan_out[8:0]``) is
                                       unknown after ``rst_n``, ``presetn`` or both,
                                       four-state from an all-X start, on the RTL and
                                       on each routed netlist with the kit's cell
                                       models (tests/reset)
``check-clocks-base``, ``-eco``,       clock insertion delay at most 2.7 ns and skew     ``negative-clocks``: delay cells in
``-fast``                              at most 0.6 ns at the slow corner over every      front of one SRAM clock pin
                                       clk and pclk sink, SRAM clock pins included
``check-floorplan``                    starting utilization 54 % in an outline of        ``negative-floorplan``: a square die
                                       about 1.4:1; every revision keeps that die        and extra cell area
``check-placed``                       the placed design and the flow's settings         ``negative-placed``: a macro moved, a
                                       against the floorplan and scan targets            pin on the wrong edge, a chain across
                                                                                         clocks, a layer setting above Metal5
``equiv-cts``                          the clock-tree stage's netlist equals the         ``negative-equiv``: one gate swapped;
                                       synthesized netlist and the RTL with scan off;    ``negative-equiv-spare``: a spare
                                       unread registers only under ``spare_*``           flip-flop read by a functional gate;
                                                                                         ``negative-equiv-spare-gate``: a spare
                                                                                         gate wired into a functional net;
                                                                                         ``negative-equiv-unpaired``: an extra
                                                                                         register not named ``spare_*``
(the four-state reset check above)     every spare flip-flop holds 0 after its           ``negative-reset-spare``: a spare's
                                       domain's reset                                    reset on the other domain's tree
(the metal-only mode, doc/eco.rst)     refuses an edit that adds, moves or resizes       ``negative-metal``: a resize and an
                                       a cell                                            added buffer
(the metal-only mode, DR-20)           refuses a change to a used spare flip-flop's      ``negative-m1-scd``: the used spare's
                                       CLK, RESET_B, SCE, SCD or scan link               SCD moved
``check-synth-sha256``                 the RTL without ``DDM_M1`` synthesizes to         ``negative-synth-sha256``: a copy with
                                       release 2.0's netlist (its sha256)                one cell changed
``check-equiv-m1-REV``                 an m1 layout equals build/ddm_m1/1_synth.v and    ``negative-equiv-m1-unlisted``: an
                                       the m1 RTL; 44 spares unread, the used one        unlisted spare read;
                                       paired by the change's list (DR-17)               ``negative-equiv-m1-golden``: base_m1
                                                                                         against the first stepping's netlist
``check-placed-m1-REV``                the used spares are exactly the change's list;    ``negative-placed-m1``: an unlisted
                                       every other spare tied and open (DR-18)           spare off its tie
``check-masks-m1-REV``                 the GDS layers below Metal1 equal the start's     ``negative-masks``: one cell moved
                                       (an XOR with no difference)
``test-scan-REV_m1``,                  scan flush, four-state reset (the used spare a    the negative tests of the first
``test-reset-REV_m1``,                 functional register, 0 after reset) and clocks    stepping's checks above
``check-clocks-REV_m1``                of each m1 revision
``check-m1-timing-REV_m1``             clk setup and hold within 2 % of the period of    ``negative-m1-timing``: base_m1 against
                                       the start's; the changed pclk paths within the    the fast layout as its start (clk
                                                                                         setup 0.20 ns apart, over the bound)
                                       APB budgets, hold at the fast corner
=====================================  ================================================  ========================================

The derivative's own checks are ``ddm``'s, run on its layouts with its settings
(doc/checks.rst, section 11), each with a negative test made from the derivative's own
database; the table lists them, REV being ``base`` or ``eco``. The check of the m1
reference netlist belongs with them, since the derivative's define must leave stepping
m1 as released; it runs in ``make test``.

==================================  ================================================  ==================================
target                              holds                                             negative test
==================================  ================================================  ==================================
``equiv-cts-ddm64``                 the derivative's clock-tree netlist equals its    ``negative-equiv-ddm64``
                                    synthesized netlist and the RTL of
                                    ``design_ddm64.json``; 48 spare registers unread
``check-placed-ddm64``              its placed design and settings                    ``negative-placed-ddm64``
``check-floorplan-ddm64``           54 % +- 0.5 % at about 1.4:1; both revisions      ``negative-floorplan-ddm64``
                                    keep the die
``check-clocks-ddm64_REV``          insertion delay and skew at the slow corner       ``negative-clocks-ddm64``
``test-scan-ddm64_REV``             scan flush through the nine chains                ``negative-scan-ddm64``
``test-reset-rtl-ddm64``            four-state reset check of the derivative's RTL    ``negative-reset-ddm64``
``test-reset-ddm64_REV``            the same on each routed netlist, spares included  ``negative-reset-spare-ddm64``
``report-resets-ddm64``             the reset reports of both revisions written       (section 4.1)
``check-synth-m1-sha256``           the RTL with ``DDM_M1`` alone synthesizes to      ``negative-synth-m1-sha256``
                                    release 3.0's m1 reference netlist
``test-reset-length``,              each reset at its minimum length, alone and       ``negative-reset-length``
``test-reset-length-ddm64``         together, from random start states, in each
                                    cycle of three transfers between the clocks,
                                    on the m1 and the 64-lag RTL (doc/checks.rst)
==================================  ================================================  ==================================

The own checks of stepping lp (``mk/lp_checks.mk``, ``mk/lp_equiv.mk``) are those of a
base for base_lp and those of an ECO revision for eco_lp, run on the lp layouts in
build/ddm_lp with the lp design file and scan record. The proof that lp has m2's function
and the sums of both m2 reference netlists, which the lp define must leave as released,
belong with them. The table lists them, REV being ``base_lp`` or ``eco_lp``, and
doc/checks.rst, section 14, gives their results.

==================================  ================================================  ==================================
target                              holds                                             negative test
==================================  ================================================  ==================================
``equiv-cts-lp``                    the lp clock-tree netlist equals its synthesized  ``negative-equiv-lp``
                                    netlist and the RTL of ``design_lp.json``; 45
                                    spare registers unread
``check-placed-lp``                 its placed design, spare groups and settings      ``negative-placed-lp``
``check-floorplan-lp``              54 % +- 0.5 % at about 1.4:1; both revisions      ``negative-floorplan-lp``
                                    keep the die
``check-clocks-REV``                insertion delay and skew at the slow corner       ``negative-clocks-lp``
``test-scan-REV``                   scan flush through the nine chains                ``negative-scan-lp``
``test-reset-lp_rtl``               four-state reset check of the lp RTL              ``negative-reset`` (first
                                                                                      stepping)
``test-reset-REV``                  the same on each routed netlist, spares included  ``negative-reset-spare`` (first
                                                                                      stepping)
``report-resets-lp``                the reset reports of both revisions written       (section 4.1)
``check-equiv-lp-m2``               the lp reference netlist equals the m2 reference  ``negative-equiv-lp-m2``,
                                    netlist register to register, clock gates taken   ``negative-equiv-lp-m2-borrow``
                                    as enables
``check-synth-m2-sha256``           the RTL with ``DDM_M2`` synthesizes to release    ``negative-synth-m2-sha256``
                                    5.0's m2 reference netlist
``check-synth-ddm64-m2-sha256``     the RTL with ``DDM_LAGS64`` and ``DDM_M2``        ``negative-synth-ddm64-m2-sha256``
                                    synthesizes to release 5.0's ``ddm64`` m2
                                    reference netlist
==================================  ================================================  ==================================

The power reports of stepping lp (``make report-power-REV``, doc/checks.rst, section
14.4) read the per-instance power of the whole sign-offs. They are made after ``make
signoff``, and neither they nor ``negative-power-report`` are part of it.

4.1 Reset report
----------------

``make report-resets`` (mk/resets.mk, flow/reset_trees.tcl) reports each routed
revision's reset distribution with the parasitics of its whole sign-off: per reset
tree and corner, the sinks, the depth, the spread of the release's arrival, the
recovery and removal slack and the deepest and latest chains, in
build/own/REV/reset_trees.txt and, for the six ``ddm`` revisions, runs/reset_trees.txt;
``make report-resets-ddm64`` does the same for ddm64_base and ddm64_eco into
runs/ddm64/reset_trees.txt (result line in build/own/ddm64/resets.txt), and ``make
report-resets-lp`` for base_lp and eco_lp into runs/lp/reset_trees.txt (result line in
build/own/lp/resets.txt). In the revisions with stepping m2's function (the m2 and lp
revisions, whose rules set ``DDM_RESET_FALL=1``) each corner's session also follows the
clear arcs of ``u_rst_clk`` and ``u_cdc.u_clk_up`` alone and gives the longest path from
``rst_n`` to ``pslverr`` through them, the fall of ``rst_n`` that doc/interface.rst,
section 9.2, adds to ``pslverr``'s budget; the session fails if there is no such path.
A tree whose root is a gate (the clear of ``clk_up``) is reported without a clock pin.
It judges no slack (sign-off's slack check does); its result
line in build/own/all/resets.txt is PASS when every report was written and FAIL when
one could not be (a missing or other layout's parasitics, no tree, a failed corner
session). A stale parasitics folder was
seen to fail it ("holds 44735 nets and leaves 41077 of the 43452 loaded nets ...
without parasitics").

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

CI runs ``make test`` on a clean checkout (.ci/run). It installs the packages it uses,
and a failed install fails the run; it builds in a new, empty folder under /var/cache
for each run (build/ links to it), removed when the tests pass and kept when they fail,
so that no run starts from another's results. It builds ``ddm``'s flow through
the clock tree stage and runs: the check of the first stepping's netlist against
release 2.0's and its negative test, sign-off's design, bench, coverage and mutants
checks of stepping m1 (``test-function-m1``) and the m1 same-cycle negative test
(``negative-m1-meet``), the model's tests, the unit tests, the block bench (in the
four-state simulator and in Verilator), sign-off's early checks of the three
configurations on the clock-tree layout, the equivalence of that layout's netlist to
the RTL with scan off (``equiv-cts``), the placed-design check and its negative test
(``check-placed``, ``negative-placed``), and sign-off's design, bench, coverage and
mutants checks.

For the derivative (DR-23) it adds ``test-ddm64``: sign-off's design, bench, coverage
and mutants checks of ``signoff/ddm64.toml`` (``test-function-ddm64``), the
derivative's flow through the clock tree stage (``make PRODUCT=ddm64 cts``) with the
equivalence of its netlist (``equiv-cts-ddm64``), the placed-design check and its
negative test (``check-placed-ddm64``, ``negative-placed-ddm64``), and sign-off's early
checks of both derivative configurations on that layout. It also runs the check of the
m1 reference netlist against release 3.0's and its negative test
(``check-synth-m1-sha256``, ``negative-synth-m1-sha256``).

For stepping m2 it runs the derivative's m2 function set (``test-function-ddm64-m2``:
sign-off's design, bench, coverage and mutants checks of ``signoff/ddm64_base_m2.toml``
and the E1 drain probe), the E2 checks of both m2 RTLs with their negative test, the
reset length checks of both m2 RTLs beside that of the m1 RTL (``test-reset-length``),
and the reproductions of E1 and E2 on the released RTL (``errata-e1-m1``,
``errata-e2-m1``).

``make test`` thus holds all five released reference netlists by their sha256, each
with its negative test on a copy with one cell changed. The table lists them.

================================  ================================================  =======
target                            reference netlist                                 release
================================  ================================================  =======
``check-synth-sha256``            the first stepping's (``build/ddm/1_synth.v``)    2.0
``check-synth-m1-sha256``         stepping m1's (``build/ddm_m1/1_synth.v``)        3.0
``check-synth-ddm64-sha256``      the derivative's (``build/ddm64/1_synth.v``)      4.0
``check-synth-ddm64-m2-sha256``   the derivative's stepping m2                      5.0
                                  (``build/ddm64_m2/1_synth.v``)
``check-synth-m2-sha256``         stepping m2's (``build/ddm_m2/1_synth.v``), in    5.0
                                  the lp group (section 6.1)
================================  ================================================  =======

6.1 Stepping lp in CI
---------------------

CI runs stepping lp's function set in place of ``ddm``'s m2 set (DR-40). ``ddm``'s m2
set (``test-function-m2``: sign-off's design, bench, coverage and mutants checks of
``signoff/ddm_base_m2.toml`` and the E1 drain probe) no longer runs in CI, and ``make
signoff`` keeps its bench, coverage and mutants checks in base_m2's whole sign-off. The
lp RTL is held to m2's function instead by the lp-to-m2 proof, and the m2 RTL to
release 5.0 by the sum of its reference netlist. The lp group holds:

* the sum of ``ddm``'s m2 reference netlist and its negative test
  (``check-synth-m2-sha256``, ``negative-synth-m2-sha256``);
* the lp function set (``test-function-lp``): sign-off's design, bench, coverage and
  mutants checks of ``signoff/ddm_base_lp.toml`` and the E1 drain probe on
  ``design_lp.json``;
* lp's flow through the clock tree stage (``make STEPPING=lp cts``) with sign-off's early
  checks of both lp configurations on that layout (``test-early-lp``), the equivalence of
  its netlist (``equiv-cts-lp``), and the placed-design check and its negative test
  (``check-placed-lp``, ``negative-placed-lp``);
* the lp-to-m2 proof and its negative test without ``first`` (``check-equiv-lp-m2``,
  ``negative-equiv-lp-m2``). The copy without the sign term
  (``negative-equiv-lp-m2-borrow``) runs in ``make signoff`` only.

The lp group shares no build folder, netlist or result with the others, so ``make test``
runs it in a make of its own beside them, to keep CI within its aim of 20 minutes. Its
output goes to build/logs/test_lp.log, which ``make test`` prints after the other
group's, and ``make test`` fails if either group fails. Each group keeps its own order.

A clean dry run of CI on a working copy, before the release, took 1,109 s of the
1,200 s aim. The time of the release commit's dry run is in the README, with the run
that measured it. The whole sign-offs run in ``make signoff`` only.
