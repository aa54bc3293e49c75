.. ---------------------------------------------------------------------------
.. doc/release.rst: release 6.1 of Ledbury-DDM, revision by revision
.. ---------------------------------------------------------------------------

=====================================
Ledbury-DDM: release 6.1
=====================================

1. Content
==========

Release 6.1 ships two products of the delay-Doppler map correlator in fifteen
revisions. ``ddm`` has 48 lags and eleven revisions: the first stepping's base (``clk``
at 118.668 MHz, 8.4268 ns), eco (122.76 MHz, 8.1459 ns) and the speed grade fast
(130.944 MHz, 7.6368 ns), stepping m1 of each (base_m1, eco_m1, fast_m1) and stepping m2
of each (base_m2, eco_m2, fast_m2), both steppings made in the metal layers alone, and
stepping lp's base_lp and eco_lp. ``ddm64`` has 64 lags and an outline of its own, in
four revisions: ddm64_base and ddm64_eco with stepping m1's function, and stepping m2 of
each (ddm64_base_m2, ddm64_eco_m2). Stepping m2 fixes errata E1 and E2 (section 10) and
is the stepping that a new chip takes. Stepping lp has stepping m2's function at every
port in every cycle and a new layout with clock gates in place of holds, and it draws
12.8 % less power at the workload. base_lp and eco_lp take the slots of base_m2 and
eco_m2 (doc/integration.rst, section 15). The table below gives where each revision
comes from.

===============  ======================================  ==============================================
revision         made by                                 document
===============  ======================================  ==============================================
base             the flow from the RTL (``make``)        doc/plan.rst, sections 5 to 12
eco              ECO round 1 on the routed base          doc/eco.rst, section 6
fast             ECO rounds 1 and 2 on the routed base   doc/eco.rst, section 7
base_m1,         the metal-only change of stepping m1    doc/eco.rst, section 11; doc/plan.rst,
eco_m1,          on base, eco and fast                   section 13
fast_m1
ddm64_base       the flow with ``PRODUCT=ddm64``         doc/plan.rst, section 14
ddm64_eco        ECO round 1 on the routed ddm64_base    doc/eco.rst, section 12
base_m2,         the metal-only change of stepping m2    doc/eco.rst, section 13; doc/plan.rst,
eco_m2,          on base_m1, eco_m1 and fast_m1          section 15
fast_m2
ddm64_base_m2,   the same change on ddm64_base and       doc/eco.rst, section 13; doc/plan.rst,
ddm64_eco_m2     ddm64_eco                               section 15
base_lp          the flow with ``STEPPING=lp`` from the  doc/plan.rst, section 16
                 lp RTL
eco_lp           ECO round 1 on the routed base_lp       doc/eco.rst, section 14
===============  ======================================  ==============================================

Against release 6.0 (commit 18fa7a2) the release mends the seven revisions with
stepping m2's function in both products. The ``clk`` domain's reset now also clears the
``pclk`` side's copy of it (``u_cdc.u_clk_up``), so that a START or STOP whose access
phase ends at the first or second ``pclk`` edge after ``rst_n`` falls is refused with
PSLVERR 1 and no effect, where release 6.0 accepted it and the reset lost it
(doc/interface.rst, section 9.2). The five m2 revisions take the mend in the metal
layers, from a spare ``nand2_1`` and ``inv_2`` each (doc/eco.rst, section 13.2), and
stepping lp is laid out again from its RTL, since its netlist changes with the synthesis.
The eight revisions of the first stepping, m1 and ``ddm64`` are release 6.0's: their
GDS, netlists and views are unchanged, and their three reference netlists keep their
sha256 (releases 2.0, 3.0 and 4.0). Both m2 reference netlists have new sums (release
6.1's, e03ea968 and fd81ecea). The flow's reset trees take a gate behind an odd number of
inverters (lp's new netlist has one), sign-off lists the new crossing for the seven
revisions (signoff/crossings_m2.toml), and the reset-tree report gives the fall of
``rst_n`` to ``pslverr`` through the clears (doc/crossings.rst, section 7). The E2 and
reset length checks hold the new rule, with eight new E2 cases and a third negative
input. runs/records/clk_up_clear.rst records the runs.

2. Release run
==============

The release commit is a4adeae. ``make signoff RELEASE=1`` ran on a clean clone of it,
with build/ a link to a new, empty folder under /var/cache and the locked limits beside
the clone, as a new user (an empty HOME, only PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE and
TERM set), 2026-12-26 13:25 to 16:02 UTC (157 minutes). No ``SIGNOFF_JOBS`` was given,
because the make shares the machine's cores between three whole sign-offs side by side.
It rebuilt both products' flows, the ECO rounds, the m1 and m2 changes, stepping lp's
flow and round and the views of the fifteen revisions. It then ran the fifteen whole
sign-offs with the release bars, every own check, each own check's negative test, the
views' negative tests of both products and the power reports (doc/signoff.rst, section
3). A CI dry run of the same commit ran beside it from 13:25 to 13:49. The record rows of
the seven mended revisions were written before the release commit, one ``signoff run
--record`` at a time. The record is runs/records/signoff_release_6_1.rst. Its summary
(runs/signoff_summary.txt) begins with these lines::

   make signoff at commit a4adeae: PASS
   182 of 182 results passed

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
   SIGNOFF PASS ddm-base-lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-eco-lp: 32 passed; not applicable: levels, faults

Each whole sign-off's excerpt is runs/signoff_REV.txt. The reset trees are in
runs/reset_trees.txt, runs/reset_trees_m2.txt, runs/lp/reset_trees.txt,
runs/ddm64/reset_trees.txt and runs/ddm64/reset_trees_m2.txt. The power reports of
base_m2, eco_m2, base_lp and eco_lp stand in runs/power/ (``make report-power-REV``),
with their comparison in runs/power/compare.txt (``make report-power-compare``).

3. ddm, first stepping
======================

The table gives the figures of base, eco and fast from the release 6.1 run, all equal to
release 6.0's (sign-off's report of each revision, build/signoff_REV/report.json, and the
own checks in build/own/REV/).

=====================================  ==================  ================  ================  ================
figure                                 limit               base              eco               fast
=====================================  ==================  ================  ================  ================
``clk`` period                         by revision         8.4268 ns         8.1459 ns         7.6368 ns
setup slack, slow corner with OCV      at least 0          +0.902 ns         +0.621 ns         +0.315 ns
hold slack, 50 ps uncertainty          at least 0          +0.047 ns         +0.047 ns         +0.047 ns
``pclk`` 50 MHz, scan shift 25 MHz     met                 met               met               met
port budgets                           4.1 / 3.3 / 8 ns    held              held              held
``clk`` insertion / skew (own)         2.7 / 0.6 ns        1.826 / 0.415 ns  the same tree     the same tree
``pclk`` insertion / skew (own)        2.7 / 0.6 ns        0.777 / 0.065 ns  the same tree     the same tree
reset recovery, ``clk`` reset          at least 0          +5.211 ns         +4.930 ns         +4.420 ns
static IR drop                         3 % a rail          0.061 %           0.063 %           0.067 %
power at the workload                  none                47.70 mW          49.32 mW          52.60 mW
placed cells, spare cells              about 32,000        43,466; 630       43,466; 630       43,468; 630
                                       (estimate)
drain of an integration                2,150 cycles        1,585 cycles      1,585 cycles      1,585 cycles
ECO changes                            4 % of instances    none              0 cells           2 added, 7
                                                                                               resized
                                                                                               (0.0207 %)
=====================================  ==================  ================  ================  ================

The three share the die, 2033.28 x 1459.08 um, at 54.21 % starting utilization with
the spare cells (own check check-floorplan), and the trees: the ``clk`` reset reaches
its pins through 4 cells, the latest 2.242 ns after its synchronizer, the ``pclk``
reset through 3 cells, 1.049 ns (runs/reset_trees.txt). 45 spare groups stand on a
200 um grid, 0.97 % of the placed cell area. The synthesized netlist has 36,663 cells
and is release 2.0's (sha256 cd5d66e3...9b26, own check check-synth-sha256).

4. ddm, stepping m1
===================

Each m1 revision is its start's routed layout with 13 spare cells rewired and 26 nets
routed again; no cell is added, moved, resized or removed (doc/eco.rst, section 11). The
table gives the figures that differ from the first stepping or that the change must
hold.

=====================================  ====================  ================  ================  ================
figure                                 limit                 base_m1           eco_m1            fast_m1
=====================================  ====================  ================  ================  ================
setup slack                            within 2 % of the     +0.902 ns         +0.621 ns         +0.315 ns
                                       start's period
``clk`` hold slack                     within 2 % of the     +0.047 ns         +0.047 ns         +0.047 ns
                                       start's
worst hold, all clocks                 at least 0            +0.015 ns         +0.015 ns         +0.015 ns
frozen base layers, pins, outline,     unchanged             kept              kept              kept
clock tree
masks below Metal1 (own)               equal to the start's  XOR empty         XOR empty         XOR empty
equivalence to the m1 netlist and RTL  equal                 pass              pass              pass
static IR drop; power                  3 % a rail            0.061 %;          0.063 %;          0.067 %;
                                                             47.70 mW          49.32 mW          52.60 mW
=====================================  ====================  ================  ================  ================

The figures are those of the release 6.1 run and equal release 6.0's. The worst hold of
the m1 revisions, +0.015 ns, is the changed ``pclk`` path from
``paddr[7]`` to ``u_apb.prdata_q[1]`` at the fast corner (doc/eco.rst, section 11.5).

5. ddm, stepping m2
===================

Each m2 revision is its m1 start's routed layout with 32 spare cells rewired and 59 nets
routed again by the change (76 or 77 that sign-off counts against the start); no cell is added, moved or resized (doc/eco.rst, section 13). Two tie
cells whose every load the change took keep their place with their output open, and
sign-off's netlist, which holds no cell without a signal net, counts them as removed
(``cells_removed`` 2); the base layers are unchanged. The table gives the figures of the
release 6.1 run, with the clear of ``clk_up`` in every revision.

==============================================  =====================  ====================  ====================  ====================
figure                                          limit                  base_m2               eco_m2                fast_m2
==============================================  =====================  ====================  ====================  ====================
``clk`` period                                  by revision            8.4268 ns             8.1459 ns             7.6368 ns
setup slack, slow corner with OCV               at least 0             +0.902 ns             +0.621 ns             +0.324 ns
hold slack, 50 ps uncertainty                   at least 0             +0.0075 ns            +0.0073 ns            +0.0074 ns
``clk`` setup / hold change from start (own)    2 % of the period      +0.000 / +0.000 ns    -0.001 / +0.000 ns    +0.009 / +0.000 ns
``pslverr`` setup / hold (own)                  4 ns budget, hold 0    +1.384 / +0.651 ns    +1.390 / +0.661 ns    +1.368 / +0.660 ns
``clk_up`` clears, recovery / removal (own)     8.0 ns; hold 0         +5.485 / +0.641 ns    +5.483 / +0.641 ns    +5.485 / +0.641 ns
fall of ``rst_n`` to ``pslverr`` (own, slow)    a figure only          6.839 ns              6.867 ns              6.827 ns
``clk`` insertion / skew (own)                  2.7 / 0.6 ns           1.824 / 0.414 ns      1.826 / 0.415 ns      1.824 / 0.415 ns
static IR drop                                  3 % a rail             0.061 %               0.063 %               0.068 %
power at the workload                           none                   47.70 mW              49.33 mW              52.60 mW
spare cells taken, cells added                  no cell added          32, 0                 32, 0                 32, 0
nets rerouted (sign-off's count)                a figure only          77                    76                    76
masks below Metal1 (own)                        equal to the start's   XOR empty             XOR empty             XOR empty
views: rebuilt; own 25 checks                   equal; pass            pass                  pass                  pass
==============================================  =====================  ====================  ====================  ====================

In every m2 revision of both products the masks that differ from the start are Metal2,
Metal3, Metal4 and Metal5 and the vias Via1 to Via4; Metal1, TopMetal1 and every layer
below Metal1 are equal (own check check-masks-REV). The worst hold of the m2 revisions is
stepping m1's ``pclk`` path from ``paddr[7]`` to
``u_apb.prdata_q[1]`` at the fast corner, whose wire the change routed again; it met its
budget in the release run with the margin above, and a spare buffer in front of it would
add margin (doc/eco.rst, section 13).

6. ddm, stepping lp
===================

base_lp is a new layout of ``ddm`` from the lp RTL (``make STEPPING=lp flow``,
build/ddm_lp/base/) in base_m2's outline and pins. The macros and the spare groups stand
where the floorplan places them, at 54.13 % starting utilization with the spare cells.
The lp RTL has 115 clock gates in place of holds in front of 1,357 flip-flops: 96 over
bits 15:8 of the lag accumulators (768 flip-flops) and 19 in control, corner-turn
control, NCI and the crossings (589 flip-flops), as doc/plan.rst, section 16.2, gives
them. eco_lp is ECO round 1 on the routed base_lp at 8.1459 ns (``make STEPPING=lp
eco``). The round found no failing end and changed no instance, so eco_lp's GDS is
base_lp's, byte for byte (doc/eco.rst, section 14). The table gives the figures of both
revisions from the release 6.1 run, whose lp RTL holds the clear of ``clk_up``; its new
synthesis gave 36,359 cells where release 6.0's gave 36,269, and the layout changed
throughout.

==============================================  =====================  ====================  ====================
figure                                          limit                  base_lp               eco_lp
==============================================  =====================  ====================  ====================
``clk`` period                                  by revision            8.4268 ns             8.1459 ns
setup slack, slow corner with OCV               at least 0             +1.032 ns             +0.751 ns
hold slack, 50 ps uncertainty                   at least 0             +0.036 ns             +0.036 ns
``clk`` insertion / skew (own)                  2.7 / 0.6 ns           2.014 / 0.515 ns      2.014 / 0.515 ns
``pclk`` insertion / skew (own)                 2.7 / 0.6 ns           0.823 / 0.031 ns      0.823 / 0.031 ns
fall of ``rst_n`` to ``pslverr`` (own, slow)    a figure only          6.581 ns              6.581 ns
static IR drop                                  3 % a rail             0.064 %               0.066 %
power at the workload                           at most 42.93 mW and   41.59 mW              43.01 mW
                                                44.40 mW (goal)
power against m2 at the same clock              a figure only          -12.8 % (base_m2      -12.8 % (eco_m2
                                                                       47.70 mW)             49.33 mW)
clock gates added, flip-flops behind them       a figure only          115, 1,357            115, 1,357
placed cells, spare cells                       about 32,000           43,849; 630           43,849; 630
                                                (estimate)
drain of an integration                         2,150 cycles           1,585 cycles          1,585 cycles
ECO changes                                     4 % of instances       none                  0 of 43,849
views: rebuilt; own 25 checks                   equal; pass            pass                  pass
==============================================  =====================  ====================  ====================

Hold does not depend on the period and the layout is the same, so both revisions have
the same hold slack, the worst at the fast corner on a scan path from ``spare_9_ff`` into
``u_fft.u_s5.line[31]``. The ``clk`` tree reaches its sinks about 0.19 ns later than
base_m2's, with 0.515 ns of skew, within the limits, and a chip that takes base_lp in
base_m2's place must balance its own tree against it (doc/integration.rst, section
15.2). The ``clk`` reset reaches its pins through 4 cells, the latest 1.993 ns after its
synchronizer, and the ``pclk`` reset through 3 cells, 1.094 ns; the clear of ``clk_up``
is a tree of its own, a gate that drives both pins (runs/lp/reset_trees.txt).

The power reports split each revision's power at the workload by cell class and by unit
(runs/power/REV.txt), and runs/power/compare.txt sets each lp revision against the m2
revision of its clock. The table gives the power by class in mW.

================================  ===========  ===========  ===========  ===========
class                                 base_m2      base_lp       eco_m2       eco_lp
================================  ===========  ===========  ===========  ===========
flip-flops, ungated                    23.087       16.848       23.873       17.421
flip-flops, gated                       6.982        7.703        7.222        7.966
clock tree buffers and inverters       10.226        9.159       10.572        9.468
clock gates                             0.050        0.304        0.052        0.314
logic                                   3.775        4.127        3.905        4.269
other buffers and inverters             1.741        1.595        1.801        1.649
hold cells                              0.060        0.076        0.062        0.079
SRAMs                                   1.766        1.766        1.827        1.827
leakage of all cells                    0.013        0.013        0.013        0.013
total                                  47.700       41.591       49.327       43.008
================================  ===========  ===========  ===========  ===========

eco_lp draws 1.034 times base_lp's power, the ratio of eco_m2 to base_m2, because its
round changed nothing and only the clock is faster.

7. ddm64
========

The table gives the figures of the derivative's first two revisions from the release 6.1
run, all equal to release 6.0's.

=====================================  ====================  =========================  =========================
figure                                 limit                 ddm64_base                 ddm64_eco
=====================================  ====================  =========================  =========================
``clk`` period                         by revision           8.4268 ns                  8.1459 ns
setup slack, slow corner with OCV      at least 0            +0.482 ns                  +0.201 ns
hold slack, 50 ps uncertainty          at least 0            +0.048 ns                  +0.048 ns
die area                               at most 3,190,000     3,188,989 um2              the same die
                                       um2 (goal)            (2109.12 x 1512.00 um)
``clk`` insertion / skew (own)         2.7 / 0.6 ns          2.035 / 0.400 ns           the same tree
``pclk`` insertion / skew (own)        2.7 / 0.6 ns          1.109 / 0.064 ns           the same tree
reset recovery, ``clk`` reset          at least 0            +5.370 ns                  +5.089 ns
static IR drop (VDD, VSS)              3 % a rail            0.069 %, 0.064 %           0.071 %, 0.066 %
power at the 64-lag workload           none                  60.66 mW                   62.73 mW
placed cells, spare cells              about 32,000          50,981; 672                50,981; 672
                                       (estimate)
drain of an integration                2,150 cycles          2,097 cycles               2,097 cycles
ECO changes                            4 % of instances      none                       0 of 50,981
=====================================  ====================  =========================  =========================

The die holds 53.98 % starting utilization with the spare cells (own check
check-floorplan-ddm64), 48 spare groups (3 on ``pclk``) and nine scan chains of 9,480
flip-flops. The ``clk`` reset reaches its pins through 4 cells, the latest 1.996 ns
after its synchronizer; the ``pclk`` reset through 3 cells, 1.279 ns
(runs/ddm64/reset_trees.txt).

8. ddm64, stepping m2
=====================

Each ``ddm64`` m2 revision is its start's routed layout with 44 spare cells rewired and
72 nets routed again (98 or 99 by sign-off's count); no cell is added, moved or resized, and three tie cells keep their
place with their output open (``cells_removed`` 3). The table gives the figures of the
release 6.1 run, with the clear of ``clk_up`` in both revisions.

==============================================  =====================  ====================  ====================
figure                                          limit                  ddm64_base_m2         ddm64_eco_m2
==============================================  =====================  ====================  ====================
``clk`` period                                  by revision            8.4268 ns             8.1459 ns
setup slack, slow corner with OCV               at least 0             +0.482 ns             +0.201 ns
hold slack, 50 ps uncertainty                   at least 0             +0.048 ns             +0.048 ns
``clk`` setup / hold change from start (own)    2 % of the period      +0.000 / -0.000 ns    +0.000 / -0.000 ns
``pslverr`` setup / hold (own)                  4 ns budget, hold 0    +2.304 / +0.287 ns    +2.250 / +0.303 ns
``clk_up`` clears, recovery / removal (own)     8.0 ns; hold 0         +5.900 / +0.641 ns    +5.901 / +0.640 ns
fall of ``rst_n`` to ``pslverr`` (own, slow)    a figure only          6.318 ns              6.516 ns
``clk`` insertion / skew (own)                  2.7 / 0.6 ns           2.035 / 0.400 ns      2.035 / 0.400 ns
static IR drop                                  3 % a rail             0.069 %               0.071 %
power at the workload                           none                   60.67 mW              62.74 mW
spare cells taken, cells added                  no cell added          44, 0                 44, 0
nets rerouted (sign-off's count)                a figure only          98                    99
masks below Metal1 (own)                        equal to the start's   XOR empty             XOR empty
views: rebuilt; own 25 checks                   equal; pass            pass                  pass
==============================================  =====================  ====================  ====================

9. Hand-off views
=================

``make views`` builds the views of each revision in ``build/views/REV/``, and
``views/REV/`` holds the committed ones (doc/integration.rst, section 11). The table
gives what is committed and what is built only.

==============================  ===========================  ==========================================
view                            committed in views/REV/      compared by sign-off's rebuilt check
==============================  ===========================  ==========================================
LEF abstract ``ddm.lef``        yes                          as a file
Liberty ``ddm_CORNER.lib``      yes, three corners           within 1 % or 0.5 ps
SDC ``ddm_func.sdc``,           yes                          as a file
``ddm_shift.sdc``
GDS ``ddm.gds``                 no                           by its sha256 in ``sha256.txt``
routed netlist ``ddm.v``        no                           by its sha256 in ``sha256.txt``
SPEF ``ddm_CORNER.spef``        no                           by its sha256 in ``sha256.txt``
==============================  ===========================  ==========================================

Release 4.0 took the routed netlists out of ``views/``, since the requirements leave
netlists out of what is committed: views/ held 84.4 MB (84,402,563 bytes in 65 files)
before and 15.0 MB (15,010,398 bytes in 57 files) after. The netlist's sha256 joins
those of the GDS and the SPEF in each revision's ``sha256.txt``, and the views' own
check ``sums`` holds that file to the built files; its negative cases fail on a netlist
with one pin moved to another net and on a list without the netlist. The history before
release 4.0 keeps the netlists; it is not rewritten.

Release 6.0 added ``views/base_lp/`` and ``views/eco_lp/`` with the same files, their
libraries named ``ddm_lp_base_CORNER`` and ``ddm_lp_eco_CORNER`` (doc/integration.rst,
section 15.3). Release 6.1 renews the views of the seven mended revisions: the five m2
revisions keep their LEF and change their timing models, SDC and sums; the lp revisions
change every file. eco_lp's round changed no instance, so its GDS and SPEF sums are
base_lp's (GDS 83d978ab...). The folders of the eight other revisions are release 6.0's,
file for file. views/ now holds 28.3 MB (28,273,231 bytes in 106 files).

10. Errata
==========

Two defects of the RTL stand in the eight revisions of the first stepping, stepping m1
and ``ddm64``'s base and eco. Stepping m2 fixes both, and its ID version 0x03 tells
software that a chip has neither. Stepping lp has stepping m2's function and ID, so it
has neither erratum either. doc/integration.rst, section 14, gives for each the
condition, what is seen at the ports and in the map, how software recognizes it and what
it does.

======  ==================================================================  =============================
number  erratum                                                             stated in
======  ==================================================================  =============================
E1      when an overrun abandons a drain just after the corner-turn read    doc/interface.rst, section 3
        has moved into the next lag, the lag before the split lag enters
        the FFT with its last one or two words zero
E2      the APB completes transfers (``pready`` 1, ``pslverr`` 0) while     doc/interface.rst,
        ``presetn`` is low and in the first ``pclk`` cycles after a reset   section 6.1
        rises, while the logic behind it is in reset; a START or STOP
        then is dropped
======  ==================================================================  =============================

``make errata-e1-m1`` and ``make errata-e2-m1`` reproduce both on the m1 RTL of each
product: they pass only when the released RTL fails the m2 cases exactly as the errata
state. They are expected failures of the released revisions and run outside their
sign-offs.

11. Open items and weak points
==============================

The list gives what stays open in release 6.1, with its reason.

* One limit of stepping m2 near a reset, since the ``pclk`` side sees the ``clk``
  domain's run only through a two-stage synchronizer: a STATUS read that ends at ``pclk``
  edge 4 or 5 after ``presetn`` rises reads RUNNING 0 (doc/interface.rst, section 9.2,
  with what software checks).
* The window of ``rst_n``'s fall: a START or STOP whose access phase ends within about
  15 ns after the fall (``pslverr``'s 8 ns budget and up to 6.87 ns from ``rst_n``
  through the clears to ``pslverr`` at the slow corner) can complete with PSLVERR 0, its
  enables written or not, and its command is dropped by the reset, as a command in
  flight at the fall is. The readers of ``clk_up`` take its fall at their next ``pclk``
  edge and may disagree for that edge (doc/crossings.rst, section 7). The E2 and reset
  length checks keep every reset edge 0.25 ns from the clock edges and run on the RTL,
  so they do not see this window.
* Errata E1 and E2 stay in the eight revisions of release 4.0 (section 10); those
  revisions are kept as released, and a new chip takes stepping m2 or stepping lp.
* Steppings m1, m2 and lp stand in ``rtl/`` under the defines ``DDM_M1``, ``DDM_M2`` and
  ``DDM_LP``, and the bench's 64-lag workload run under a run name, not as patches in an
  ``eco/`` folder that make applies to a copy. The sign-off configurations read the RTL
  and the bench as they are.
* Size above the estimate: 43,466 placed cells in ``ddm`` (630 spare), 43,849 in
  stepping lp (630 spare) and 50,981 in ``ddm64`` (672 spare), against about 32,000,
  within the ceiling of 64,000. ``LAGS`` is at its smallest allowed value, 48, in
  ``ddm``; the array, FFT and control units are larger than planned, and placement adds
  the trees, ties and buffers (doc/plan.rst, sections 10 and 14.2).
* Setup margins at the stream's handshake: fast and fast_m1 +0.315 ns and fast_m2
  +0.324 ns at ``m_axis_tvalid``, ddm64_eco and ddm64_eco_m2 +0.201 ns at
  ``m_axis_tready``, each behind the hold chain that the short branch from
  ``m_axis_tready`` needs; with the macros and the tree frozen no grade of ``ddm``'s base
  closes below about 7.19 ns (doc/eco.rst, sections 7.7 and 12).
* Hold margins: +0.047 ns of ``clk`` at an SRAM data input of CT0 in ``ddm`` and
  +0.048 ns in ``ddm64`` at the fast corner; +0.036 ns in stepping lp on a scan path
  from ``spare_9_ff`` at the fast corner; on stepping m1's ``pclk`` path from
  ``paddr[7]`` to ``u_apb.prdata_q[1]``, +0.015 ns in the m1 revisions and
  +0.0073 to +0.0075 ns in ``ddm``'s m2 revisions, whose change routed that path's wire again.
* The reset length check and the E2 cases run on the RTL alone: metastability (every
  reset edge is kept 0.25 ns from the clock edges), other clock periods and the netlists
  are not covered. The first stepping's and stepping m1's ``ddm`` bench runs make no
  access in the first cycle after a reset; ``m2_resets``, the derivative's resets run and
  the reset length check do.
* Neither the reset length check nor the E2 cases run on the lp RTL. They rest on the
  lp-to-m2 proof, which holds ``scan_en`` and ``test_mode`` at 0 and does not look for
  glitches on the gated clocks, and on the four-state reset check of the lp RTL.
  Sign-off times each gate's enable as a clock-gating check. The unit benches of
  ``tests/unit`` compile without the define, so they cover only the released code
  (doc/verification.rst, section 17.5).
* eco_lp's power is counted at an ECO round of zero changes, since base_lp left nothing
  to repair at 8.1459 ns. A later round that adds or resizes cells raises it, against a
  goal that leaves 1.39 mW (doc/eco.rst, section 14).
* The ``clk`` tree of stepping lp reaches its sinks about 0.19 ns later than
  base_m2's, with 0.515 ns of skew against base_m2's 0.414 ns, so a chip that takes
  base_lp or eco_lp in an m2 slot must balance its own tree again (doc/integration.rst,
  section 15.2).
* CI's margin to its 20-minute aim is thin and depends on the machine's load: a clean
  dry run of commit c93a2d9 (the release commit and its run outputs) took 1,171 s alone
  after the release run, one of the release commit beside the release run 1,441 s, and
  CI's own run of release 6.0 took 1,390 s. ``make test`` already runs stepping lp's
  group in a make of its own beside the others (section 12).
* CI's flow through global placement does not fail on an unconnected supply; the
  placed-design check covers the macros and the layers, and sign-off's grid check judges
  the supplies in ``make signoff``.
* Two commit messages from before release 3.0 name the synthesis and equivalence tools
  (e719c5e, 8f57eec); the history is not rewritten.
* The die-area goal of ``ddm64`` holds 1,011 um2 of margin; the outline is fixed.
* OpenROAD's global router, reading the abstract's TopMetal1 obstruction, also takes
  most TopMetal2 tracks over the block (doc/integration.rst, section 3.3).
* The paths from the ``clk`` reset through the clears of ``clk`` registers into the
  ``pclk`` synchronizers are not timed (doc/crossings.rst, section 7).
* Sign-off's mutants check leaves mutants 4 and 108 alive in the first stepping, 5 and
  108 in stepping m1 and ``ddm64``, 5 in both m2 RTLs (and 108 among ``ddm``'s m2
  control mutants; ``ddm64``'s m2 check sets 108 aside by its own rule), and 4 and 109
  in the lp RTL (107 set aside by the check's own rule); each is
  proved equivalent in writing (doc/verification.rst, sections 11, 16.4 and 17.3),
  mutant 4 only with ``test_mode`` at 0. The dr7_overrun run that kills mutants 32,
  91 and 96 is tuned to a cycle of the drain and fails loudly if the drain's timing moves.
* The E1 cases place each abandonment on a drain cycle found by a probe of the bench
  (``tests/e1/probe.py``); sign-off's bench may not look inside the design, so a second
  build of the bench with a probe bound into the corner-turn control checks each
  position (``make test-function-m2``, and ``make test-function-lp`` on the lp RTL). The
  m2 change's difference of the reference netlists is a simulation, a lower bound of the
  change; the proof is the equivalence checks.
* Stepping m1's same-cycle case (BIN_SAT set and cleared in one ``pclk`` cycle) rests on
  a cycle constant of the case generator, found by a probe of the bench; ``make
  negative-m1-meet`` fails if the RTL's timing moves it (doc/verification.rst, section
  12). The m1 change's own simulation of the two reference netlists finds the
  difference; the proof is the equivalence checks.
* The mask check of steppings m1 and m2 compares every layer below Metal1 and the other
  layers that are not metal; text labels are left out. For m2 it lists the metal and via
  layers that differ from the start (Metal2 to Metal5 and Via1 to Via4 in all five) and
  does not judge them.
* Sign-off counts the tie cells whose every load the m2 change took as removed
  (``cells_removed`` 2 in ``ddm``, 3 in ``ddm64``): they keep their place in the layout
  with their output open, and ``base_layers`` is unchanged.
* The m2 change's start extraction is stamped with the start database's date beside its
  content, since the metal-only mode refuses parasitics older than the database it reads;
  a start rewritten unchanged therefore has its extraction made again.
* ``make -n`` on ``own-checks`` runs the reset-report recipes, which call make, and so
  writes their result files; a later real run overwrites them.
* The release run and a CI dry run of the release commit ran side by side for the CI
  run's length, so both times include that load; a second CI dry run ran alone after
  the release run (section 12).
* The derivative's lag halves (lags 0 to 31 fenced south, 32 to 63 north during global
  placement) are a setting of ``ddm64`` alone; ``ddm``'s frozen layout has none.
* The DR-22 bound of ``ddm64`` (one lost integration costs one map from SUBLEN 133 on)
  rests on the worst stall phase that the model and the bench found, checked on both
  sides of the bound (doc/interface.rst, section 8.1).
* Figures of ``ddm``'s second base worse than release 1.1's, each with its cause
  (runs/records/base_2_0.rst, section 4): power +0.58 mW in base (the spare flip-flops'
  clock pins), ``pclk`` skew 0.065 ns against 0.044 ns, hold at the typical corner and in
  shift mode 0.01 ns lower, wire length +1.1 %.
* The placement blockage west of ``ddm``'s bin macros is at 20 % density: at 40 % and
  30 % one gcell edge by BIN1's north-west corner stayed one track over; the margin
  there is small (runs/records/base_2_0.rst, section 2). Stepping lp's layout sets it
  to 10 %, because at 20 % one gcell edge stayed one track over at a corner of BIN1
  (doc/plan.rst, section 16.2).
* Synthesis reads the crossing exceptions of the functional SDC before the netlist is
  flat, so it times the crossings as ordinary paths (tools/README.rst, section 2.2);
  layout and sign-off read them as written.
* ``rst_n`` needs a low time of at least 80 ns and ``presetn`` 20 ns (doc/interface.rst,
  section 6).

12. Tests and CI
================

``make test`` is the test command; CI runs ``.ci/run`` on a clean checkout, which
installs the packages it uses (a failed install fails the run), builds in a new empty
folder under /var/cache and calls ``make test``. It runs two groups side by side, each in
a make of its own, and fails if either fails. The first runs the function checks (bench,
coverage and mutants) of the first stepping, stepping m1, ``ddm64`` and ``ddm64``'s m2
RTL at eight jobs, the E1 and E2 checks with their reproduction on the m1 RTL, four
netlist sums and the early layout checks of both products. The second runs stepping
lp's function set in place of ``ddm``'s m2 set, which ``make signoff`` keeps in base_m2's
whole sign-off, the sum of ``ddm``'s m2 reference netlist, lp's early layout checks up to
the clock tree and the lp-to-m2 proof with the negative copy that drops ``first``. A
clean dry run of commit c93a2d9 with an empty HOME took 1,171 s alone (16:04 to 16:23
UTC), and one of the release commit a4adeae 1,441 s beside the release run, against an
aim of 20 minutes.
