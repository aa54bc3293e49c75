.. ---------------------------------------------------------------------------
.. doc/release.rst: release 4.0 of Ledbury-DDM, revision by revision
.. ---------------------------------------------------------------------------

=====================================
Ledbury-DDM: release 4.0
=====================================

1. Content
==========

Release 4.0 ships two products of the delay-Doppler map correlator in eight revisions.
``ddm`` has 48 lags and six revisions: the first stepping's base (``clk`` at
118.668 MHz, 8.4268 ns), eco (122.76 MHz, 8.1459 ns) and the speed grade fast
(130.944 MHz, 7.6368 ns), and stepping m1 of each (base_m1, eco_m1, fast_m1), made in
the metal layers alone. ``ddm64`` has 64 lags, the function of stepping m1 and an
outline of its own, in two revisions, ddm64_base and ddm64_eco. The table below gives
where each revision comes from.

============  ======================================  ==============================================
revision      made by                                 document
============  ======================================  ==============================================
base          the flow from the RTL (``make``)        doc/plan.rst, sections 5 to 12
eco           ECO round 1 on the routed base          doc/eco.rst, section 6
fast          ECO rounds 1 and 2 on the routed base   doc/eco.rst, section 7
base_m1,      the metal-only change of stepping m1    doc/eco.rst, section 11; doc/plan.rst,
eco_m1,       on base, eco and fast                   section 13
fast_m1
ddm64_base    the flow with ``PRODUCT=ddm64``         doc/plan.rst, section 14
ddm64_eco     ECO round 1 on the routed ddm64_base    doc/eco.rst, section 12
============  ======================================  ==============================================

Against release 3.0 (commit 377eb2c) the release adds the two ``ddm64`` revisions and
changes no layout of ``ddm``: every GDS is that of the run of commit 5c414b2, and
``ddm``'s six are those of release 3.0. It also puts the derivative's die area into its
locked limits as a goal, takes the routed netlists out of the committed views (section
6), builds each CI run in a new empty folder, takes the kit's and the flow platforms'
folders from ``PDK_ROOT`` and ``FLOW_HOME``, and states the two errata of the frozen RTL
for the chip's integrator (section 7; doc/integration.rst, section 14).

2. Release run
==============

The release commit is b30ba9c. ``make signoff RELEASE=1 SIGNOFF_JOBS=10`` ran on
a clean clone of it, with build/ a link to a new, empty folder under /var/cache and the
locked limits beside the clone, 2026-12-25 06:16 to 08:09 UTC (114 minutes). It rebuilt
both products' flows, the ECO rounds and the m1 changes, the views of the eight
revisions, then ran the eight whole sign-offs with the release bars one at a time, every
own check, each own check's negative test and the views' negative tests of both products
(doc/signoff.rst, section 3). The record is runs/records/signoff_release_4_0.rst. Its
summary (runs/signoff_summary.txt) begins with these lines::

   make signoff at commit b30ba9c: PASS
   93 of 93 results passed

   SIGNOFF PASS ddm-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ddm-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-base-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-eco-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm-fast-m1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ddm64-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ddm64-eco: 32 passed; not applicable: levels, faults

Each whole sign-off's excerpt is runs/signoff_REV.txt; the reset trees are in
runs/reset_trees.txt and runs/ddm64/reset_trees.txt.

3. ddm, first stepping
======================

The table gives the figures of base, eco and fast from the release run (sign-off's
report of each revision, build/signoff_REV/report.json, and the own checks in
build/own/REV/).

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

The worst hold of the m1 revisions, +0.015 ns, is the changed ``pclk`` path from
``paddr[7]`` to ``u_apb.prdata_q[1]`` at the fast corner (doc/eco.rst, section 11.5).

5. ddm64
========

The table gives the derivative's figures from the release run.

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

6. Hand-off views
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

Release 4.0 takes the routed netlists out of ``views/``, since the requirements leave
netlists out of what is committed: views/ held 84.4 MB (84,402,563 bytes in 65 files)
before and 15.0 MB (15,010,398 bytes in 57 files) after. The netlist's sha256 joins
those of the GDS and the SPEF in each revision's ``sha256.txt``, and the views' own
check ``sums`` holds that file to the built files; its negative cases fail on a netlist
with one pin moved to another net and on a list without the netlist. The history before
release 4.0 keeps the netlists; it is not rewritten.

7. Errata
=========

Two defects of the frozen RTL stand in all eight revisions. doc/integration.rst,
section 14, gives for each the condition, what is seen at the ports and in the map, how
software recognizes it and what it does.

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

8. Open items and weak points
=============================

The list gives what stays open in release 4.0, with its reason.

* Errata E1 and E2 (section 7). The RTL of the released revisions is frozen; the fix
  changes it, so it needs new netlists and layouts for every revision and belongs to a
  later stepping.
* Stepping m1's change stands in ``rtl/`` under the define ``DDM_M1``, and the bench's
  64-lag workload run under a run name, not as patches in an ``eco/`` folder that make
  applies to a copy. The sign-off configurations read the RTL and the bench as they are.
* Size above the estimate: 43,466 placed cells in ``ddm`` (630 spare) and 50,981 in
  ``ddm64`` (672 spare), against about 32,000, within the ceiling of 64,000. ``LAGS`` is
  at its smallest allowed value, 48, in ``ddm``; the array, FFT and control units are
  larger than planned, and placement adds the trees, ties and buffers (doc/plan.rst,
  sections 10 and 14.2).
* Setup margins at the stream's handshake: fast +0.315 ns at ``m_axis_tvalid`` and
  ddm64_eco +0.201 ns at ``m_axis_tready``, each behind the hold chain that the short
  branch from ``m_axis_tready`` needs; with the macros and the tree frozen no grade of
  ``ddm``'s base closes below about 7.19 ns (doc/eco.rst, sections 7.7 and 12).
* Hold margins: +0.047 ns of ``clk`` at an SRAM data input of CT0 in ``ddm`` and
  +0.048 ns in ``ddm64`` at the fast corner; +0.015 ns on the m1 ``pclk`` path.
* The reset length check runs on the RTL alone: metastability, other clock periods
  and the netlists are not covered. ``ddm``'s bench runs make no access in the first
  cycle after a reset (the bench is locked); the derivative's resets run and the reset
  length check do.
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
* Sign-off's mutants check leaves mutants 4 and 108 alive in the first stepping and 5 and
  108 in stepping m1 and ``ddm64``; both pairs are proved equivalent in writing (doc/verification.rst, section
  11), mutant 4 only with ``test_mode`` at 0. The dr7_overrun run that kills mutants 32,
  91 and 96 is tuned to a cycle of the drain and fails loudly if the drain's timing moves.
* Stepping m1's same-cycle case (BIN_SAT set and cleared in one ``pclk`` cycle) rests on
  a cycle constant of the case generator, found by a probe of the bench; ``make
  negative-m1-meet`` fails if the RTL's timing moves it (doc/verification.rst, section
  12). The m1 change's own simulation of the two reference netlists finds the
  difference; the proof is the equivalence checks.
* The mask check of stepping m1 compares every layer below Metal1 and the other layers
  that are not metal; text labels are left out.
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
  there is small (runs/records/base_2_0.rst, section 2).
* Synthesis reads the crossing exceptions of the functional SDC before the netlist is
  flat, so it times the crossings as ordinary paths (tools/README.rst, section 2.2);
  layout and sign-off read them as written.
* ``rst_n`` needs a low time of at least 80 ns and ``presetn`` 20 ns (doc/interface.rst,
  section 6).

9. Tests and CI
===============

``make test`` is the test command; CI runs ``.ci/run`` on a clean checkout, which
installs the packages it uses (a failed install fails the run), builds in a new empty
folder under /var/cache and calls ``make test``. A clean dry run of commit b30ba9c with an
empty HOME took 925 s (aim 20 minutes).
