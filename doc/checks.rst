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

The results and run times below come from the release run of release 1.1: ``make
signoff RECORD=1`` on a clean checkout of commit e6f63b4
(runs/records/signoff_release_1_1.rst); each names the result file of that build that
holds it. The release 1.0 run (commit 7d02e77 and e7ab386,
runs/records/signoff_release.rst) gave the same results for base and eco.

.. contents::
   :local:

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
``check-floorplan``         ``build/own/all/floorplan.txt``   ``build/ddm/2_floorplan.odb``, the three
                                                              ``final.odb``
``check-placed``            ``build/own/all/placed.txt``      ``build/ddm/7_cts.odb``, ``flow/config.tcl``
``equiv-cts``               ``build/own/all/equiv_cts.txt``   ``build/ddm/7_cts.odb``, ``build/ddm/1_synth.v``
==========================  ================================  ==========================================

The databases are named by absolute path, which no rule of the flow matches: make
requires that they exist, and no check starts a flow stage, so the caller (``make
signoff``, CI) sets the order. A missing database stops make with "No rule to make
target" (exit 2) after the old result file has been removed. ``make own-checks`` runs
all five checks, ``make own-negatives`` all negative tests.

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

The same script writes the flow's clock reports (``runs/7_cts_clocks.txt``, estimated
wires, and ``runs/10_route_clocks.txt`` at the slow, typical and fast corners); there
the limits are applied at the slow corner only, and no result file is written.

Results (release run, ``build/own/REV/clocks.txt``):

========  =========================================  =========================================
revision  ``clk``                                    ``pclk``
========  =========================================  =========================================
base      7,789 sinks (6 SRAM pins), insertion       310 sinks, insertion 0.792 ns,
          1.989 ns, skew 0.524 ns                    skew 0.044 ns
eco       the same (the ECO round changed no         the same
          instance)
fast      the same (its round changed no cell of     the same
          the tree)
========  =========================================  =========================================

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
                    cells and the six macros over the core area
                    (rows); physical-only cells not counted
aspect              ``2_floorplan.odb``: width over height of    1.4 +- 0.03
                    the core and of the die
die and core        ``base/``, ``eco/``, ``fast/final.odb``      equal to the floorplan's,
                                                                 to the database unit
==================  ===========================================  ==========================

Tolerances. The core is a whole number of rows (3.78 um) and sites (0.48 um), rounded
up from the exact size, which lowers the utilization by less than 0.2 points and moves
the aspect by less than 0.01. A tolerance of 0.5 points still rejects a core sized for
53 % or 55 %; 0.03 on the aspect rejects 4:3 (1.333) and 1.45:1.

Result (release run, ``build/own/all/floorplan.txt``): utilization 53.92 %,
die 2033.28 x 1459.08 um (aspect 1.394), core 2017.92 x 1443.96 um (aspect 1.397);
the die and core of base, eco and fast equal the floorplan's.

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
=====================  =========================================================  ================

The keep-out of 10 um and the corner distance of 50 um are this document's figures:
:doc:`plan` asks for rows cut round the macros and the clock pin at the corner without
a number.

Result (release run, ``build/own/all/placed.txt``)::

    PASS placed all: core aspect 1.397, 6 macros as planned, keep-out 10 um clear, 180
    ports on their edges, 8093 scan flip-flops on 9 chains, signals up to Metal5

with chains 0, 1 and 4 to 6 of 973 flip-flops, chain 2 of 976, chain 3 of 970 and
chain 7 of 972 on ``clk``, chain 8 of 310 on ``pclk``; nearest row 10.40 um from a
macro; ``clk`` 15.1 um above the south-west corner; placed utilization 60.1 %.

Negative test, ``make negative-placed``: ``tests/layout/placed_bad.tcl`` copies the
database and the settings file with four faults: CT1 moved 40 um north, ``irq`` placed
on the east edge, the first flip-flop of chain 6 clocked from a ``pclk`` net, and
``ddm_signal_layers`` set to Metal2-TopMetal1. The check printed (release run,
``build/own/negative/placed.txt``; cut after the first rows and cells)::

    FAIL placed negative: setting ddm_signal_layers Metal2-TopMetal1 reaches TopMetal1,
    above Metal5; CT1 is not flush with the south edge (40.00 um above it); row ROW_52
    lies 0.00 um from CT1; ... 456 more cells within the keep-out; port irq is on the
    east edge, not north; APB port irq lies east of CT2's west edge; chain 6 mixes
    clocks: pclk 1, clk 972

5. Equivalence of the clock tree stage
======================================

``equiv-cts`` runs the equivalence stage (:doc:`equivalence`) on ``build/ddm/7_cts.odb``:
its netlist against ``build/ddm/1_synth.v`` and against the RTL, in functional mode
(``scan_en`` and ``test_mode`` held at 0, ``scan_out`` taken off both sides). It passes
only if both proofs end in the equivalence checker's exit 0.

Result (release run, ``build/own/all/equiv_cts.txt``)::

    PASS equiv_cts all: 7_cts.odb: equivalent to 1_synth.v and the RTL (netlist exit 0 in
    0.8 s, rtl exit 0 in 5.9 s, total 7.4 s)

Negative test, ``make negative-equiv``: the netlist of ``7_cts.odb`` with its first
``sg13g2_nand2_1`` of ``u_axis`` (``u_axis._0761_`` in the release run) made
``sg13g2_nor2_1`` (``tests/layout/netlist_bad.py``), proved with a budget of 120 s. The
netlist proof ended in exit 1 after 1.1 s (difference at
``u_axis.g_entry[2].u_cg.u_icg``, suspect cell ``u_axis._0761_``), the RTL proof in
exit 2 (no answer) at its budget, after 102.1 s. The check printed (release run,
``build/own/negative/equiv.txt``)::

    FAIL equiv_cts negative: bad.v: 2 of 2 checks not equivalent (netlist exit 1 in 1.1 s,
    rtl exit 2 in 102.1 s, total 103.7 s)

6. Negative tests
=================

Each ``make negative-CHECK`` makes its bad input with a script under ``tests/layout/``
from the real database, runs the same check on it through ``tests/layout/negative.sh``,
and passes only if the check exited non-zero with a FAIL line that holds every
expected message; a check that could not run on the bad input does not count. It writes
``build/own/negative/CHECK.txt``, whose first line is ``PASS negative-CHECK: the check
failed as expected: ...`` or ``FAIL negative-CHECK: ...``. The bad inputs are made in
``build/own/negative/CHECK/``; none is a file in the repository.

=======================  ====================================  =====================================
target                   bad input                             expected in the FAIL line
=======================  ====================================  =====================================
``negative-clocks``      BIN1's clock pin behind three delay   ``clk insertion delay``,
                         cells                                 ``is over 2.70 ns``, ``skew``
``negative-floorplan``   square die, 2 % more cell area        ``% is not 54 +- 0.5 %``, ``die
                                                               aspect 1.000 is not 1.4``, ``base
                                                               die``, ``eco die``, ``fast die``
``negative-placed``      CT1 moved, ``irq`` on the east        ``CT1 is not flush with the south
                         edge, chain 6 crossing to ``pclk``,   edge``, ``port irq is on the east
                         signal layers up to TopMetal1         edge``, ``chain 6 mixes clocks``,
                                                               ``ddm_signal_layers Metal2-TopMetal1
                                                               reaches TopMetal1``
``negative-equiv``       one NAND made a NOR                   ``of 2 checks not equivalent``,
                                                               ``netlist exit 1``
=======================  ====================================  =====================================

All four passed in the release run (``build/own/negative/CHECK.txt``).

7. Run times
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

8. What these checks do not cover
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
