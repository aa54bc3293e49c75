.. ---------------------------------------------------------------------------
.. doc/checks.rst: the project's own layout checks
.. ---------------------------------------------------------------------------

=====================================
Ledbury-DDM: own checks of the layout
=====================================

Besides the sign-off, the project holds its layout to the specification
(:doc:`plan`) with its own checks. Each is a make target (``mk/checks.mk``) that
exits 0 on a pass and non-zero on a miss or on any failure to run, and writes a result
file whose first line is ``PASS CHECK REV: figures`` or ``FAIL CHECK REV: reason``,
followed by what it measured. Each has a negative test that runs the same check on a
bad input made from the real one.

The results and run times marked "release run" below come from the release run of
release 1.1, on the first base: ``make signoff RECORD=1`` on a clean checkout of commit
e6f63b4 (runs/records/signoff_release_1_1.rst); each names the result file of that
build that holds it. The release 1.0 run (commit 7d02e77 and e7ab386,
runs/records/signoff_release.rst) gave the same results for base and eco. The clock
results of section 2 marked "release 2.0 run" come from ``make signoff RELEASE=1`` on a
clean checkout of commit da597a9 (runs/records/signoff_release_2_0.rst), on the second
base and the eco and fast revisions made from it (:doc:`plan`, section 12).

The next stepping's base holds spare cells (:doc:`plan`, and section 4 below). Its
figures, given under "New base" in each section, come from runs of 2026-12-24 on the
databases of the flow of commit a72980f (``build/ddm/7_cts.odb``,
``build/ddm/4_1_spares.odb``, ``build/ddm/base/final.odb``) with the checks of commit
24fd58e; each names its result file in that build. The eco and fast revisions of the
new base were not built for those runs, so they give no figure of those revisions. That
layout was later replaced by the second base of commit 8cd7596, with held input port
nets and a lower blockage density west of the bin macros (runs/records/base_2_0.rst).
The result lines of every own check and negative test on the second base and its eco
and fast revisions, from the release 2.0 run, are in runs/signoff_summary.txt and
runs/records/signoff_release_2_0.rst.

1. Checks and targets
=====================

The checks, their result files and the databases they read are listed below. REV is
``base``, ``eco``, ``fast`` or ``all`` (more than one database).

==========================  ================================  ==========================================
target                      result file                       database
==========================  ================================  ==========================================
``check-clocks-base``       ``build/own/base/clocks.txt``     ``build/ddm/base/final.odb``
``check-clocks-eco``        ``build/own/eco/clocks.txt``      ``build/ddm/eco/final.odb``
``check-clocks-fast``       ``build/own/fast/clocks.txt``     ``build/ddm/fast/final.odb``
``check-floorplan``         ``build/own/all/floorplan.txt``   ``build/ddm/2_floorplan.odb``,
                                                              ``build/ddm/4_1_spares.odb``, the three
                                                              ``final.odb``
``check-placed``            ``build/own/all/placed.txt``      ``build/ddm/7_cts.odb``, ``flow/config.tcl``
``equiv-cts``               ``build/own/all/equiv_cts.txt``   ``build/ddm/7_cts.odb``, ``build/ddm/1_synth.v``
==========================  ================================  ==========================================

The databases are named by absolute path, which no rule of the flow matches: make
requires that they exist, and no check starts a flow stage, so the caller (``make
signoff``, CI) sets the order. A missing database stops make with "No rule to make
target" (exit 2) after the old result file has been removed. ``make own-checks`` runs
all five checks, ``make own-negative`` all negative tests. The derivative ``ddm64`` has
the same checks under targets of its own (section 11).

Every check runs through ``tests/layout/run_check.sh``, which times it and keeps its
log beside the result file (``.log``). A result file without a first line of the form
above, or a PASS line from a run that exited non-zero, becomes
``FAIL CHECK REV: the check could not run ...``. The place-and-route sessions run
through ``$(PNR)``, the equivalence checker through ``$(EQUIV)`` (``tools/tools.mk``).

2. Clock insertion delay and skew
=================================

Target (:doc:`plan`, section 1): at the slow corner (1.08 V, 125 C), insertion delay at
most 2.7 ns and skew at most 0.6 ns over every ``clk`` and ``pclk`` sink, SRAM clock
pins included. The limits are typed into ``flow/clock_report.tcl``; the check does not
read the flow's own settings.

Method. A place-and-route session loads the routed database with the slow corner's
views, the functional SDC with propagated clocks, and extracts the wires with the kit's
rules. A sink is every flip-flop clock pin and every SRAM clock pin (``A_CLK``) that a
clock reaches; clock gates are not sinks (the gating check times them). The latency of
a sink is the late arrival of the rising edge at its pin, with the 5 % derates, counted
from the edge at the clock's port (time zero).

* insertion delay of a clock: the largest latency of its sinks;
* skew of a clock: its largest latency less its smallest, over the sinks of that clock
  alone (``clk`` and ``pclk`` are asynchronous, so no skew between them is counted).

The check fails where a limit is exceeded, and also where the database is not routed,
a clock has no tree, a sink is not reached, the number of sinks differs from the
number of flip-flops and SRAMs in the database (a detached sink), or an SRAM's
read-data capture register is clocked before its macro (:doc:`plan`, section 4).
The result file gives the sinks by the groups below, and for each SRAM how much later
than the macro its earliest capture register is clocked.

==================  ==========================================================
group               sinks
==================  ==========================================================
input stage         ``u_input``, ``u_nco``, ``u_wipe``
array               ``u_array`` (broadcast copies, lags, dump chains)
corner-turn pins    the clock pins of CT0 to CT3 and their read-data capture
                    registers
FFT                 ``u_fft``, ``u_power``
bin pins            the clock pins of BIN0 and BIN1 and their capture registers
stream              ``u_axis``
control             the other ``clk`` registers
APB                 every ``pclk`` sink
==================  ==========================================================

Spare flip-flops. The sinks are found by query (every flip-flop and SRAM clock pin
that a clock reaches), and their number must equal the database's count of flip-flops
and SRAMs, so the spare flip-flops (``spare_*``) are sinks like any other: the 43 on
``clk`` fall in the group "control", the 2 on ``pclk`` in "APB".

The same script writes the flow's clock reports (``runs/7_cts_clocks.txt``, estimated
wires, and ``runs/10_route_clocks.txt`` at the slow, typical and fast corners); there
the limits are applied at the slow corner only, and no result file is written.

Results (release 2.0 run, second base, ``build/own/REV/clocks.txt``):

========  =========================================  =========================================
revision  ``clk``                                    ``pclk``
========  =========================================  =========================================
base      7,832 sinks (6 SRAM pins), insertion       312 sinks, insertion 0.777 ns,
          1.826 ns, skew 0.415 ns                    skew 0.065 ns
eco       the same (the eco layout is the base       the same
          layout: its round changed nothing)
fast      the same (its round changed no cell of     the same
          the tree)
========  =========================================  =========================================

that is 7,826 flip-flops on ``clk`` (43 of them spares) and 312 on ``pclk`` (2 spares),
8,138 in all, as on the scan chains. In the release run of release 1.1 the first base
had 7,789 ``clk`` sinks (6 SRAM pins), insertion 1.989 ns and skew 0.524 ns, and 310
``pclk`` sinks, insertion 0.792 ns and skew 0.044 ns, in all three revisions.

New base, the layout of commit a72980f (``build/own/base/clocks.txt``)::

    PASS clocks base: clk 7832 sinks (6 SRAM clock pins) insertion 1.866 ns skew 0.419 ns;
    pclk 312 sinks (0 SRAM clock pins) insertion 0.938 ns skew 0.044 ns at the slow corner
    (limits 2.7 ns, 0.6 ns)

Its negative test printed ``clk insertion delay
3.302 ns is over 2.70 ns; clk skew 1.855 ns is over 0.60 ns; BIN1: a capture register
is clocked 1.568 ns before the macro`` (``build/own/negative/clocks.txt``).

Negative test, ``make negative-clocks``: ``tests/layout/clocks_bad.tcl`` copies the
routed base database and puts three ``sg13g2_dlygate4sd3_1`` between the clock net and
BIN1's clock pin. The check printed (release run, ``build/own/negative/clocks.txt``)::

    FAIL clocks negative: clk insertion delay 3.241 ns is over 2.70 ns; clk skew 1.780 ns
    is over 0.60 ns; BIN1: a capture register is clocked 1.470 ns before the macro

3. Floorplan
============

Targets (:doc:`plan`, sections 1 and 5): starting utilization 54 % of the core, macros
included, in a rectangle of about 1.4:1; the die of both routed revisions equal to the
floorplan's.

Method. ``tests/layout/check_floorplan.py`` measures each database in a place-and-route
session (``tests/layout/measure_outline.tcl``: die, core, cell and macro areas) and
judges the figures:

==================  ===========================================  ==========================
item                measured on                                  target
==================  ===========================================  ==========================
utilization         ``2_floorplan.odb``: area of the standard    54 % +- 0.5 points
                    cells and the six macros, and of the spare
                    cells (``spare_*``) of ``4_1_spares.odb``,
                    over the core area (rows); physical-only
                    cells not counted
aspect              ``2_floorplan.odb``: width over height of    1.4 +- 0.03
                    the core and of the die
die and core        ``base/``, ``eco/``, ``fast/final.odb``      equal to the floorplan's,
                                                                 to the database unit
==================  ===========================================  ==========================

Spare cells. The spare stage places and fixes the spare groups before global
placement, so the starting utilization counts them (:doc:`plan`, section 8). The
floorplan database holds the synthesized netlist alone; the check adds the area of the
``spare_*`` cells of the spare stage's database, and fails if the floorplan already
holds spare cells (they would be counted twice), if the spare database holds none, or if
its core differs from the floorplan's.

Tolerances. The core is a whole number of rows (3.78 um) and sites (0.48 um), rounded
up from the exact size, which lowers the utilization by less than 0.2 points and moves
the aspect by less than 0.01. A tolerance of 0.5 points still rejects a core sized for
53 % or 55 %; 0.03 on the aspect rejects 4:3 (1.333) and 1.45:1.

Result (release run, ``build/own/all/floorplan.txt``): utilization 53.92 %,
die 2033.28 x 1459.08 um (aspect 1.394), core 2017.92 x 1443.96 um (aspect 1.397);
the die and core of base, eco and fast equal the floorplan's.

New base (``build/own/all/floorplan.txt``): utilization 54.21 % with the 630 spare
cells (8,328 um2, 1.24 % of the floorplan's 670,555 um2 of cells), 53.92 % without
them; die and core as above. The spare stage reports the same 54.21 %
(``runs/spares.txt``). Without eco and fast databases, ``make check-floorplan`` stops
with "No rule to make target"; the check was run with the command of the make target
and the base alone (``base=build/ddm/base/final.odb``)::

    PASS floorplan all: utilization 54.21 % with 630 spare cells, die 2033.28 x 1459.08 um
    (aspect 1.394), core aspect 1.397; die of base equal to the floorplan's

Its negative test, run the same way with the base alone, printed ``utilization 56.21 %
is not 54 +- 0.5 %; die aspect 1.000 is not 1.4 +- 0.03; base die 2033.28 x 1459.08 um
differs from the floorplan's 1722.42 x 1722.42 um`` (``build/own/negative/floorplan.txt``).

Negative test, ``make negative-floorplan``: ``tests/layout/floorplan_bad.tcl`` copies
the floorplan database, makes its die a square of the same area and adds unplaced
buffers worth 2 % of the core. The check printed (release run,
``build/own/negative/floorplan.txt``)::

    FAIL floorplan negative: utilization 55.92 % is not 54 +- 0.5 %; die aspect 1.000 is
    not 1.4 +- 0.03; base die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x
    1722.42 um; eco die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x
    1722.42 um; fast die 2033.28 x 1459.08 um differs from the floorplan's 1722.42 x
    1722.42 um

4. Placed design and flow settings
==================================

``tests/layout/check_placed.tcl`` holds the clock tree stage's database
(``build/ddm/7_cts.odb``, the last database CI builds) and the flow's settings file
(``flow/config.tcl``, read in a separate interpreter) to the floorplan and scan targets
of :doc:`plan`. The targets are typed into the script from the specification. The
values that the stage scripts set (macro places and orientations, rows, pins, chains)
are judged where they land, in the database.

=====================  =========================================================  ================
item                   target                                                     source
=====================  =========================================================  ================
settings               ``ddm_utilization`` 0.54, ``ddm_aspect`` 1.4,              sections 1, 4, 6
                       ``ddm_halo`` at least 10 um, signal and clock layer
                       ranges no higher than Metal5, 8 ``clk`` and 1 ``pclk``
                       chains
outline                core aspect 1.4 +- 0.03; utilization of the placed         section 1
                       design reported (scan, buffers and tree included), no
                       limit
macros                 CT0, CT1 flush with the south edge, pins facing north;     section 5
                       CT2, CT3 flush with the north edge, pins facing south;
                       CT0 and CT2 one column west of CT1 and CT3; BIN0 below
                       BIN1 in the middle band, at the east edge (less than
                       10 um from it), pins facing each other across a channel;
                       no rotation (R0, MX, MY or R180 only). The facing is the
                       edge that holds the macro's signal pins.
placement              the correlator array's centre in the west half; the        section 5
                       input stage's centre in the south-west quarter
keep-out               no row and no standard cell within 10 um of a macro        doc/checks.rst
ports                  ``clk`` the southernmost west pin, within 50 um of the     section 5
                       south-west corner; ``rst_n``, ``fe_i``, ``fe_q``,
                       ``cr_code`` next above it; test ports on the west edge
                       above them; ``m_axis_*`` on the east edge; APB and
                       ``irq`` on the north edge west of CT2; every port in one
                       of these groups, one pin shape, on Metal1 to Metal5
layers                 grid straps on Metal5 and TopMetal1; nothing on            section 6
                       TopMetal2
scan                   every flip-flop a scan flip-flop; chain k traced from      section 4
                       ``scan_in[k]`` through the scan data pins (and buffers)
                       to ``scan_out[k]`` without a fork, break or loop; chains
                       0 to 7 wholly on ``clk``, chain 8 on ``pclk`` (each
                       clock pin traced back through buffers and clock gates to
                       its port); no flip-flop on no chain
spare grid             the grid worked out from ``ddm_spare_pitch`` and           section 8
                       ``ddm_spare_clearance`` of the settings and the
                       floorplan in the database (below): as many spare groups
                       as grid points, group g at the g-th point, every cell of
                       the group on that point's row, at its place in the
                       group's order and in the row's orientation, FIRM or
                       LOCKED; no ``spare_*`` cell outside a group
spare groups           each group ``spare_<g>_ff`` (``sg13g2_sdfrbp_1``),         section 8
                       ``inv0``, ``inv1`` (``inv_2``), ``nand0``, ``nand1``
                       (``nand2_1``), ``nor0``, ``nor1`` (``nor2_1``), ``aoi``
                       (``a21oi_1``), ``oai`` (``o21ai_1``), ``mux``
                       (``mux2_1``), ``buf`` (``buf_4``) and its tie-low cells
                       ``spare_tie_<g>_<k>``, one per 8 tied inputs (3); each
                       tie at most 8 loads, all in its own group; every logic
                       input and the flip-flop's D on a tie of the group; logic
                       outputs open; the flip-flop clocked from its domain's
                       port (``pclk`` in the APB area, ``clk`` elsewhere)
                       through buffers alone, RESET_B on that domain's reset
                       tree (only ``rst_tree_*`` buffers up to the
                       synchronizer's bypass multiplexer), SCE from
                       ``scan_en``, on a chain of its clock; at least 2 groups
                       on ``pclk``
spare reach            the largest distance from the centre of a placed           section 8
                       standard cell to the centre of the nearest spare
                       flip-flop, at most the grid's own reach (below)
spare area             the spare cells' share of the standard-cell area at        section 8
                       most 1.5 % (about 1 %)
=====================  =========================================================  ================

The spare grid, as the check works it out: rows of points from half a pitch above the
core's south edge, a pitch apart; in each row points a pitch apart from a quarter pitch
east of the core's west edge, every other row offset by half a pitch; a group is
centred on its point with its lower left corner on the site grid and a row, and a point
is taken where the whole group fits in one row inside the core less the clearance,
clear of every macro grown by the clearance and of every placement blockage. A point
north of half a pitch below CT2 and west of half a pitch east of the last APB pin is on
``pclk``. The grid's reach bounds the distance of any cell to a spare flip-flop: the
largest distance from any place on a row to the nearest grid point's flip-flop centre,
sampled every 10 um, plus half a sample's diagonal (7.1 um). On a whole staggered grid
that reach is 5/8 of a pitch (125 um at 200 um); the core's edges and the points lost
to keep-outs make it longer. The check also reports how many cells lie beyond 5/8 of a
pitch.

The keep-out of 10 um and the corner distance of 50 um are this document's figures:
:doc:`plan` asks for rows cut round the macros and the clock pin at the corner without
a number.

Result (release run, ``build/own/all/placed.txt``)::

    PASS placed all: core aspect 1.397, 6 macros as planned, keep-out 10 um clear, 180
    ports on their edges, 8093 scan flip-flops on 9 chains, signals up to Metal5

with chains 0, 1 and 4 to 6 of 973 flip-flops, chain 2 of 976, chain 3 of 970 and
chain 7 of 972 on ``clk``, chain 8 of 310 on ``pclk``; nearest row 10.40 um from a
macro; ``clk`` 15.1 um above the south-west corner; placed utilization 60.1 %.

New base (``build/own/all/placed.txt``)::

    PASS placed all: core aspect 1.397, 6 macros as planned, keep-out 10 um clear, 180
    ports on their edges, 8138 scan flip-flops on 9 chains, signals up to Metal5; 45
    spare groups of 11 cells and 3 tie cells on the 200 um grid (2 on pclk), a spare
    flip-flop within 231.0 um of every cell (grid's reach 239.1 um), spares 0.96 % of
    the cell area

with a group 48.96 um wide (21 tied inputs), 45 grid points of which 2 on ``pclk``, at
most 8 loads on a spare tie, 8,328 um2 of spare cells among 863,507 um2 of standard
cells; the farthest cell from a spare flip-flop is ``_1909_``, and 2,372 of 42,796 cells
lie beyond 125 um.

Negative test, ``make negative-placed``: ``tests/layout/placed_bad.tcl`` copies the
database and the settings file with faults (four in the release run, six since the
spare cells: spare group 7 moved 20 um east and ``spare_12_nor1`` removed): CT1 moved 40 um north, ``irq`` placed
on the east edge, the first flip-flop of chain 6 clocked from a ``pclk`` net, and
``ddm_signal_layers`` set to Metal2-TopMetal1. The check printed (release run,
``build/own/negative/placed.txt``; cut after the first rows and cells)::

    FAIL placed negative: setting ddm_signal_layers Metal2-TopMetal1 reaches TopMetal1,
    above Metal5; CT1 is not flush with the south edge (40.00 um above it); row ROW_52
    lies 0.00 um from CT1; ... 456 more cells within the keep-out; port irq is on the
    east edge, not north; APB port irq lies east of CT2's west edge; chain 6 mixes
    clocks: pclk 1, clk 972

On the new base (``build/own/negative/placed.txt``) the same faults gave the same
findings, with 433 cells within the keep-out and ``chain 6 mixes clocks: pclk 1, clk
977``, and the two spare faults added ``spare group 7 is off its grid point: 14 cells,
e.g. spare_7_ff at 1153.28, 306.18 um MX, not 1133.28, 306.18 um MX; spare group 12
lacks spare_12_nor1 (sg13g2_nor2_1)``.

5. Equivalence of the clock tree stage
======================================

``equiv-cts`` runs the equivalence stage (:doc:`equivalence`) on ``build/ddm/7_cts.odb``:
its netlist against ``build/ddm/1_synth.v`` and against the RTL, in functional mode
(``scan_en`` and ``test_mode`` held at 0, ``scan_out`` taken off both sides). It passes
only if both proofs end in the equivalence checker's exit 0.

Spare registers. The spare flip-flops have no partner in the synthesized netlist. The
stage leaves a register out of the paired netlist proof only if its name starts with
``spare_`` and the netlist shows that functional mode reads nothing of it: every path
from its outputs ends at a pin that its cell does not read with ``scan_en`` and
``test_mode`` at 0 (on the base, the next flip-flop's scan data pin) or at no load
(``tools/equiv/spares.py``, :doc:`equivalence`, section 2.1). A spare register that is
read fails the stage. Any other register without a partner fails it as well: the
checker passes a register that nothing reads even without a partner, so the stage also
requires equal register counts and no one-sided compare point. The pass line counts
the spare registers left out.

New base (``build/own/all/equiv_cts.txt``)::

    PASS equiv_cts all: 7_cts.odb: equivalent to 1_synth.v and the RTL; 45 spare registers
    (spare_*) read by nothing in functional mode (netlist exit 0 in 0.6 s, rtl exit 0 in
    4.3 s, total 10.1 s)

Before this, the same database failed with the netlist proof in exit 2, since its
registers did not pair one to one.

Result (release run, ``build/own/all/equiv_cts.txt``)::

    PASS equiv_cts all: 7_cts.odb: equivalent to 1_synth.v and the RTL (netlist exit 0 in
    0.8 s, rtl exit 0 in 5.9 s, total 7.4 s)

Negative test, ``make negative-equiv``: the netlist of ``7_cts.odb`` with its first
``sg13g2_nand2_1`` of ``u_axis`` (``u_axis._0761_`` in the release run) made
``sg13g2_nor2_1`` (``tests/layout/netlist_bad.py``), proved with a budget of 120 s. The
netlist proof ended in exit 1 after 1.1 s (difference at
``u_axis.g_entry[2].u_cg.u_icg``, likely cause ``u_axis._0761_``), the RTL proof in
exit 2 (no answer) at its budget, after 102.1 s. The check printed (release run,
``build/own/negative/equiv.txt``)::

    FAIL equiv_cts negative: bad.v: 2 of 2 checks not equivalent (netlist exit 1 in 1.1 s,
    rtl exit 2 in 102.1 s, total 103.7 s)

Since the spare cells the stage says "not passed" where it said "not equivalent" (a
pass of the checker can now be refused), and three more wrong netlists are made from
the ``7_cts`` netlist by ``tests/layout/netlist_bad.py``, each proved with a budget of
120 s. New base (``build/own/negative/CHECK.txt``):

==============================  =================================  ==================================
target                          wrong netlist                      the check printed (cut)
==============================  =================================  ==================================
``negative-equiv``              ``u_axis._0761_`` made a NOR       ``2 of 2 checks not passed
                                                                   (netlist exit 1 in 0.8 s, rtl exit
                                                                   2 in 101.4 s, total 107.3 s)``
``negative-equiv-spare``        input A of ``u_axis._0761_`` on    ``spare registers read in
                                the output Q of ``spare_0_ff``     functional mode (3 reads ...):
                                                                   spare_0_ff is read in functional
                                                                   mode: u_axis.g_entry[2].u_cg.u_icg
                                                                   /GATE (sg13g2_slgcp_1): a latch or
                                                                   clock gate; 2 of 2 checks not
                                                                   passed (netlist exit 2 in 36.7 s,
                                                                   rtl exit 2 in 108.7 s, total
                                                                   147.3 s)``
``negative-equiv-spare-gate``   input A of ``u_axis._0761_`` on    ``2 of 2 checks not passed
                                the open output of                 (netlist exit 1 in 1.0 s, rtl exit
                                ``spare_0_nand0``                  2 in 104.1 s, total 110.2 s)``
``negative-equiv-unpaired``     a copy of ``spare_0_ff`` named     ``1 of 2 checks not passed
                                ``extra_0_ff``, its outputs open   (netlist exit 0 in 0.6 s but
                                                                   refused: registers without a
                                                                   partner: 8119 in the golden, 8120
                                                                   in the netlist, one-sided compare
                                                                   points 0 and 1, rtl exit 0 in
                                                                   4.2 s, total 10.6 s)``
==============================  =================================  ==================================

6. Spare flip-flops in the scan flush and reset checks
======================================================

The scan flush test (``test-scan-base``, ``-eco``, ``-fast``; :doc:`equivalence`,
section 5) and the four-state reset check (``test-reset-rtl``, ``-base``, ``-eco``,
``-fast``; tests/reset) run in ``mk/sim.mk`` and are described in doc/signoff.rst,
section 4. Both find the spare flip-flops in the layout netlist by name and Liberty
function, not from a list:

* scan flush: every flip-flop, spares included, must be on a chain of its own clock,
  with the chain lengths of ``runs/scan_chains.txt``; the trace counts the spares on
  each chain and the result line gives their number.
* reset: ``tests/reset/spares.py`` lists the flip-flops named ``spare_*`` with the clock
  port behind each and writes the bench's probes (``spares.vh`` in the run folder, made
  anew from each netlist). The bench holds every spare's D at 1 through each reset
  pulse: at the pulse's end a spare whose domain is in reset must hold 0 (its RESET_B
  reaches it) and any other must hold 1 (its clock runs and its RESET_B is not on the
  other domain's tree); after the release D is back on its tie cell and every spare
  must hold 0 at the end of the 256-cycle window. A layout netlist without spare
  flip-flops, or one on neither clock, fails the check. The RTL has no spares, and its
  result line says so.

New base (``build/own/base/scan.txt``, ``build/own/base/reset.txt``)::

    PASS scan base: 9 of 9 chains flushed, 8138 flip-flops on chains (45 of them spare_*),
    1235 shift cycles, 0 trace errors

    PASS reset base: 3 resets (both, rst_n alone, presetn alone) from an all-X state, 15
    control outputs, none unknown in 256 clk cycles after each release; 45 spare
    flip-flops, 43 on clk, 2 on pclk: 0 where their domain is in reset and 1 where it is
    not at the end of each pulse (data held at 1), 0 at the end of each window

``test-reset-rtl`` printed the same first part and ``no spare flip-flops in the RTL``.

Negative tests: ``negative-scan`` (chain 3 cut) failed as before, ``8 of 9 chains
flushed, 7649 flip-flops on chains (45 of them spare_*) ...; chains failing the flush:
3``; ``negative-reset`` (the RTL with the ``irq`` driver cut) failed as before; the new
``negative-reset-spare`` (``tests/reset/negative.sh spare``) moves the RESET_B of the
first ``clk`` spare, ``spare_0_ff``, to the reset net of the first ``pclk`` spare
(``tests/reset/spare_bad.py``) in the routed base's netlist, and must see the check
name it. It printed (``build/own/negative/reset-spare.txt``)::

    PASS negative-reset-spare: the check failed as expected (RESET_B of spare_0_ff (clk)
    moved from rst_tree_clk_0_05600 to rst_tree_pclk_0_05723, the reset net of
    spare_43_ff (pclk)): FAIL reset base: spare flip-flops wrong after reset: spare_0_ff
    (2 findings)

the two findings being ``spare_0_ff holds 1 at the end of the pulse, not 0`` (``rst_n``
alone) and ``holds 0 ..., not 1`` (``presetn`` alone). ``make signoff`` runs ``negative-reset-spare``
with the other negative tests (``OWN_NEGATIVE``, mk/signoff.mk).

7. Negative tests
=================

Each ``make negative-CHECK`` makes its bad input with a script under ``tests/layout/``
from the real database, runs the same check on it through ``tests/layout/negative.sh``,
and passes only if the check exited non-zero with a FAIL line that holds every
expected message; a check that could not run on the bad input does not count. It writes
``build/own/negative/CHECK.txt``, whose first line is ``PASS negative-CHECK: the check
failed as expected: ...`` or ``FAIL negative-CHECK: ...``. The bad inputs are made in
``build/own/negative/CHECK/``; none is a file in the repository.

=============================  ====================================  ====================================
target                         bad input                             expected in the FAIL line
=============================  ====================================  ====================================
``negative-clocks``            BIN1's clock pin behind three delay   ``clk insertion delay``,
                               cells                                 ``is over 2.70 ns``, ``skew``
``negative-floorplan``         square die, 2 % more cell area        ``% is not 54 +- 0.5 %``, ``die
                                                                     aspect 1.000 is not 1.4``, ``base
                                                                     die``, ``eco die``, ``fast die``
``negative-placed``            CT1 moved, ``irq`` on the east        ``CT1 is not flush with the south
                               edge, chain 6 crossing to ``pclk``,   edge``, ``port irq is on the east
                               signal layers up to TopMetal1; since  edge``, ``chain 6 mixes clocks``,
                               the spare cells also spare group 7    ``ddm_signal_layers Metal2-TopMetal1
                               moved 20 um east and                  reaches TopMetal1``; since the spare
                               ``spare_12_nor1`` removed             cells also ``spare group 7 is off
                                                                     its grid point``, ``spare group 12
                                                                     lacks spare_12_nor1``
``negative-equiv``             one NAND made a NOR                   ``of 2 checks not passed`` (``not
                                                                     equivalent`` in the release run),
                                                                     ``netlist exit 1``
``negative-equiv-spare``       a functional gate reads a spare       ``spare_0_ff is read in functional
                               flip-flop's output                    mode``, ``of 2 checks not passed``
``negative-equiv-spare-gate``  a functional gate reads a spare       ``of 2 checks not passed``,
                               NAND's output                         ``netlist exit 1``
``negative-equiv-unpaired``    an added register, not named          ``refused: registers without a
                               ``spare_*``, that nothing reads       partner: 8119 in the golden``,
                                                                     ``8120 in the netlist``
=============================  ====================================  ====================================

All four of the release run passed there (``build/own/negative/CHECK.txt``). On the new
base all seven passed (``negative-floorplan`` with the base alone, section 3). The
three equivalence targets added with the spare cells, ``negative-reset-spare`` and
``negative-metal`` (doc/eco.rst, section 10.5) are in the sign-off's list of negative
tests (``OWN_NEGATIVE``, mk/signoff.mk), which ``make signoff`` runs.

8. Run times
============

The table gives the wall-clock seconds of each check in the release run, as the
``run time`` line of its result file gives them (``build/own/...``). For a negative
test the figure is the run of the check on the bad input alone; the release build does
not record the time taken to make the bad input, nor the time of ``make own-checks`` as
a whole.

========================  ========  =========================================
target                    seconds   part of
========================  ========  =========================================
``check-placed``          0.2       CI and ``make signoff``
``equiv-cts``             7.5       CI and ``make signoff``
``check-floorplan``       1.2       ``make signoff``
``check-clocks-base``     2.2       ``make signoff``
``check-clocks-eco``      1.9       ``make signoff``
``check-clocks-fast``     2.1       ``make signoff``
``negative-placed``       0.3       CI (check on the bad input)
``negative-clocks``       2.6       ``make signoff``
``negative-floorplan``    1.2       ``make signoff``
``negative-equiv``        103.3     ``make signoff`` (the RTL proof runs to its budget)
========================  ========  =========================================

New base, the same measure (``build/own/...``): ``check-placed`` 0.3 s, ``equiv-cts``
10.1 s (of which 4.6 s for the spare register proof), ``check-floorplan`` 0.5 s (base
alone), ``check-clocks-base`` 1.7 s, ``negative-placed`` 0.4 s, ``negative-clocks``
2.4 s, ``negative-floorplan`` 0.5 s (base alone), ``negative-equiv`` 107.4 s,
``negative-equiv-spare`` 147.4 s, ``negative-equiv-spare-gate`` 110.3 s,
``negative-equiv-unpaired`` 10.7 s.

9. What these checks do not cover
=================================

* Routed signal layers: ``check-placed`` holds the layer settings and the ports; the
  wires of the routed layout are judged by the sign-off's routing check.
* Placed utilization: reported, not limited; the specification bounds only the
  starting utilization, which ``check-floorplan`` holds.
* Typical and fast corners of the clock trees: reported by the flow
  (``runs/10_route_clocks.txt``) for the chip's integration; the limits bind at the slow
  corner only.
* Scan shift itself (the chains shifting a pattern): the scan flush test
  (:doc:`equivalence`, section 5).
* A spare cell in use: after a metal-only change a spare gate drives functional logic
  and is compared like any other cell. A spare flip-flop that functional mode reads has
  no partner in the synthesized netlist; the change's pairing list names its partner
  (section 10, :doc:`equivalence`, section 6). ``check-placed`` holds the spare groups as
  the base lays them out (ties, open outputs) on the clock tree database;
  ``check-placed-m1-REV`` holds them on each m1 revision against the change's list of
  used spares (section 10).

10. Stepping m1: the first stepping's netlist and the metal-only revisions
==========================================================================

Stepping m1 (:doc:`plan`, section 13; the define ``DDM_M1``) is made in the metal layers
alone on the routed base, eco and fast databases by ``flow/eco/m1_change.tcl``
(``mk/m1.mk``), into ``build/ddm/base_m1``, ``eco_m1`` and ``fast_m1``. Beside each
layout the change writes ``m1_spares.txt`` (one line ``INSTANCE MASTER PIN=NET ...`` a
used spare cell, for each signal pin that it connected) and ``m1_pairing.txt`` (one
line ``SPARE_FF_INSTANCE REGISTER``: the used ``pclk`` spare flip-flop and the m1
register that it holds, ``u_apb.ie_binsat``). The checks below read those lists. The
results are those of runs of 2026-12-24 on the three m1 layouts as ``mk/m1.mk`` built
them (13 spare cells of groups 33, 34, 43 and 44 in each, ``spare_44_ff`` holding
IE_BINSAT), with the checks of this commit; each result file is named.

==============================  ======================================  =============================================
target                          result file                             inputs
==============================  ======================================  =============================================
``check-synth-sha256``          ``build/own/all/synth-sha256.txt``      ``build/ddm/1_synth.v`` (the flow's synth
                                                                        target), ``tests/cases/synth_sha256/release_2.0.sha256``
``check-equiv-m1-REV``          ``build/own/REV/equiv-m1.txt``          ``build/ddm/REV_m1/final.odb``,
(alias ``equiv-m1-REV``)                                                ``m1_pairing.txt``, ``build/ddm_m1/1_synth.v``,
                                                                        ``design_m1.json``
``check-placed-m1-REV``         ``build/own/REV/placed-m1.txt``         ``build/ddm/REV_m1/final.odb``, ``m1_spares.txt``
``check-masks-m1-REV``          ``build/own/REV/masks-m1.txt``          ``build/ddm/REV_m1/final.gds``,
                                                                        ``build/ddm/REV/final.gds``, the kit's
                                                                        ``sg13g2.lyp``
``test-scan-REV_m1``            ``build/own/REV_m1/scan.txt``           ``build/ddm/REV_m1/final.odb``
``test-reset-REV_m1``           ``build/own/REV_m1/reset.txt``          ``build/ddm/REV_m1/final.odb``, ``m1_pairing.txt``
``check-clocks-REV_m1``         ``build/own/REV_m1/clocks.txt``         ``build/ddm/REV_m1/final.odb``
``report-resets-REV_m1``        ``build/own/REV_m1/reset_trees.txt``    ``build/ddm/REV_m1/final.odb``, the parasitics of
                                                                        ``build/signoff_REV_m1``
==============================  ======================================  =============================================

REV is ``base``, ``eco`` or ``fast``. The result file of ``check-CHECK-m1-REV`` lies in
``build/own/REV/CHECK-m1.txt``, where the sign-off summary looks for it
(``tests/signoff_summary.py``); the alias ``equiv-m1-REV`` runs the same check.

10.1 The first stepping's netlist is release 2.0's
--------------------------------------------------

Without the define the RTL must synthesize to the frozen netlist, byte for byte, so
that the base, eco and fast layouts, views and figures stay those of release 2.0.
``tests/layout/check_synth_sha256.py`` compares the sha256 of ``build/ddm/1_synth.v``
with the one sum of ``tests/cases/synth_sha256/release_2.0.sha256``, which says that it is
release 2.0's ``1_synth.v``, built from commit da597a9. The target depends on the flow's
synth target, so a changed RTL is synthesized again before the comparison. It runs in
``make test`` (CI). Result: ``PASS synth-sha256 all: build/ddm/1_synth.v (7199231
bytes) has sha256 cd5d66e3c52a9ef3fb4dea745debfbf2886479d72610b68ab98244134aac9b26,
release 2.0's (tests/cases/synth_sha256/release_2.0.sha256)`` in 0.2 s.

Negative test, ``make negative-synth-sha256`` (also in ``make test``): a copy of the
netlist with its first ``sg13g2_inv_1`` made ``sg13g2_inv_2``. It printed ``FAIL
synth-sha256 negative: build/own/negative/synth-sha256/1_synth.v (7199231 bytes) has
sha256 438b7762eae3e8b7082678026c60ce0981d28f7ed7f8b08a3b87bb9e1e589929, which is not
release 2.0's cd5d66e3...`` (``build/own/negative/synth-sha256.txt``).

10.2 Equivalence with the pairing list
--------------------------------------

``check-equiv-m1-REV`` runs the equivalence stage (:doc:`equivalence`, section 6) on
the m1 layout against the m1 reference netlist and the RTL of ``design_m1.json`` with
the define ``DDM_M1``, with the revision's ``m1_pairing.txt``: the listed spare is paired
with ``u_apb.ie_binsat$_DFFE_PP0P_`` of the reference, every other spare register must
be read by nothing. All three passed:

========  ==================================================================================  ========
revision  result (``build/own/REV/equiv-m1.txt``)                                             total s
========  ==================================================================================  ========
base_m1   equivalent to build/ddm_m1/1_synth.v and the RTL of design_m1.json; 44 spare        17.5
          registers unread, 1 paired by list (spare_44_ff = u_apb.ie_binsat$_DFFE_PP0P_;
          m1_pairing.txt) (netlist exit 0 in 1.2 s, rtl exit 0 in 5.7 s)
eco_m1    the same (netlist exit 0 in 1.3 s, rtl exit 0 in 7.1 s)                             15.3
fast_m1   the same (netlist exit 0 in 1.3 s, rtl exit 0 in 6.0 s)                             15.0
========  ==================================================================================  ========

Negative tests: ``make negative-equiv-m1-unlisted`` (spare_0_ff, which the list does not
name, read by a gate of the stream unit in a copy of the base_m1 netlist) and ``make
negative-equiv-m1-golden`` (the base_m1 layout against the first stepping's
``build/ddm/1_synth.v`` and ``design.json``, with base_m1's list); what they printed is
in :doc:`equivalence`, section 6.

10.3 Placed design with the list of used spares
-----------------------------------------------

``tests/layout/check_placed.tcl`` with ``DDM_USED_SPARES=m1_spares.txt`` runs all of
section 4 on the routed m1 database, and changes only the rule of the spare cells:

* every spare cell that the list does not name must still be free: logic inputs and a
  flip-flop's D on its group's tie cells, logic outputs and a flip-flop's ``Q_N`` open,
  and a flip-flop's ``Q`` reaching, through buffers and inverters, only scan data pins
  and scan outputs (:doc:`design_review`, DR-20); a failure names the pin and says that
  the cell is not in the list;
* every listed cell must exist in a spare group, have the listed master, have each
  listed pin on the listed net, and be off its ties (an input off its tie or an output
  that drives something); a listed cell still on its ties with its outputs open fails;
* the used flip-flop keeps the checks of every spare flip-flop: clock from its domain's
  port through buffers alone, reset from its domain's reset tree, scan enable from
  ``scan_en``, on a chain of its own clock.

Without the list the check is the one of section 4, with the rule for a flip-flop's
outputs added (``Q_N`` open, ``Q`` only to scan data pins), which the base, the clock
tree database and the other revisions meet: ``check-placed`` on ``7_cts.odb`` still
passed with its figures of before, and so did the routed base. The base_m1 layout
without the list fails, naming the used cells (``spare_33_inv1/Y drives
spare_33_inv1_net, not open; spare_33_inv1/A is not on a tie cell of spare group 33;
...``). With the list all three passed (0.7, 0.6 and 1.0 s), each with the line of
section 4 and ``the 13 spare cells of m1_spares.txt used as listed (1 flip-flop), each
off its ties with its listed pins on their nets, and every other spare tied and open``
(``build/own/REV/placed-m1.txt``).

Negative test, ``make negative-placed-m1``: ``tests/layout/placed_m1_bad.tcl`` copies the
base_m1 database with ``spare_0_nand0/A``, which the list does not name, moved off its
tie onto a functional net (input A of the first ``sg13g2_nand2_1`` of ``u_axis``), and
copies the list with ``spare_1_buf``, still on its tie, added. The check printed ``FAIL
placed-m1 negative: spare_0_nand0/A is not on a tie cell of spare group 0 and is not in
the list of used spares; spare_1_buf is listed as used but all its inputs are on its ties
and its outputs open`` (``build/own/negative/placed-m1.txt``, 0.6 s).

10.4 Masks below Metal1
-----------------------

A metal-only change keeps every mask below Metal1. ``tests/layout/check_masks.py``
(``$PYTHON_EXE``, which has KLayout's module) reads the m1 GDS and its start's GDS and
XORs each layer of the top cell, the hierarchy kept (KLayout's deep regions); any polygon
of an XOR is a difference. The layers compared:

* every layer that the kit's layer properties (``sg13g2.lyp``) list before Metal1, with
  all the datatypes it gives them: the file's order is the process order, so these are
  the front-end layers and the contact, Substrate, Activ, GatPoly, PolyRes, NWell,
  nBuLay, PWell, pSD, nSD, SalBlock, ThickGateOx and Cont (56 datatypes), fill included
  (Activ.filler 1/22, GatPoly.filler 5/22);
* every other layer with shapes that is not in the metal stack: DigiBnd 16/0, SRAM 25/0
  and the cell boundaries, prBoundary 189/4, and any layer that the kit does not name.

Left out: the metal stack (the names from Metal1 to Passiv: metals, vias, MIM,
passivation; 24 layers with shapes in these files), which a metal-only change may
change, and text labels, which are no mask shapes. The result line names each layer
compared with its polygon count and says which hold no shape.

All three passed; the line of base_m1 (``build/own/base/masks-m1.txt``, 26.5 s):
``PASS masks-m1 base: build/ddm/base_m1/final.gds equals build/ddm/base/final.gds in
every layer below Metal1 (XOR empty): Activ 1/0 (499 polygons in the hierarchy), GatPoly
5/0 (649 ...), Cont 6/0 (4198 ...), pSD 14/0 (217 ...), NWell 31/0 (115 ...); the other 51
datatypes of the kit's layers below Metal1 (...) hold no shape in either, fill included
(Activ.filler 1/22 (no shapes in either), GatPoly.filler 5/22 (no shapes in either));
also equal, neither metal nor below it: DigiBnd 16/0 (46 ...), SRAM 25/0 (4 ...),
prBoundary.boundary 189/4 (61 ...); not compared: the metal stack Metal1 to TopMetal2 (24
layers with shapes)``. eco_m1 against eco (23.3 s) and fast_m1 against fast (22.9 s)
gave the same figures. Neither GDS holds fill on any layer (no datatype 22), so the
fill datatypes below Metal1 are compared and empty in both.

Negative test, ``make negative-masks``: ``tests/layout/masks_bad.py`` copies the base_m1
GDS with the first ``sg13g2_nand2_1`` of the top cell moved one site (0.48 um) east. The
check printed ``FAIL masks negative: build/own/negative/masks/bad.gds and
build/ddm/base/final.gds differ below Metal1 or on a layer that is not metal: Activ 1/0:
4 polygons of XOR, 1.786 um2, within (46.380, 726.350) .. (48.180, 728.940) um; GatPoly
5/0: 8 polygons of XOR, 1.298 um2, ...; Cont 6/0: 30 polygons of XOR, 0.518 um2, ...; 1
more layers`` (``build/own/negative/masks.txt``, 40.9 s). The same check also tells
the fast revision from the base, whose ECO rounds resized cells: fast's GDS against the
base's differs in Activ (74 polygons of XOR), GatPoly and Cont.

10.5 Scan flush, reset and clocks
---------------------------------

``tests/scan/run.sh``, ``tests/reset/run.sh`` and the clock check take the m1 revisions
as they take the others (targets above). The reset check gets the revision's
``m1_pairing.txt`` (``DDM_USED_SPARES``): ``tests/reset/spares.py --used`` takes the
listed spare flip-flop out of the spares whose data input the bench forces, and gives the
bench probes of its own (``USED_CASE`` and ``USED_WRONG`` lines): as a functional
register of the stepping it must hold 0 at the end of every pulse of its domain's reset
and at the end of every window, with its data input left to its multiplexer. The other
44 spares are checked as before. Results, the same for the three revisions:

* ``PASS scan base_m1: 9 of 9 chains flushed, 8138 flip-flops on chains (45 of them
  spare_*), 1235 shift cycles, 0 trace errors`` (3.1 s; eco_m1 3.2 s, fast_m1 2.9 s;
  ``build/own/REV_m1/scan.txt``): the used spare stays on chain 8 with its scan link.
* ``PASS reset base_m1: 3 resets (both, rst_n alone, presetn alone) from an all-X state,
  15 control outputs, none unknown in 256 clk cycles after each release; 44 spare
  flip-flops, 43 on clk, 1 on pclk: 0 where their domain is in reset and 1 where it is not
  at the end of each pulse (data held at 1), 0 at the end of each window; used as
  functional registers by m1_pairing.txt: spare_44_ff = u_apb.ie_binsat on pclk, 0 at the
  end of each pulse of its reset and of each window (its data input not forced)`` (2 to 3
  s each; ``build/own/REV_m1/reset.txt``).
* ``PASS clocks base_m1: clk 7832 sinks (6 SRAM clock pins) insertion 1.826 ns skew 0.415
  ns; pclk 312 sinks (0 SRAM clock pins) insertion 0.779 ns skew 0.062 ns at the slow
  corner (limits 2.7 ns, 0.6 ns)``, the same figures on eco_m1 and fast_m1 (2.1 to 2.5 s;
  ``build/own/REV_m1/clocks.txt``); the start's ``pclk`` figures were 0.777 ns and
  0.065 ns.
* The reset-tree report (``mk/resets.mk``) takes the three m1 revisions, with the
  parasitics of their whole sign-offs (``build/signoff_REV_m1/parasitics``). Run once on
  base_m1 with the parasitics of its sign-off subset (``make report-resets-base_m1
  RESETS_PARASITICS_base_m1=build/m1probe_base/parasitics``): ``u_rst_clk`` 850 sinks,
  depth 4, spread 0.780 ns, recovery +5.211 ns and removal +1.537 ns at the slow corner;
  ``u_rst_pclk`` 302 sinks, depth 3, recovery +18.046 ns. ``runs/reset_trees.txt`` is not
  renewed until a whole ``make report-resets`` runs after the six sign-offs.

The negative tests of these checks are those of the first stepping (``negative-scan``,
``negative-reset``, ``negative-reset-spare``, ``negative-clocks``); they run on the base.

11. Derivative ddm64
====================

The 64-lag derivative (:doc:`plan`, section 14) is held by the same checks as ``ddm``,
run on its own databases with its own settings. Each rule gives the place-and-route
session ``DDM_PRODUCT=ddm64`` and ``DDM_BUILD=build/ddm64``, so that a check reads the
derivative's die and spare grid whatever product make was given (``mk/checks.mk``,
``mk/sim.mk``, ``mk/resets.mk``). The targets end in ``-ddm64`` or name the revisions
``ddm64_base`` and ``ddm64_eco``; their results stand in ``build/own/ddm64/`` and
``build/own/ddm64_REV/``. The results below come from runs on the derivative's layouts
in ``build/ddm64/`` (the clock tree stage's database, the routed base and its eco
revision) with the checks of commit c8bbc6e.

11.1 Checks and results
-----------------------

All the checks of the derivative passed, as the table gives; REV is ``base`` or
``eco``.

============================  ====================================  ===============================================
target                        result file                           result
============================  ====================================  ===============================================
``equiv-cts-ddm64``           ``build/own/ddm64/equiv_cts.txt``     ``7_cts.odb`` equivalent to
                                                                    ``build/ddm64/1_synth.v`` and the RTL of
                                                                    ``design_ddm64.json``; 48 spare registers read
                                                                    by nothing in functional mode (17.3 s)
``check-placed-ddm64``        ``build/own/ddm64/placed.txt``        core aspect 1.399, 6 macros as planned,
                                                                    keep-out 10 um clear, 180 ports on their
                                                                    edges, 9,480 scan flip-flops on 9 chains,
                                                                    signals up to Metal5; 48 spare groups on the
                                                                    200 um grid, 3 on ``pclk`` (0.6 s)
``check-floorplan-ddm64``     ``build/own/ddm64/floorplan.txt``     utilization 53.98 % with 672 spare cells, die
                                                                    2109.12 x 1512.00 um (aspect 1.395), core
                                                                    aspect 1.399; the dies of ddm64_base and
                                                                    ddm64_eco equal the floorplan's (1.4 s)
``check-clocks-ddm64_REV``    ``build/own/ddm64_REV/clocks.txt``    ``clk`` 9,172 sinks (6 SRAM clock pins),
                                                                    insertion 2.035 ns, skew 0.400 ns; ``pclk``
                                                                    314 sinks, 1.109 ns and 0.064 ns; the same in
                                                                    both revisions (3.3 s and 2.9 s)
``test-scan-ddm64_REV``       ``build/own/ddm64_REV/scan.txt``      9 of 9 chains flushed, 9,480 flip-flops on
                                                                    chains (48 of them spare), 1,402 shift
                                                                    cycles, 0 trace errors (3.9 s and 4.3 s)
``test-reset-rtl-ddm64``      ``build/own/ddm64/reset-rtl.txt``     the RTL of ``design_ddm64.json`` with its
                                                                    defines: 3 resets from an all-X state, none
                                                                    of the 15 control outputs unknown after any
                                                                    release
``test-reset-ddm64_REV``      ``build/own/ddm64_REV/reset.txt``     the same on each routed netlist, and the 48
                                                                    spare flip-flops (45 on ``clk``, 3 on
                                                                    ``pclk``) 0 at the end of each window
``report-resets-ddm64``       ``build/own/ddm64/resets.txt``        the reports of ddm64_base and ddm64_eco
                                                                    written (``runs/ddm64/reset_trees.txt``)
============================  ====================================  ===============================================

The placed-design check holds the derivative to the targets of section 4 with the
derivative's settings. Its chains hold 1,145 or 1,146 flip-flops on ``clk`` and 314 on
``pclk``, and the nearest row lies 10.40 um from a macro. The placed utilization is
60.7 %. The farthest cell from a spare flip-flop lies 249.2 um from it (the grid's
reach is 251.7 um), and the spare cells take 0.89 % of the standard-cell area. The
check now also fails a database whose die is not its settings' die, so a database of
one product checked with the other's settings fails.

The reset-tree report of the derivative (``make report-resets-ddm64``) gives at the
slow corner that the ``clk`` reset reaches 862 sinks through 4 cells, the latest
1.996 ns after the synchronizer, and the ``pclk`` reset 304 sinks through 3 cells, the
latest 1.279 ns after it. These figures rest on the parasitics of a sign-off probe of
the base layout, not on those of the whole sign-offs. The report is renewed when ``make
signoff`` runs it after them (doc/signoff.rst, section 4.1).

11.2 Negative tests
-------------------

Each negative test of the derivative makes its bad input from the derivative's own
database, in the way that ``ddm``'s does (sections 2 to 7), and passed: the check
failed with every expected message. The table gives what each printed
(``build/own/negative/CHECK-ddm64.txt``, cut).

================================  ==========================================  ==============================================
target                            bad input                                   the check printed
================================  ==========================================  ==============================================
``negative-equiv-ddm64``          the first ``sg13g2_nand2_1`` of ``u_axis``  ``2 of 2 checks not passed (netlist exit 1 in
                                  in the ``7_cts`` netlist made a NOR         1.4 s, rtl exit 2 in 103.1 s, total 112.7 s)``
``negative-placed-ddm64``         CT1 moved, ``irq`` on the east edge,        ``CT1 is not flush with the south edge``, ...,
                                  chain 6 crossing to ``pclk``, signal        ``port irq is on the east edge, not north``,
                                  layers up to TopMetal1, spare group 7       ``chain 6 mixes clocks: pclk 1, clk 1145``,
                                  moved, ``spare_12_nor1`` removed            ``spare group 7 is off its grid point``,
                                                                              ``spare group 12 lacks spare_12_nor1``
``negative-floorplan-ddm64``      square die, 2 % more cell area              ``utilization 55.98 % is not 54 +- 0.5 %; die
                                                                              aspect 1.000 is not 1.4 +- 0.03; ddm64_base
                                                                              die 2109.12 x 1512.00 um differs from the
                                                                              floorplan's 1785.77 x 1785.77 um``, and the
                                                                              same for ddm64_eco
``negative-scan-ddm64``           chain 3 of the routed base cut before its   ``8 of 9 chains flushed, 8907 flip-flops on
                                  574th flip-flop                             chains (38 of them spare_*) ...; chains
                                                                              failing the flush: 3``
``negative-reset-ddm64``          the derivative's RTL with the ``irq``       ``unknown after reset: irq``
                                  driver cut
``negative-reset-spare-ddm64``    RESET_B of ``spare_0_ff`` (``clk``) moved   ``spare flip-flops wrong after reset:
                                  to the reset net of ``spare_45_ff``         spare_0_ff (2 findings)``
                                  (``pclk``)
``negative-clocks-ddm64``         BIN1's clock pin of the routed base behind  ``clk insertion delay 3.489 ns is over
                                  three delay cells                           2.70 ns; clk skew 1.854 ns is over 0.60 ns;
                                                                              BIN1: a capture register is clocked 1.569 ns
                                                                              before the macro``
================================  ==========================================  ==============================================

The views' negative cases of the derivative (``make views-negative-ddm64``) are in
:doc:`integration`, section 11.4.

11.3 The m1 reference netlist is release 3.0's
----------------------------------------------

The derivative's RTL change, the define ``DDM_LAGS64``, must leave stepping m1 as
released. ``check-synth-m1-sha256`` compares the sha256 of the m1 reference netlist,
``build/ddm_m1/1_synth.v`` (the RTL with ``DDM_M1`` alone), with the one sum of
``tests/cases/synth_sha256/m1_release_3.0.sha256``, release 3.0's netlist built from commit
377eb2c, as section 10.1 does for the first stepping. It runs in ``make test`` (CI).
Result: ``PASS synth-m1-sha256 all: ... (7200767 bytes) has sha256
7c12187ef84839f47cd90a4ca4f7941607ab64fa310463609a8bc2f9cabd3bd5, release 3.0's`` in
0.2 s.

Negative test, ``make negative-synth-m1-sha256`` (also in ``make test``): a copy of the
netlist with its first ``sg13g2_inv_1`` made ``sg13g2_inv_2``. It printed ``FAIL
synth-m1-sha256 negative: ... has sha256
f4a1cc77e7c8bf32cb68dfccf66fdec1fd7dfa9afde04fee2867a90050ff7886, which is not release
3.0's 7c12187e...`` (``build/own/negative/synth-m1-sha256.txt``).

12. Resets at their minimum length
==================================

``test-reset-length`` holds the RTL of ``design_m1.json`` to the minimum reset lengths
and the recovery times of :doc:`interface`, section 6. Each reset, alone and both
together, is held for exactly its minimum at every offset across a transfer between the
clocks, from an unknown and from random start states, and the block must then answer and
run as the interface gives. ``test-reset-length-ddm64`` runs the same check on the RTL of
``design_ddm64.json``. The first runs in ``make test`` and both in ``make signoff``
(``OWN_CHECKS``). Both are checks of the RTL and need no layout.

12.1 Method
-----------

``tests/reset/length.sh`` runs the bench ``tests/reset/tb_reset_length.v`` in four
simulations side by side (``RESET_LENGTH_JOBS`` in ``mk/sim.mk``, 4), at ``clk`` 8.4268 ns
and ``pclk`` 20 ns. Part 0 starts from all X in four states. Parts 1 to 3 start from a
state of ``ddm`` drawn at random with seeds 1 to 3, in the simulator's two-state mode
(tools/README.rst, section 4). The trials are dealt out to the parts in turn.

Each part holds both resets high for 45 ns and then low for 200 ns, so that every
asynchronous clear sees a falling edge whatever the start state. A reference run follows:
the reference configuration (SUBLEN 128, NINT 1) applied, START 48 samples before an
epoch, and its first map recorded. The sample pins repeat one pattern of 4,096 samples
from sample 0 after every ``rst_n``, so every map of such a run is equal and any later
run can be compared with the reference run bin for bin.

A trial leads a transfer in on the running block, lowers the reset at an offset from the
transfer's reference time, and holds it for exactly its minimum (``rst_n`` 80 ns,
``presetn`` 20 ns, both 20 ns). Fall and rise are kept 0.25 ns away from every rising
clock edge, where a synchronizer would decide by metastability. The offsets step by
7.3 ns, less than either clock period, so each ``clk`` and each ``pclk`` cycle of the
transfer gets a reset that starts in it. The table gives the three transfers.

============  ===============================  =======================  ================  ===============
transfer      lead-in                          reference time           sweep             measured span
============  ===============================  =======================  ================  ===============
command       START while running (no effect;  end of its access phase  -15.0 to 240.5    0 to 160 ns
              one that outlived ``rst_n``                               ns, 36 offsets
              would start a run)
event         MAP_DONE of the run's first map  the map's last bin beat  0.5 to 277.9 ns,  8.4 to 244.4 ns
                                                                        39 offsets
bundle        APPLY 26 samples before a        end of its access phase  -15.0 to 335.4    0 to 280 ns
              period's end, taken there                                 ns, 49 offsets
============  ===============================  =======================  ================  ===============

The plan thus holds 124 trials for each reset, 372 in all. The span of a transfer is
measured inside the crossings (the busy flags of both halves) in the trials in which the
transfer ended before the reset fell, and the check fails if a span leaves its sweep.

After each reset the bench checks the accesses of :doc:`interface`, section 6.1, and the
block's state. Edge n is the n-th rising edge of ``pclk`` after the reset rises. The
first transfer is driven as the reset rises, so that it ends at edge 2, the second ends
at edge 4 and the third at edge 6.

==================  ==============================================================================
reset               checks
==================  ==============================================================================
``rst_n`` alone     a STOP ending at edge 2 has no PSLVERR (accepted and dropped); a STOP ending at
                    edge 4 has no PSLVERR and STATUS at edge 6 reads CMD_PENDING 1 (served) and
                    RUNNING 0; 96 ``clk`` cycles after the rise APPLY_PENDING and RUNNING read 0
                    and APPLIED_SEQ is unchanged; no sticky bit but MAP_DONE in the event's trials;
                    then CFG_SEQ and NCO_FREQ are written with other values without APPLY, and the
                    next run must carry the applied set (its CFG_SEQ, the reference run's bins)
``presetn`` alone   a CFG_SEQ write (an ID read in every other trial) ending at edge 2 has no
                    PSLVERR and is not served (the read gives 0, CFG_SEQ reads 0 later); an ID read
                    ending at edge 4 is served; STATUS at edge 6 reads RUNNING 1 (the run goes on),
                    CMD_PENDING and APPLY_PENDING 0 and no sticky bit, also 40 ``pclk`` cycles
                    later; APPLIED_SEQ reads 0; the run is stopped and its last frames compared,
                    which may carry the configuration from before the reset or, in the bundle's
                    trials, the new one, whole
both                as ``presetn`` alone, with RUNNING 0 at edge 6; the reload is taken and the
                    reference configuration applied again
every trial         no unknown ``irq``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
                    ``pready`` or ``pslverr`` from the power-up reset on; ``irq`` 0 (no interrupt
                    is enabled); no stream beat outside a run; then START 48 samples before an
                    epoch, and the run's first map must equal the reference run's (bins, map
                    number, CFG_SEQ, flags 0, LAGS)
==================  ==============================================================================

A frame that a later ``rst_n`` cuts is compared as far as it came. A trial with a finding
ends with a power-up reset and a new reference configuration, so that the next trial
starts clean; a part stops after 12 failed trials. The check fails if a part does not end,
prints a finding, or does not hold its share of the planned trials, if the parts'
reference maps differ, or if a transfer's span is unknown or leaves its sweep.

12.2 Results
------------

Both checks passed on the RTL of this revision. The times are the wall-clock seconds of
the result files on the shared machine, where runs of the first check took 21 to 32 s
and of the second 29 to 38 s.

============================  =======================================  ======================================  ======
target                        result file                              result                                  time
============================  =======================================  ======================================  ======
``test-reset-length``         ``build/own/rtl/reset-length.txt``       372 of 372 trials pass; 675 frames      21 s
                                                                       compared whole, 6 compared as far as
                                                                       ``rst_n`` cut them; the four reference
                                                                       maps equal (checksum 4149dfa1)
``test-reset-length-ddm64``   ``build/own/ddm64/reset-length.txt``     the same at 64 lags (checksum           29 s
                                                                       093f609e)
============================  =======================================  ======================================  ======

12.3 Negative test
------------------

``make negative-reset-length`` runs the check on a copy of the RTL in which the command
channel's ``pclk`` half is no longer cleared by the ``clk`` reset: in
``build/own/negative/reset-length/rtl/ddm_cdc.v`` the ``peer_up`` of ``u_cdc.u_cmd_tx``
is tied to 1 instead of ``clk_up``. It passes only if the check fails with its first
finding on ``rst_n`` across the command transfer. It passed in 10 s
(``build/own/negative/reset-length/result.txt``): 48 trials failed, 12 in each part, the
first of them ``trial 0 rst_n command offset -15.0 ns: STOP ending at edge 2 after rst_n
refused with PSLVERR, not accepted and dropped``. The START that leads in stays pending
through the reset, so the STOPs after it are refused, and the START reaches the ``clk``
domain after the reset and holds APPLY_PENDING and RUNNING at 1.

12.4 Shorter resets
-------------------

The bench takes other lengths and subsets as plusargs through ``DDM_RESET_LENGTH_ARGS``,
for example ``+rst_n_ns=40 +kinds=1 +transfers=1 +step_ns=0.9``. ``kinds`` is a mask of
``rst_n`` alone (1), both (2) and ``presetn`` alone (4), ``transfers`` one of the
command (1), the event (2) and the bundle (4). Such runs show what each minimum covers.
With ``rst_n`` alone across the command transfer, at a step of 0.9 ns in six parts
(``DDM_RESET_LENGTH_PARTS=6``, 289 trials), the check failed at 38 ns (9 trials) and 40 ns (2 trials) and passed at 42, 43
and 44 ns. At 40 ns the START in flight reached the ``clk`` domain after the reset, and
the STOP at edge 4 set IDLE_DONE. The bound of :doc:`interface`, section 6, is 43.2 ns
for the worst phase of the two clocks, which the bench's fixed clock phase need not
reach. ``presetn`` alone and both at 1, 5 and 10 ns gave no finding on the block; the
bench reported only that the accesses after a pulse that ends inside the lead-in
transfer could not start at its rise.

13. Stepping m2: the metal-only revisions of both products
==========================================================

Stepping m2 (:doc:`plan`, section 15) is made in the metal layers alone by
``flow/eco/m2_change.tcl`` (``mk/m2.mk``) on ``ddm``'s base_m1, eco_m1 and fast_m1 and on
``ddm64``'s base and eco, into ``build/ddm/REV_m2`` and ``build/ddm64/REV_m2``. Beside
each layout the change writes ``m2_spares.txt`` (every spare cell in use, stepping m1's
included, in the form of section 10) and ``m2_pairing.txt`` (``ddm``: ``spare_44_ff
u_apb.ie_binsat``; ``ddm64``: comments only, since its m1 function is in its RTL). The
checks of section 10 run on each m2 revision with the m2 reference netlist and design
file, under the revision's own name (REV below is base_m2, eco_m2, fast_m2,
ddm64_base_m2 or ddm64_eco_m2).

==============================  ======================================  =============================================
target                          result file                             inputs
==============================  ======================================  =============================================
``check-equiv-REV``             ``build/own/REV/equiv.txt``             the layout, ``m2_pairing.txt`` when it has an
                                                                        entry, the m2 reference netlist and design file
``check-placed-REV``            ``build/own/REV/placed.txt``            the layout, ``m2_spares.txt``
``check-masks-REV``             ``build/own/REV/masks.txt``             the revision's and its start's GDS
``test-scan-REV``               ``build/own/REV/scan.txt``              the layout
``test-reset-REV``              ``build/own/REV/reset.txt``             the layout, ``m2_pairing.txt``
``check-clocks-REV``            ``build/own/REV/clocks.txt``            the layout
``check-m2-timing-START``       ``build/own/LEVEL_START_m2/m2-timing``  both layouts and the parasitics of their whole
                                ``.txt``                                sign-offs (:doc:`eco`, section 13)
``test-reset-m2_rtl``,          ``build/own/m2_rtl/reset.txt``,         the m2 RTL of each product
``-ddm64_m2_rtl``               ``build/own/ddm64_m2_rtl/reset.txt``
``check-synth-ddm64-sha256``    ``build/own/all/synth-ddm64-sha256``    ``build/ddm64/1_synth.v``,
                                ``.txt``                                ``tests/cases/synth_sha256/ddm64_release_4.0``
                                                                        ``.sha256``
==============================  ======================================  =============================================

Two checks changed for the stepping. The mask check still fails on any difference below
Metal1, and now also lists the metal and via layers that differ from the start, the
masks that the stepping changes, without judging them. The placed-design check, given a
list of used spares, accepts a spare tie cell whose every load the change took and names
it, since the change leaves such a tie cell without a net.

Results of the release 6.1 run (2026-12-26) on the five m2 layouts, with the clear of
``clk_up`` in each:

* equivalence: all five equal to their m2 reference netlist and RTL; in ``ddm`` 44 spare
  registers unread and ``spare_44_ff`` paired with ``u_apb.ie_binsat``, in ``ddm64`` 48
  spare registers unread and no pairing list (14 to 19 s);
* placed design: ``ddm``'s revisions use the 43 spare cells of their list (one
  flip-flop) and leave ``spare_tie_38_1`` and ``spare_tie_44_0`` without a net;
  ``ddm64``'s use 44 (no flip-flop) and leave three (``spare_tie_34_2``,
  ``spare_tie_40_1``, ``spare_tie_40_2``);
* masks: every layer below Metal1 equal to the start's, fill included, in all five; the
  same eight layers differ in each, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4 and
  Metal5, with Metal1 and TopMetal1 unchanged (45 to 67 s);
* scan flush 9 of 9 chains, the four-state reset check and the clock checks pass in all
  five; ``clk`` insertion 1.824 to 1.826 ns and skew 0.415 ns in ``ddm``, 2.035 and
  0.400 ns in ``ddm64``;
* the four-state reset check passes on the m2 RTL of both products, and the derivative's
  reference netlist has release 4.0's sha256 (24a94da6...).

``make negative-equiv-m2-golden`` checks base_m2's netlist against the m1 reference
netlist and design file and passes only when that fails (2 of 2 checks not passed, 24 s).
``negative-masks`` still fails on the moved cell of section 10.4, and
``negative-synth-ddm64-sha256`` on a netlist with one inverter resized.

14. Stepping lp
===============

Stepping lp (:doc:`plan`, section 16) is a new layout of ``ddm`` from the lp RTL, made
in ``build/ddm_lp``: base_lp, and eco_lp made from it by timing ECO rounds (:doc:`eco`,
section 14). base_lp takes the checks of a base and eco_lp those of an ECO revision.
They are the scripts of sections 2 to 6, run by the rules of ``mk/lp_checks.mk`` with
``DDM_STEPPING=lp`` and the lp build folder, so that a check reads the die, spare grid
and settings of lp whatever ``STEPPING`` make was given. The simulations take
``design_lp.json`` and the lp scan record, ``runs/lp/scan_chains.txt``, because the lp
chains are stitched anew. Three kinds of check are new: the sums of both m2 reference
netlists, the proof that the lp reference netlist has m2's function
(``mk/lp_equiv.mk``), and the checks inside the generator of the power reports.

The results below come from the working build, from runs made up to commit f18c5ab on
the layouts that ``make STEPPING=lp flow`` and ``make STEPPING=lp eco`` built there.
Each names its result file in that build. The release run of ``make signoff`` repeats
them all, apart from the power report's, which is not part of it (section 14.4).

14.1 Checks of the lp layouts
-----------------------------

All the checks of the lp layouts passed in the release 6.1 run, as the table gives, on
the lp layout with the clear of ``clk_up``. REV is ``base_lp`` or ``eco_lp``.

======================  ================================  ============================================================
target                  result file                       result
======================  ================================  ============================================================
``equiv-cts-lp``        ``build/own/lp/equiv_cts.txt``    ``7_cts.odb`` equivalent to ``build/ddm_lp/1_synth.v`` and
                                                          the RTL of ``design_lp.json``; 45 spare registers read by
                                                          nothing in functional mode (netlist exit 0 in 0.9 s, RTL
                                                          exit 0 in 6.0 s, 15.7 s in all)
``check-placed-lp``     ``build/own/lp/placed.txt``       core aspect 1.397, 6 macros as planned, keep-out 10 um
                                                          clear, 180 ports on their edges, 8,139 scan flip-flops on 9
                                                          chains, signals up to Metal5; 45 spare groups on the 200 um
                                                          grid, 2 on ``pclk``; a spare flip-flop within 230.2 um of
                                                          every cell (the grid's reach is 239.1 um); spares 0.97 % of
                                                          the cell area
``check-floorplan-lp``  ``build/own/lp/floorplan.txt``    utilization 54.13 % with 630 spare cells, die 2033.28 x
                                                          1459.08 um (aspect 1.394), core aspect 1.397; the dies of
                                                          base_lp and eco_lp equal the floorplan's
``check-clocks-REV``    ``build/own/REV/clocks.txt``      ``clk`` 7,832 sinks (6 SRAM clock pins), insertion 2.014 ns,
                                                          skew 0.515 ns; ``pclk`` 313 sinks, insertion 0.823 ns, skew
                                                          0.031 ns; the same in both revisions
``test-scan-REV``       ``build/own/REV/scan.txt``        9 of 9 chains flushed, 8,139 flip-flops on chains (45 of
                                                          them spare), 1,235 shift cycles, 0 trace errors
``test-reset-lp_rtl``   ``build/own/lp_rtl/reset.txt``    the RTL of ``design_lp.json`` (define ``DDM_LP``): 3 resets
                                                          from an all-X state, none of the 15 control outputs unknown
                                                          after any release; no spare flip-flop in the RTL
``test-reset-REV``      ``build/own/REV/reset.txt``       the same on each routed netlist, and the 45 spare flip-flops
                                                          (43 on ``clk``, 2 on ``pclk``) 0 where their domain is in
                                                          reset and 1 where it is not at the end of each pulse, 0 at
                                                          the end of each window (3 s each)
``report-resets-lp``    ``build/own/lp/resets.txt``       the reports of base_lp and eco_lp written
======================  ================================  ============================================================

The lp layouts hold one flip-flop more than the second base (8,139 against 8,138, 313
on ``pclk`` against 312), because the lp RTL has stepping m2's function and holds
IE_BINSAT in a register of its own (``u_apb.ie_binsat``), where the m2 revisions use
``spare_44_ff``. The chains hold 978 or 979 flip-flops on ``clk`` and 313 on ``pclk``.
The clock tree reaches its sinks about 0.19 ns later than the second base's, within
both limits (:doc:`integration`, section 15.2).

The reset-tree reports of the release 6.1 run (runs/lp/reset_trees.txt, from the whole
sign-offs' parasitics) give, at the slow corner, the ``clk`` reset reaching 850 sinks
through 4 cells with a spread of 0.510 ns, recovery +5.453 ns (base_lp) and +5.172 ns
(eco_lp, at its shorter period) and removal +1.554 ns; the ``pclk`` reset reaching 301
sinks through 3 cells, recovery +17.976 ns and removal +1.208 ns; and the clear of
``clk_up``, a gate of its own that drives the 2 clears of its synchronizer, recovery
+5.627 ns and removal +1.661 ns. The fall of ``rst_n`` reaches ``pslverr`` through the
clears in 6.581 ns at the slow corner, 3.943 ns typical and 2.515 ns fast.

14.2 Negative tests of the lp layouts
-------------------------------------

Each negative test makes its bad input from an lp database in the same way as for the
second base (sections 2 to 7), and passed: the check failed with every expected
message. The table gives what each printed (``build/own/negative/CHECK-lp.txt``, cut).

==========================  ======================================  ====================================================
target                      bad input                               the check printed
==========================  ======================================  ====================================================
``negative-equiv-lp``       the first ``sg13g2_nand2_1`` of         ``2 of 2 checks not passed (netlist exit 1 in 1.1 s,
                            ``u_axis`` in the ``7_cts`` netlist     rtl exit 2 in 106.2 s, total 113.8 s)``
                            (``u_axis._0750_``) made a NOR
``negative-placed-lp``      CT1 moved 40 um north, ``irq`` on the   ``CT1 is not flush with the south edge``, ...,
                            east edge, a flip-flop of chain 6       ``port irq is on the east edge, not north``, ``chain
                            clocked from ``pclk``, signal layers    6 mixes clocks: pclk 1, clk 977``, ``spare group 7
                            up to TopMetal1, spare group 7 moved    is off its grid point``, ``spare group 12 lacks
                            20 um east, ``spare_12_nor1`` removed   spare_12_nor1`` and the TopMetal1 setting (0.3 s)
``negative-floorplan-lp``   square die, 2 % more cell area (1,285   ``utilization 56.08 % is not 54 +- 0.5 %; die aspect
                            ``sg13g2_buf_16``)                      1.000 is not 1.4 +- 0.03; base_lp die 2033.28 x
                                                                    1459.08 um differs from the floorplan's 1722.42 x
                                                                    1722.42 um``, and the same for eco_lp (1.0 s)
``negative-clocks-lp``      BIN1's clock pin of the routed base_lp  ``clk insertion delay 3.699 ns is over 2.70 ns; clk
                            behind three ``sg13g2_dlygate4sd3_1``   skew 1.859 ns is over 0.60 ns; BIN1: a capture
                                                                    register is clocked 1.608 ns before the macro`` (2.6
                                                                    s)
``negative-scan-lp``        chain 3 of the routed base_lp cut       ``8 of 9 chains flushed, 7650 flip-flops on chains
                            before its 490th flip-flop (the scan    (36 of them spare_*) ...; chains failing the flush:
                            data pin of                             3`` (2.6 s)
                            ``u_axis.m_axis_tdata[58]`` left open)
==========================  ======================================  ====================================================

The four-state reset check has no negative test on an lp input. ``negative-reset`` and
``negative-reset-spare`` run on the first stepping's RTL and routed base (section 6),
and the check's script is the same for every revision.

14.3 Reference netlists
-----------------------

The lp define must leave the released netlists as they were. Beside the sums of
sections 10.1, 11.3 and 13 (releases 2.0, 3.0 and 4.0), two checks hold the m2
reference netlists of both products to release 6.1's, built by ``make synth-m2`` from
the RTL of commit 63bacfb, in which the ``clk`` reset also clears ``clk_up`` (release
5.0's sums, 84aaf8a2 and 60f8f3bf, held until that commit). Each compares the sha256 of
the netlist with the one sum of its file in ``tests/cases/synth_sha256/``, after
synthesizing it again when the RTL has changed. Both passed in the release 6.1 run.

================================  ============================================  ==========================================
target                            result file                                   result
================================  ============================================  ==========================================
``check-synth-m2-sha256``         ``build/own/all/synth-m2-sha256.txt``         ``build/ddm_m2/1_synth.v`` (7,277,729
                                                                                bytes) has sha256 e03ea968..., release
                                                                                6.1's (``m2_release_6.1.sha256``)
``check-synth-ddm64-m2-sha256``   ``build/own/all/synth-ddm64-m2-sha256.txt``   ``build/ddm64_m2/1_synth.v`` (10,089,389
                                                                                bytes) has sha256 fd81ecea..., release
                                                                                6.1's (``ddm64_m2_release_6.1.sha256``)
================================  ============================================  ==========================================

Their negative tests, ``negative-synth-m2-sha256`` and
``negative-synth-ddm64-m2-sha256``, check a copy of the netlist with its first
``sg13g2_inv_1`` made ``sg13g2_inv_2``. They printed ``... has sha256
2af8aa00..., which is not release 6.1's e03ea968...`` and ``... has sha256
5a6bf950..., which is not release 6.1's fd81ecea...``
(``build/own/negative/synth-m2-sha256.txt``, ``synth-ddm64-m2-sha256.txt``).

``make check-equiv-lp-m2`` synthesizes the lp RTL with the flow's script (``make
STEPPING=lp synth``) and proves ``build/ddm_lp/1_synth.v`` equal to the m2 reference
``build/ddm_m2/1_synth.v`` register to register, with ``scan_en`` and ``test_mode`` at 0
and every clock gate of either netlist taken as the enable of its flip-flops
(``tools/equiv/lp.tcl``, :doc:`verification`, section 17.4). Synthesis appends the
inferred cell to a register's name, and a register moved from a hold to a clock gate
changes only that suffix, so the check compares copies without the suffixes and every
register pairs by its RTL name. A pass stands only when the registers left without a
partner in each netlist are exactly its clock gates and no register pairs with its
complement. A netlist that cannot be synthesized, a proof that gives no answer within
its budget (600 s) or a missing report fails the check. It passed in 22.0 s
(``build/own/lp/equiv-m2.txt``)::

    PASS equiv-lp-m2: build/ddm_lp/1_synth.v is equivalent to build/ddm_m2/1_synth.v
    register to register (8094 flip-flops paired, 376 from a hold to a clock gate, clock
    gates 26 and 141 as enables; 20.5 s)

Its negative tests copy ``rtl/ddm_lag.v`` alone into the test's folder, drop one term of
the upper bits' enable ``upper_en_i = first | (low_i[8] ^ p_i[6])`` (DR-41), synthesize
the copy with the flow's script and settings, and pass only if the proof ends not
equivalent at an accumulator bit (``u_lag.acc_i[``) within a budget of 120 s. Both
passed (``build/own/negative/CHECK.txt``).

================================  ==================================  ====================================================
target                            bad input                           the check printed
================================  ==================================  ====================================================
``negative-equiv-lp-m2``          ``upper_en_i`` without the term     ``not equivalent to build/ddm_m2/1_synth.v (exit 1):
                                  ``first``                           the designs differ at
                                                                      u_array.g_group[5].g_lag[7].u_lag.acc_i[8]``,
                                                                      suspect cell ``u_upper_gate_i.u_icg``, 384 failing
                                                                      compare points (3.6 s)
``negative-equiv-lp-m2-borrow``   ``upper_en_i`` without the XOR      the same point, suspect cell ``u_upper_gate_i._02_``
                                  with the product's sign ``p_i[6]``  (``sg13g2_nand2_1``), 384 failing compare points
                                                                      (3.5 s)
================================  ==================================  ====================================================

CI runs both sums with their negative tests, ``check-equiv-lp-m2`` and
``negative-equiv-lp-m2``. ``make signoff`` runs all seven (doc/signoff.rst, sections 4
and 6).

14.4 Power report
-----------------

``flow/power_report.py`` (``make report-power-REV``, ``mk/power.mk``) writes
``runs/power/REV.txt`` for base, base_m2, eco_m2, base_lp and eco_lp from the
per-instance power of the revision's sign-off (``power/instances.tsv`` beside its
``report.json``) and the layout's DEF (:doc:`plan`, section 16.1). It writes no report
when its inputs do not agree. It stops with ``power_report: ERROR`` and exit 1 on any
of the faults in the table, and names the file and, for a faulty line, its number.

===================  ==============================================  ==================================================
fault                condition                                       message
===================  ==============================================  ==================================================
missing file         the power file or the DEF does not exist        ``... is missing``
missing column       the header lacks ``instance``, ``cell`` or      ``no column ... in its header``, ``the header
                     ``total_w``, or splits the power without all    splits the power but has no column ...``
                     of ``internal_w``, ``switching_w`` and
                     ``leakage_w``
faulty line          a cut line, a value that is not a number or     ``line N: 5 fields, the header has 6``, ``a power
                     NaN, an instance given twice                    value is not a number``, ``... again``
line total           a line's ``total_w`` differs from the sum of    ``total_w ... is not internal_w + switching_w +
                     its parts by more than 1e-6 of it               leakage_w``
file total           the file's total differs from the sign-off's    ``the instances in ... sum to ... mW, but
                     ``power_mw`` by more than 0.001 mW              report.json gives power_mw ... mW``
other DEF            the DEF's sha256 is not among the DEF inputs    ``... is not the layout that the sign-off read``
                     of the sign-off's ``report.json``
faulty DEF           a line that cannot be parsed, or fewer          ``unparsed component``, ``... components read, ...
                     components or nets than the DEF declares        declared``
other instances      the instances of the power file and the         ``the power file and the layout differ``
                     components of the DEF differ
unclocked flip-flop  a flip-flop that no clock port reaches through  ``flip-flops are reached from no clock port``
                     buffers and clock gates
sums                 the classes or the units do not add up to the   ``the classes do not add up to the file's total``
                     file's total
===================  ==============================================  ==================================================

``make report-power-compare`` reads the four reports back and stops in the same way on a
missing section or table, an unparsed line, or lines that do not sum to the report's
total.

Results. On the working build's power runs the generator passed its checks for all
four revisions of the comparison: base_m2 47.700 mW and eco_m2 49.326 mW
(``runs/power/base_m2.txt``, ``eco_m2.txt``), base_lp 41.444 mW and eco_lp 42.855 mW,
each equal to its sign-off's ``power_mw`` and read with the DEF that the sign-off read.

Negative test, ``make negative-power-report``: two copies of base's power run, each
beside a copy of its ``report.json``, one with line 100000 of ``instances.tsv`` cut to
five fields and one with that line's ``total_w`` 1 mW higher. The test passes only if
the generator exits non-zero on each with the expected messages. It passed
(``build/own/negative/power-report/result.txt``)::

    PASS negative-power-report: the generator stopped on both bad copies as expected
    short: exit 1
      power_report: ERROR .../short/power/instances.tsv line 100000: 5 fields, the
      header has 6
    total: exit 1
      power_report: ERROR .../total/power/instances.tsv line 100000: total_w
      0.00100057 W of rebuffer7372 is not internal_w + switching_w + leakage_w
      (5.71844e-07 W)
      power_report: ERROR the instances in .../total/power/instances.tsv sum to
      48.697 mW, but report.json gives power_mw 47.697 mW

The missing column and the other DEF are not among its cases. Both were seen once by
hand on base's power run: a copy without the column ``leakage_w`` stopped the generator
with ``the header splits the power but has no column leakage_w``, and base's run given
base_m2's DEF with ``build/ddm/base_m2/final.def is not the layout that the sign-off
read (build/ddm/base/final.def: its sha256 differs)``, each with exit 1.

14.5 What these checks do not cover
-----------------------------------

* Without a ``report.json`` beside the power file the generator skips the comparisons
  with ``power_mw`` and with the sign-off's DEF and still writes its report, whose
  inputs then read ``sign-off figure none``. With a ``report.json`` that names no DEF
  input it skips the comparison of the DEF without a message.
* ``negative-power-report`` and the power reports are not part of ``make signoff``, and
  the missing column and the other DEF have no negative case of their own.
* The refusal of ``check-equiv-lp-m2`` for a register without a partner, or one paired
  with its complement, has not been seen to fail on a bad input.
* Glitches on the gated clocks are outside the lp-to-m2 proof. Sign-off's slack check
  times each gate's enable as a clock-gating check.
* The reset-tree figures of section 14.1 rest on partial sign-off runs until ``make
  signoff`` renews them.
