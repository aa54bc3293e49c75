.. ---------------------------------------------------------------------------
.. doc/integration.rst: notes for the chip's integration of ddm
.. ---------------------------------------------------------------------------

=======================================
Ledbury-DDM: notes for chip integration
=======================================

This note gives what the chip's integrator needs to place, feed, clock, time and
instantiate the block ``ddm``, for its three revisions: ``base`` (``clk`` at
118.668 MHz, 8.4268 ns), ``eco`` (122.76 MHz, 8.1459 ns) and the speed grade ``fast``
(130.944 MHz, 7.6368 ns), and for the three revisions of stepping m1 made from them in
the metal layers alone (base_m1, eco_m1, fast_m1; section 12). Section 13 adds the
64-lag derivative ``ddm64`` and tells the two products apart. :doc:`interface`
specifies the ports and registers, and :doc:`plan` the floorplan and clocking.

Unless a figure names another source, it comes from the release 2.0 run (``make
signoff RELEASE=1`` on a clean checkout of commit da597a9;
runs/records/signoff_release_2_0.rst), which builds the second base (:doc:`plan`,
section 12), the eco and fast revisions made from it by their rounds (:doc:`eco`,
sections 6 and 7) and the views of all three before their whole sign-offs. The file of
that build that holds each figure is named beside it: ``build/signoff_REVISION/report.json``
for the sign-offs, ``build/views/REVISION/checks.txt`` for the views, ``build/own/`` for
the project's own checks and ``runs/`` for the flow's reports.

Release 3.0 (``make signoff RELEASE=1`` on a clean checkout of commit 377eb2c;
runs/records/signoff_release_3_0.rst) keeps the base and eco layouts and views of
release 2.0, gives the fast revision a second round (:doc:`eco`, section 7.7: setup
+0.315 ns at 7.6368 ns, its views renewed) and adds the three m1 revisions of section
12; the figures of fast's round 2 and of the m1 revisions come from that run.

Release 4.0 (``make signoff RELEASE=1`` on a clean checkout of commit b30ba9c;
runs/records/signoff_release_4_0.rst) keeps every layout and view of release 3.0 and the
derivative's of section 13, and adds the derivative to the release. Its views no longer
commit the routed netlist (section 11.5), and section 14 gives the errata of every
released revision. doc/release.rst gives the figures of all eight revisions from the
release 4.0 run.

Release 5.0 (``make signoff RELEASE=1`` on a clean checkout of the commit that the README
names; runs/records/signoff_release_5_0.rst) keeps those eight revisions and adds stepping
m2, which fixes errata E1 and E2 in the metal layers of base_m1, eco_m1, fast_m1 and of
the derivative's base and eco (sections 12 and 14). A new chip takes an m2 revision; its
views are under ``views/REVISION/`` beside the others, and doc/release.rst gives the
figures of all thirteen revisions from that run.

The second base replaces the first base of releases 1.0 and 1.1 (commits 7d02e77 and
e6f63b4, runs/records/signoff_release.rst and runs/records/signoff_release_1_1.rst). It
keeps the die, the pins, the macros, the supply grid and the SDC, and adds 45 groups of
spare cells (section 10.2), reset trees held against later repairs (section 6), held
input port nets and a placement blockage at 20 % density west of the bin macros
(:doc:`plan`, section 12). Where a figure of the first base still matters, it is kept
and marked as release 1.1's. ``make views-negative`` was not run on a release build:
the figures that come from it (sections 3.3, 11.1 and 11.4) are those of an earlier build
of commit d500a67, on the first base, and are marked so.

1. Outline and layers
=====================

The table below gives the outline and the use of each layer. The figures are the same
in all three revisions.

==========================  ===================================================================
item                        value
==========================  ===================================================================
die (the block's outline)   2033.28 x 1459.08 um, origin at the lower left corner (0, 0)
core (standard-cell rows)   2017.92 x 1443.96 um, from (7.68, 7.56); 382 rows of 4204 sites
macros                      six RM_IHPSG13_1P_512x64_c2_bm_bist, none rotated: CT0, CT1 on the
                            south edge, CT2, CT3 on the north edge, BIN0, BIN1 on the east edge
                            in the middle (``runs/floorplan.txt``); each lies flush with the
                            die's edge
signal layers               Metal1 to Metal5 (routed on Metal2 to Metal5; Metal1 at the cells'
                            pins)
supply layers               Metal1 rails, Metal5 straps, TopMetal1 straps (the supply pins)
TopMetal2                   the chip's: the block draws nothing on it
==========================  ===================================================================

The chip routes no signal on Metal1 to TopMetal1 over the block, and the abstract
(section 3) obstructs those layers so that the chip's router keeps to this rule by
itself. The block has no keep-out ring of its own: the macros' edges lie on the outline.

2. Signal pins by edge
======================

Every signal pin is a rectangle 0.2 um wide that reaches 0.72 um into the outline from
its edge. The table below gives the pins of each edge; its figures are the pins'
centres (x or y in um). The order along each edge follows the data flow of :doc:`plan`.

=====  ========  ==============================================================================
edge   layer     pins, in order
=====  ========  ==============================================================================
west   Metal3    from the south-west corner upwards, 2.52 um apart: ``clk`` (y 15.12),
                 ``rst_n``, ``fe_i[0..1]``, ``fe_q[0..1]``, ``cr_code[0..1]`` (y 32.76);
                 then, 2.52 um apart from y 85.68: ``scan_en``, ``test_mode``,
                 ``scan_in[0..8]``, ``scan_out[0..8]`` (y 133.56)
east   Metal3    centred on the bin channel, 1.26 um apart from y 686.70: ``m_axis_tvalid``,
                 ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser``,
                 ``m_axis_tdata[0..63]`` (y 771.12)
north  Metal2    west of CT2, 2.88 um apart from x 192.48: ``pclk``, ``presetn``, ``psel``,
                 ``penable``, ``pwrite``, ``paddr[0..11]``, ``pwdata[0..31]``,
                 ``prdata[0..31]``, ``pready``, ``pslverr``, ``irq`` (x 431.52)
south  --        none
=====  ========  ==============================================================================

``clk`` sits at the south-west corner, beside the front end's clock divider; the sample
and replica buses follow it on the west edge, so that their input budget, counted from
the ``clk`` pin, is spent next to the pins (the S1 registers stand in front of them).

Every input that switches drives one buffer next to its pin, and every output that
switches is driven by one buffer (``sg13g2_buf_4`` for the outputs). The block's
constraints assume the chip's ``sg13g2_buf_4`` driving each input and 20 fF on every
port.

3. Abstract and obstructions
============================

3.1 Contents
------------

``ddm.lef`` describes the block as one ``CLASS BLOCK`` macro of the die's size:

* every signal pin on its layer at the outline (section 2);
* ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) as their 27 TopMetal1 straps
  each (section 4);
* obstructions on Metal1 to Metal5, closed over the core; in the band between the core
  and the outline (7.68 um) each shape is kept as drawn, so that the wires from the
  pins are obstructions there and the rest of the band is free;
* an obstruction on TopMetal1 over the whole outline except each supply strap and a
  strip of 1.64 um (the layer's spacing) on either side of it. No chip wire fits in
  that strip, and a chip via onto a strap keeps its spacing to the obstruction;
* nothing on TopMetal2.

The place-and-route session writes the Metal1 to Metal5 obstructions with the
abstract writer. The writer's own TopMetal1 obstruction covers the supply straps, which
the chip must reach from TopMetal2, so ``flow/views.tcl`` replaces it by the die less
the straps grown by the spacing. The session stops if any shape on TopMetal1 belongs to
a signal net.

3.2 Coverage
------------

OpenROAD reads the abstract after the kit's technology LEF; the table below gives, for
each layer, the obstruction shapes, the share of the outline they cover and the core's
area they leave open (all three revisions alike; ``build/views/REVISION/checks.txt``,
lines ``obstruction``; 300 shapes in all, line ``lef_read``).

==========  ======  ==============  ======================================================
layer       shapes  outline cover   open area
==========  ======  ==============  ======================================================
Metal1      12      99.220 %        7.3 um2 of the core, none deeper than 1 um
Metal2      49      99.287 %        78.9 um2 of the core, none deeper than 1 um
Metal3      53      99.305 %        80.0 um2 of the core, none deeper than 1 um
Metal4      43      99.243 %        105.0 um2 of the core, none deeper than 1 um
Metal5      88      98.555 %        101.4 um2 of the core, none deeper than 1 um
TopMetal1   55      85.446 %        none besides the 162 supply pin shapes and their
                                    1.64 um strips
TopMetal2   0       0 %             all
==========  ======  ==============  ======================================================

The open area of the signal layers lies within 1 um of the core's edge, where the
band's shapes meet the core's obstruction, and adjoins the band.

3.3 Route trials
----------------

The views' check routes a small chip with the abstract in both the place-and-route tool
and OpenROAD. The chip is as wide as the block and 40 um taller at each end, holds the
block at R0, and may route on TopMetal1 and TopMetal2 only. One trial routes a net from
the south edge to the north edge on TopMetal1 through the widest space between the
supply straps; the other routes a net from the west edge to the east edge on TopMetal2
across the middle of the block. The results are given in the table below; the first
two rows are those of the release 2.0 run (``build/views/REVISION/checks.txt``, lines
``trial``, all three revisions alike), the last row is the case
``lef_no_top_obstruction`` of section 11.4, from the build of commit d500a67 on the
first base.

=======================  ===================================  ==================================
trial                    place-and-route tool                 OpenROAD 26Q2
=======================  ===================================  ==================================
TopMetal1, south-north   blocked (global route congested)     blocked (global route congested)
TopMetal2, west-east     routed straight, 0 violations,       blocked: the global router
                         all on TopMetal2                     counts TopMetal2 above the
                                                              TopMetal1 obstruction as taken
same, abstract without   TopMetal1 routed across, 0           TopMetal1 routed across, 0
TopMetal1 obstruction    violations; TopMetal2 routed         violations; TopMetal2 routed
=======================  ===================================  ==================================

OpenROAD's global router takes away the tracks of the layer above every obstruction of
a block. In the trial of the release 2.0 run it finds 20,105 TopMetal2 resources with
the abstract (``build/views/base/work/check/trial_openroad_TopMetal2/trial.log``; the
same number as in release 1.1), against 108,185 for the abstract without the TopMetal1
obstruction (case ``lef_no_top_obstruction`` of section 11.4, build of commit d500a67 on
the first base), that is 19 %: the
spaces beside the straps and the chip's margins. The place-and-route tool does not take
them. A chip routed with OpenROAD's global router must therefore give the global router
the TopMetal2 tracks over the block back, or route its nets over the block outside it;
the detailed router of either tool keeps TopMetal2 free. The checks require TopMetal2 to be
free in the place-and-route tool, and record OpenROAD's result as a figure.

4. Supply
=========

4.1 Pins and grid
-----------------

One supply pair, ``VDD`` (1.2 V nominal, 1.08 V at the slow corner) and ``VSS``; the
SRAMs' ``VDD!`` and ``VDDARRAY!`` are on ``VDD``, their ``VSS!`` on ``VSS``. The grid
uses three layers:

* TopMetal1: upright straps, 2.2 um wide, over the block's full height (y 0 to
  1459.08), which are the supply pins. ``VSS`` straps are centred at
  x = 21.28 + k x 75.6 um and ``VDD`` straps at x = 59.08 + k x 75.6 um, k = 0 to 26:
  27 straps of each net, 37.8 um apart from their neighbours of the other net.
* Metal5: horizontal straps, 2.2 um wide, one pair every 14 rows (52.92 um) over the
  core, and a pair every 30 um across each SRAM, joining the SRAMs' upright Metal4
  supply pins.
* Metal1: rails along the rows, joined to the straps above by via stacks where the
  straps cross them.

4.2 Feed points
---------------

The chip feeds the block from horizontal TopMetal2 straps across the block, joined to
each TopMetal1 strap of the same net by a TopVia2 array where they cross. The block's
static drop is judged with the chip's TopMetal2 straps at the pitch in the table below,
which the chip must meet or better.

==============================  ==========================================
TopMetal2 straps of the chip    value the block assumes
==============================  ==========================================
direction                       horizontal, over the whole width of the block
pitch of the straps of one net  100.0 um
``VDD`` straps                  centred at y = 25.0 + k x 100.0 um
``VSS`` straps                  centred at y = 75.0 + k x 100.0 um
joint                           a via array at each crossing with a TopMetal1
                                strap of the same net
==============================  ==========================================

``make power-sources`` (``flow/power_sources.tcl``) turns these figures and the routed
layout into the feed points of sign-off's drop analysis, one at each crossing: 405
points on ``VDD`` and 378 on ``VSS``, in ``[power]`` of ``signoff/common.toml`` at
commit da597a9 (unchanged since 7d02e77). The same points now stand in
``signoff/ddm_supply.toml``, since each product's layout has its own (section 13). The
static drop at the typical corner is limited to 3 % of the supply on each net. Fed so,
with the sign-off workload run at each revision's ``clk`` period, the three revisions
drop as the table below gives (``build/signoff_REVISION/report.json``, figures
``ir_drop_mv``, ``ir_drop_pct`` and ``power_mw``; the drop is the larger of the two
nets', on ``VSS`` in all three).

==========  ==============  ===========  =================  ====================
revision    ``clk`` period  power        static drop        release 1.1 (first
                                                            base)
==========  ==============  ===========  =================  ====================
base        8.4268 ns       47.70 mW     0.731 mV, 0.061 %  47.12 mW, 0.746 mV
eco         8.1459 ns       49.32 mW     0.756 mV, 0.063 %  48.72 mW, 0.772 mV
fast        7.6368 ns       52.60 mW     0.807 mV, 0.067 %  51.96 mW, 0.823 mV
==========  ==============  ===========  =================  ====================

All three revisions have the same grid. The eco layout is the base layout, and the fast
layout is the base layout with two buffers added (section 10). The second base takes
0.58 mW more than the first at the base period: its 45 spare flip-flops are clock sinks
(runs/records/base_2_0.rst, section 4).

5. Clocks
=========

5.1 Clock structure
-------------------

``clk`` is the sample clock: 8.4268 ns in the base revision, 8.1459 ns in the eco
revision and 7.6368 ns in the fast revision. ``pclk`` is the APB clock, 50 MHz, asynchronous to ``clk``. In scan shift both
run at 25 MHz. ``clk`` enters at the south-west corner and drives a trunk of three
``sg13g2_buf_16`` towards the middle of the die and a balanced tree below it; ``pclk``
has its own small tree in the north-west.

5.2 Insertion delay
-------------------

The chip's tree balances its own ``clk`` registers that exchange data with the block
against the block's insertion delay. The table below gives it from the clock pin to the
sinks (registers and, for ``clk``, the six SRAM clock pins): late arrival of the rising
edge with the 5 % derates and the ``sg13g2_buf_4`` driver of the block's SDC, on the
extracted routed base layout (``runs/10_route_clocks.txt``; the slow corner also in
``build/own/REVISION/clocks_report.txt``, equal in the three revisions). ``clk`` has
7,832 sinks (the six SRAM clock pins, 7,783 functional flip-flops and 43 spare
flip-flops), ``pclk`` 312 (2 of them spare flip-flops).

=======  ==========================  ==========================  =========================
clock    slow (1.08 V, 125 C)        typical (1.2 V, 25 C)       fast (1.32 V, -40 C)
=======  ==========================  ==========================  =========================
clk      1.411 to 1.826 ns           0.916 to 1.176 ns           0.630 to 0.798 ns
pclk     0.712 to 0.777 ns           0.461 to 0.496 ns           0.312 to 0.328 ns
=======  ==========================  ==========================  =========================

The limits at the slow corner are 2.7 ns of insertion delay and 0.6 ns of skew: the
``clk`` tree has 1.826 ns and 0.415 ns, the ``pclk`` tree 0.777 ns and 0.065 ns
(``build/own/REVISION/clocks.txt``). In release 1.1 the first base had 1.464 to
1.989 ns (``clk``) and 0.748 to 0.792 ns (``pclk``) at the slow corner. The
timing models carry the same trees without the derates and without a driver, at a clock
transition of 0 ns at the pin, as the table below gives (``build/views/REVISION/checks.txt``,
lines ``insertion``, all three revisions alike).

=======  ==========================  ==========================  =========================
clock    slow                        typical                     fast
=======  ==========================  ==========================  =========================
clk      1.187 to 1.611 ns           0.755 to 1.009 ns           0.509 to 0.676 ns
pclk     0.534 to 0.593 ns           0.341 to 0.374 ns           0.230 to 0.251 ns
=======  ==========================  ==========================  =========================

A chip that times the block through its models takes these figures with its own driver
and derates. Every port budget of the block counts from the edge at the clock's pin, so
the block's insertion delay is already inside its budgets.

6. Resets
=========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain; both are active
low, asserted asynchronously and released through a reset synchronizer, and each resets
both halves of every crossing between the domains (:doc:`crossings`).

``rst_n`` must stay low for at least 80 ns, four ``pclk`` periods. A pulse of ``rst_n``
alone must reach the ``pclk`` half of each crossing: that half sees the ``clk`` side's
reset through a synchronizer within three ``pclk`` cycles and then withdraws any
request in flight. Four periods cover those three with one to spare, so that the
``pclk`` half has withdrawn its requests before the ``clk`` half leaves reset and
samples them again (:doc:`crossings`, resets). ``presetn`` must stay low for at least
20 ns, one ``pclk`` period; the ``pclk`` reset it gives then stays low for at least one
``pclk`` period, more than two ``clk`` periods (:doc:`interface`, section 6).

After each reset rises the block needs a few ``pclk`` cycles before it serves every
request, and software must wait for them (:doc:`interface`, section 6.1). After
``presetn`` the first transfer served is one whose setup phase ends at the third rising
edge of ``pclk``. An earlier transfer completes without an error but has no effect, and
a START or STOP is taken only if its access phase ends at the fifth edge or later. After
``rst_n`` a START or STOP is taken if its access phase ends at the fourth edge or later,
and APPLY_PENDING reads 1 for up to 96 ``clk`` cycles while the applied set is
reloaded. The block completes the early transfers with ``pready`` 1 and ``pslverr`` 0,
so the chip's bus sees no error, and the wait must be part of the software's reset
sequence.

Inside the block each synchronized reset is buffered as a tree from the test-mode bypass
multiplexer of its synchronizer: clusters of at most 8 loads by location,
``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8`` above, cells ``rst_tree_clk_*`` and
``rst_tree_pclk_*``, held from their build on so that no later repair buffers, sizes or
removes them (:doc:`plan`, section 12.2). The table below gives the trees of the routed
layouts, timed with each revision's sign-off parasitics at its ``clk`` period
(``runs/reset_trees.txt``, from ``build/own/REVISION/reset_trees.txt``): the cells from
the synchronizer's output to a reset pin, the release's latest arrival and spread over
the pins at the slow corner, and the worst recovery (slow corner) and removal (fast
corner) slack.

==============  =====  =====  ==================  ========================  =========
tree            pins   cells  latest, spread      recovery (base, eco,      removal
                                                  fast)
==============  =====  =====  ==================  ========================  =========
``clk`` reset   850    4      2.242 ns, 0.781 ns  +5.211, +4.930,           +0.457 ns
                                                  +4.421 ns
``pclk`` reset  302    3      1.049 ns, 0.127 ns  +18.059 ns in all three   +0.465 ns
==============  =====  =====  ==================  ========================  =========

The ``clk`` tree has 124 cells (the multiplexer, 107 ``sg13g2_buf_4`` and 16
``sg13g2_buf_8``) and reaches the 807 reset pins of the design and the 43 ``clk`` spare
flip-flops; the ``pclk`` tree has 44 cells and reaches 300 pins and the 2 ``pclk``
spare flip-flops (``build/own/base/reset_trees.txt``). The trees are the same in the
three revisions, whose rounds did not touch them. In release 1.1 the first base's
``clk`` reset reached its 807 pins through 5 to 26 cells, the latest 4.94 ns after
the synchronizer's output with 4.07 ns of spread, and its recovery slack was +2.452 ns
in the base (:doc:`plan`, section 11.1).

7. Scan
=======

Every flip-flop is a scan flip-flop on one of nine chains, stitched by location after
global placement; no chain crosses a clock. The 45 spare flip-flops (section 10.2) are
stitched into their domain's chains like the others, so the chains hold 8,138
flip-flops, 45 of them spare. The table below gives the chains of the routed base layout
(``runs/scan_chains.txt``); the eco and fast revisions have the same chains, which the
scan flush test shifts through (``build/own/eco/scan.txt``, ``build/own/fast/scan.txt``:
9 of 9 chains flushed, 8,138 flip-flops on chains, 45 of them spare, 1,235 shift
cycles).

=========  ======  =====================  ===============  ==================================
chains     clock   flip-flops per chain   of them spare    ports
=========  ======  =====================  ===============  ==================================
0          clk     979                    2                ``scan_in[0]`` to ``scan_out[0]``
1 to 3     clk     978                    10, 6, 9         ``scan_in[1..3]`` to
                                                           ``scan_out[1..3]``
4          clk     979                    0                ``scan_in[4]`` to ``scan_out[4]``
5 to 7     clk     978                    6, 0, 10         ``scan_in[5..7]`` to
                                                           ``scan_out[5..7]``
8          pclk    312                    2                ``scan_in[8]`` to ``scan_out[8]``
=========  ======  =====================  ===============  ==================================

In release 1.1 the first base had 8,093 flip-flops on its chains, 970 to 976 on each
``clk`` chain and 310 on chain 8.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 40 ns;
``scan_en`` opens the clock gates and ``test_mode`` bypasses the reset synchronizers. In
functional mode both are 0. Scan ports have a quarter of their clock's period from the
mean clock arrival.

8. Timing views
===============

8.1 Modes and corners
---------------------

The block is signed off flat, as one level, in two modes at three corners. The table
below gives the modes.

=======  ================================  ==================================================
mode     constraints                       use
=======  ================================  ==================================================
func     ``constraints/ddm_func.sdc``      functional; ``scan_en`` and ``test_mode`` at 0;
         and, in sign-off,                 ``clk`` period from ``DDM_CLK_PERIOD``
         ``constraints/ddm_func_           (8.4268 ns base, 8.1459 ns eco,
         resets.sdc``                      7.6368 ns fast)
shift    ``constraints/ddm_shift.sdc``     scan shift; ``scan_en`` and ``test_mode`` at 1;
                                           both clocks 40 ns
=======  ================================  ==================================================

Corners: slow (``slow_1p08V_125C``, maximum RC) for setup, fast (``fast_1p32V_m40C``,
minimum RC) and slow for hold, typical (``typ_1p20V_25C``) for power and drop. The kit
has one fast view of the SRAM, at 1.32 V and -55 C; the fast corner pairs it with the
cells at -40 C, and the hold margins at the SRAM inputs (+0.047 ns in ``ddm``, +0.048 ns
in ``ddm64``) rest on it. The port
budgets that the chip must meet are those of the constraints, all counted from the
clock pin's edge: sample and replica buses valid 4.1 ns after the ``clk`` edge and held
from it; AXI4-Stream 3.3 ns in and out of the ``clk`` edge; APB and ``irq`` 8 ns on the
20 ns ``pclk``; ``rst_n`` and ``presetn`` bounded to 4.0 ns, asynchronous.

8.2 Models
----------

There is one Liberty model for each corner, of the functional mode, and one SDC for
each mode. Each model is written in a place-and-route session of its own, which loads
that corner's Liberty files alone (cells and SRAM), the routed layout and that corner's
SPEF: with several corners loaded, the fast model would carry the slow corner's
clock-to-output delays and hide hold misses at the chip. The session lists the
libraries it loaded in ``work/session_CORNER.txt``. The constraints are the functional
ones with the revision's period, read from a copy of ``constraints/ddm_func.sdc``
without its ``set_driving_cell`` line, so that the chip's driver of each input is
counted once, at the chip, and no library's ``sg13g2_buf_4`` is inside a model. ``pready`` is a constant 1 and has no arc. The delays are the corner's own
without the 5 % derates of the block's SDC, which the chip applies as it applies its
own. The models leave out the exceptions between ``clk`` and ``pclk`` inside the block,
which no port path crosses.

The table below gives the clock-to-output range of the outputs of each clock in each
model (``build/views/REVISION/checks.txt``, lines ``clock_to_output``, all three
revisions alike): the fast model's latest output is 0.40 to 0.43 times the slow model's,
output by output. In release 1.1 the first base's ``clk`` outputs lay at 2.091 to
4.346 ns in the slow model.

=======  ================================  ================================  ==================
clock    slow                              typical                           fast
=======  ================================  ================================  ==================
clk      67 outputs, 2.061 to 4.416 ns     1.293 to 2.793 ns                 0.864 to 1.828 ns
pclk     34 outputs, 1.026 to 4.067 ns     0.642 to 2.513 ns                 0.428 to 1.639 ns
=======  ================================  ================================  ==================

8.3 What the models were checked against
----------------------------------------

The views' check reads every model in OpenSTA and in the place-and-route tool and
compares its pins with the RTL's ports; it checks each model's voltage and temperature
against its corner, that each session loaded its own corner's libraries alone, that the
models' SDC has no ``set_driving_cell``, and that every output's clock-to-output and
each clock's insertion delay are ordered fast below typical below slow. The models have
not been compared path by path with sign-off's flat timing of the layout.

9. Instantiation
================

The block's Verilog header (``rtl/ddm.v``), with ``LAGS`` fixed at the value it was
hardened with (48):

.. code-block:: verilog

   ddm u_ddm (
     .clk           (ddm_clk),        // 118.668 MHz (base), 122.76 MHz (eco) or 130.944 MHz (fast)
     .rst_n         (ddm_rst_n),      // low for at least 80 ns, asynchronous assertion
     .fe_i          (fe_nadir_i),     // [1:0] sign-magnitude
     .fe_q          (fe_nadir_q),     // [1:0]
     .cr_code       (code_replica),   // [1:0]
     .m_axis_tdata  (ddm_tdata),      // [63:0]
     .m_axis_tvalid (ddm_tvalid),
     .m_axis_tready (ddm_tready),
     .m_axis_tlast  (ddm_tlast),
     .m_axis_tuser  (ddm_tuser),
     .pclk          (apb_pclk),       // 50 MHz
     .presetn       (apb_presetn),
     .psel          (apb_psel_ddm),
     .penable       (apb_penable),
     .pwrite        (apb_pwrite),
     .paddr         (apb_paddr),      // [11:0]
     .pwdata        (apb_pwdata),     // [31:0]
     .prdata        (apb_prdata_ddm), // [31:0]
     .pready        (apb_pready_ddm),
     .pslverr       (apb_pslverr_ddm),
     .irq           (ddm_irq),
     .scan_en       (dft_scan_en),    // 0 in functional mode
     .test_mode     (dft_test_mode),  // 0 in functional mode
     .scan_in       (dft_scan_in),    // [8:0]: chains 0 to 7 on clk, 8 on pclk
     .scan_out      (dft_scan_out)    // [8:0]
   );

In the chip's layout the block is one hard macro of the outline above, placed at R0,
so that ``clk`` stays at its south-west corner and the pin edges are as named, with its
west edge towards the front end. The chip connects ``VDD`` and ``VSS`` from TopMetal2
as section 4 states, and routes to the signal pins on their layers from outside the
outline.

10. Base, eco and fast revisions
================================

The eco and fast revisions are made from the routed second base by timing ECO rounds
(:doc:`eco`, sections 6 and 7), which keep its pins, outline, macros, supply grid and
clock tree (sign-off's ``frozen`` check passes 5 of 5 items in both,
``build/signoff_eco/report.json``, ``build/signoff_fast/report.json``). The table below
gives what the chip sees of each revision (``build/signoff_REVISION/report.json``:
figures ``setup_slack_func_CORNER_ns``, ``hold_slack_func_CORNER_ns``, ``power_mw``,
``ir_drop_mv``, ``placed_cells`` and ``eco_changed_pct``; the worst paths from the
items of the ``slack`` check).

========================  ======================  ======================  ======================
figure                    base                    eco                     fast
========================  ======================  ======================  ======================
``clk`` period            8.4268 ns               8.1459 ns               7.6368 ns
layout                    the second base         the base's (round 1     the base's and two
                                                  changed nothing)        wire buffers
setup slack, slow corner  +0.902 ns               +0.621 ns               +0.112 ns
setup slack, typical      +2.530 ns               +2.260 ns               +1.750 ns
setup slack, fast corner  +3.050 ns               +3.050 ns               +2.578 ns
hold slack, slow corner   +0.248 ns               +0.248 ns               +0.248 ns
hold slack, typical       +0.131 ns               +0.131 ns               +0.131 ns
hold slack, fast corner   +0.047 ns               +0.047 ns               +0.047 ns
power (typical corner)    47.70 mW                49.32 mW                52.60 mW
static drop               0.731 mV (0.061 %)      0.756 mV (0.063 %)      0.807 mV (0.067 %)
placed cells              43,466                  43,466                  43,468
changed share             \-                      0 %                     0.0046 % (at most 4 %)
========================  ======================  ======================  ======================

At the slow corner the worst setup path of all three is ``u_nci.s3_pair`` to
``u_nci.ev_bin_sat`` (the noncoherent accumulation's bin-pair flag to its saturation
event); the worst hold path is ``u_ctm.din_a_r[24]`` to the data input
``A_DIN[56]`` of CT0 at the fast corner. In release 1.1 the first base had +0.576 ns
of setup slack at 8.4268 ns and +0.032 ns of hold slack, the first base's eco
revision +0.295 ns and +0.032 ns, and its fast revision +0.282 ns and +0.056 ns
(runs/records/signoff_release_1_1.rst).

The eco revision is the base layout after the ECO rounds (:doc:`eco`, section 6). Round 1
found no failing path at 8.1459 ns (setup slack +0.621 ns, hold +0.047 ns by sign-off's
slack check of the round, ``build/ddm/eco/round1.signoff``), added, resized, moved and
removed none of 43,466 instances and routed no net again (``build/ddm/eco/round1.txt``).
The eco layout is therefore the base layout. The table below gives what differs between
the two revisions' views (``build/views/base`` against ``build/views/eco``, file by
file).

==================  ===========================================================================
view                difference
==================  ===========================================================================
GDS                 none: the same bytes (sha256 5011887151245276 in both)
SPEF                none: the same bytes at each corner
LEF, netlist        none apart from their header lines
Liberty models      the library name (``ddm_base_CORNER``, ``ddm_eco_CORNER``) and the period
                    in the header; in the typical model one entry of ``clk``'s minimum pulse
                    width differs in its fifth decimal (0.31213 and 0.31212 ns)
``ddm_func.sdc``    the ``clk`` period (8.4268 ns, 8.1459 ns) and the test ports' budgets,
                    which are a quarter of it
``ddm_shift.sdc``   none apart from its header lines
==================  ===========================================================================

A chip built for the base takes the eco revision's views unchanged but for its ``clk``
period. On the first base (release 1.1) the same round also changed no instance, but
routed one net again, so that the eco GDS differed from the base's (sha256
a7f1139e75f3cac4 base, 6761424b094e2a26 eco; runs/records/signoff_release_1_1.rst).

10.1 The fast revision
----------------------

The fast revision is the speed grade at 130.944 MHz (7.6368 ns), made from the routed
base by the same procedure and rules as the eco revision (:doc:`eco`, section 7). At
7.6368 ns the second base has no failing path; its round 1 added two ``sg13g2_buf_4``,
``eco_wire_buffer8635`` and ``eco_wire_buffer8636``, after two ``sg13g2_a22oi_1`` gates
of ``u_nci`` (no larger size in the kit) whose nets of 235 and 212 um lie on the paths
into ``u_nci.din_r[63]`` and ``u_nci.din_r[61]``: 2 instances added, none resized, moved
or removed, 4 nets routed again by the round (``build/ddm/fast/round1.txt``; sign-off's
``frozen`` check counts 5 nets rerouted against the base, figure ``nets_rerouted`` of
``build/signoff_fast/report.json``). Pins, outline, macros, supply grid and clock tree
are the base's.

The worst setup path after the round is ``u_nci.s3_pair`` to ``u_nci.ev_bin_sat``,
+0.112 ns at the slow corner, on another branch than the buffered nets. The SRAM
reads into their capture registers beside the macro pins follow at +0.442 ns
(``runs/fast_exposure.txt``, the base timed at 7.6368 ns with sign-off's parasitics; the
round did not touch them). The table below gives what a chip integrator sees of the
revision (``build/views/fast/checks.txt``, VIEWS PASS, 23 checks, against
``build/views/base``).

==================  ===========================================================================
view or figure      fast revision
==================  ===========================================================================
period              ``clk`` 7.6368 ns; ``pclk`` 20 ns and the shift mode's 40 ns as the base
setup slack         +0.112 ns (slow corner), ``u_nci.s3_pair`` to ``u_nci.ev_bin_sat``
hold slack          +0.047 ns (fast corner), as the base
GDS                 its own stream of the fast layout (sha256 68f0ea15b7cba1e9)
LEF                 the base's: pins, outline, obstructions and supply pins; only the header
                    lines differ
netlist             43,474 cells of 55 masters without fill (the base's 43,472 and the 2 added
                    ones; six of the cells are the SRAM macros); 2 more wire declarations than
                    the base's netlist
Liberty models      ``ddm_fast_CORNER``, one session a corner, at 7.6368 ns; the clock
                    insertion of the models equals the base's (``clk`` 1.187 to 1.611 ns slow,
                    0.509 to 0.676 ns fast), and so do the clock-to-output ranges (``clk``
                    outputs 2.061 to 4.416 ns slow, 0.864 to 1.828 ns fast); ``clk``'s
                    minimum period is 7.455 ns in the slow model and 4.661 ns in the typical
                    one (base 7.489 and 4.668 ns), and three entries of ``clk``'s minimum
                    pulse width in the typical model differ from the base's in the fifth
                    decimal
SPEF                43,469 nets of the layout at each corner (the base's 43,467 and the 2 new)
``ddm_func.sdc``    the ``clk`` period 7.6368 ns and the test ports' budgets of a quarter of it
``ddm_shift.sdc``   as the base's
==================  ===========================================================================

The port budgets are the same fixed times from the clock pin as in the base (4.1 ns,
3.3 ns and 8 ns), so at 7.6368 ns the sample and stream ports leave the chip 3.5 ns and
4.3 ns of the period. A chip built for the base or eco takes the fast views with its
``clk`` at 7.6368 ns.

On the first base (release 1.1) the fast round had a failing path to mend: it moved the
four delay cells in front of ``u_axis.m_axis_tvalid`` to the short branch from
``m_axis_tready``, added two wire buffers after two weak gates of ``u_nci`` and two
hold buffers on the stream data paths (4 instances added, 5 rewired, 12 nets routed
again), and left +0.282 ns of setup slack on an SRAM read path (:doc:`eco`,
section 7.6).

10.2 Spare cells
----------------

The second base holds 45 groups of spare cells, 630 cells and 8,328 um2 in all, about
1 % of the placed cell area (``runs/spares.txt``; :doc:`plan`, section 12.1), so that a
later functional fix can be made in the metal and via layers alone. The groups stand on
a staggered grid of 200 um over the standard-cell area, clear of the macros, and are
placed and fixed before the rest of the placement. Each group holds one scan flip-flop
with asynchronous reset (``spare_G_ff``, ``sg13g2_sdfrbp_1``), two ``sg13g2_inv_2``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one
``sg13g2_o21ai_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_buf_4``, with their logic
inputs on tie-low cells of their own (``spare_tie_G_K``) and their outputs open.

The spare flip-flops are clocked, reset and scanned like the design's own: 43 are sinks
of the ``clk`` tree with their reset on the ``clk`` reset tree, and 2, in the north-west
APB area, are sinks of the ``pclk`` tree with their reset on the ``pclk`` reset tree, so
that a spare can become a status bit of the register file. Their D is tied low, so each holds 0 after a reset. In functional mode nothing
reads them: the project's equivalence check accepts unread registers only under the
name ``spare_*`` (:doc:`equivalence`). For the chip the spares change nothing at the
ports: they count among the clock sinks, reset pins and scan chain lengths given above,
and among the power of section 4.2.

A metal-only change uses spare cells where they stand (:doc:`eco`, section 10): a
scripted mode rewires them into the logic, adds, removes, resizes and moves no cell, and
routes the changed nets again; its sign-off keeps ``base_layers``, ``pins``,
``outline`` and ``clock_tree`` under ``[frozen]`` against the base it starts from. Such
a change keeps the base's cells, outline and pins, so the chip's place for the block and
its connections to the pins stay as they are. The mode was shown once by a trial on the
second base that is not delivered (runs/records/metal_trial.rst): ``spare_24_buf``
became a repeater on a 244 um net, 3 nets were routed again, no instance was added,
removed, resized or moved, and the trial's sign-off at the base period passed its nine
checks.

11. Views
=========

11.1 Make targets
-----------------

The views are built from the routed layouts; the LEF, netlist, Liberty and SDC files
and the checksums of the GDS and SPEF files are also committed under ``views/``
(section 11.5). The targets below make them:

===============================  ===================================================================
target                           result
===============================  ===================================================================
``make views-base``              ``build/views/base/`` from ``build/ddm/base/final.odb`` and ``.gds``
``make views-eco``               ``build/views/eco/`` from ``build/ddm/eco/final.odb`` and ``.gds``
``make views-fast``              ``build/views/fast/`` from ``build/ddm/fast/final.odb`` and ``.gds``
``make views-REV_m1``            ``build/views/REV_m1/`` from ``build/ddm/REV_m1/`` (section 12)
``make views-ddm64_REV``         ``build/views/ddm64_REV/`` from ``build/ddm64/REV/``, REV being
                                 ``base`` or ``eco`` (section 13)
``make views``                   all eight
``make views-commit``            all eight, then, once their checks pass, copies the committed
                                 files of each revision into ``views/REVISION/`` (section 11.5)
``make views-negative``          the views' checks on broken copies of the base views
                                 (``build/views/negative/result.txt``)
``make views-negative-ddm64``    the same on broken copies of the ddm64_base views
                                 (``build/views/negative_ddm64/result.txt``)
===============================  ===================================================================

Each revision's layout folder (``build/LEVEL/VARIANT``), ``clk`` period and design file
are read from its sign-off configuration, LEVEL and VARIANT being its ``level`` and
``variant`` there (``ddm`` and ``base_m1``, ``ddm64`` and ``eco``).

``make views-REVISION`` needs that revision's routed layout and GDS and never starts a
flow stage itself: make stops with "No rule to make target" while one is missing (run
the flow, or the ECO rounds, first). It writes the views again whenever the layout, the
GDS, the constraints or the view scripts change. Each step is one place-and-route
session of ``flow/views.tcl`` with 4 threads: the layout views, one model for each
corner, one SDC for each mode. In the release 2.0 run the six steps took 11 s for the
base and 13 s each for the eco and fast revisions (``build/views/REVISION/work/times``);
that build does not record the time of the checks or of the whole target. ``make
views-negative`` was not run on a release build; on the build of commit d500a67 (first
base) it took about 3 minutes. A step's log is in ``logs/``, its run time in
``work/times/``.

11.2 Files
----------

The table below gives the files in ``build/views/REVISION/``.

=============================  ===============================================================
file                           content and how it is made
=============================  ===============================================================
``ddm.gds``                    a copy of the flow's stream ``build/LEVEL/VARIANT/final.gds``
``ddm.lef``                    the abstract of section 3 (``write_abstract_lef`` and the
                               TopMetal1 obstruction of ``flow/views.tcl``)
``ddm.v``                      the routed netlist (``write_verilog``) without the fill cells
                               (masters of class ``CORE SPACER``); the antenna diodes stay
``ddm_CORNER.lib``             the Liberty model of one corner (``write_timing_model``), one
                               cell ``ddm``, library ``LEVEL_VARIANT_CORNER`` (for example
                               ``ddm_base_slow_1p08V_125C``, ``ddm64_base_slow_1p08V_125C``);
                               section 8
``ddm_CORNER.spef``            parasitics of every net, extracted once from the routed layout
                               with the kit's rules and written for each corner with the
                               capacitance that sign-off takes there: x 1.12 at the slow
                               corner, x 1.00 at the typical one, x 0.88 at the fast one,
                               by the SPEF's ``*C_UNIT``
``ddm_func.sdc``,              the constraints of each mode, from constraints/ddm_func.sdc
``ddm_shift.sdc``              and constraints/ddm_shift.sdc (``write_sdc``): the revision's
                               ``clk`` period, the tree built and the clocks propagated, on
                               the layout with the slow SPEF, so that the test ports'
                               budgets name the register at the mean clock arrival as their
                               ``-reference_pin``. Sign-off reads a second file in the
                               functional mode, constraints/ddm_func_resets.sdc, which
                               times a path inside the block through the clear of
                               ``u_apb.ap_*`` (doc/crossings.rst, section 7); it sets a
                               variable of OpenSTA and disables arcs of inner registers, and
                               is not part of the hand-off
``sha256.txt``                 the sha256 of ``ddm.gds`` and of the three SPEF files, by their
                               names in the folder, as ``sha256sum`` prints them
``checks.txt``                 the report of ``flow/views_check.tcl``
=============================  ===============================================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

11.3 Checks
-----------

``flow/views_check.tcl`` judges a revision's views, and ``make views-REVISION`` fails
unless every check passes. A missing file, a tool that stops, an unset tool command or
a report line that is not found is a failure. The tools run are named by
``tools/tools.mk``: the place-and-route command (``DDM_PNR``) and OpenROAD
(``DDM_OPENROAD``), both set by ``mk/views.mk``, and OpenSTA and Yosys. The table below
lists the checks.

====================  ==========================================================================
check                 what must hold
====================  ==========================================================================
files                 every view is there and not empty
sums                  ``sha256.txt`` lists ``ddm.gds``, ``ddm.v`` and the three SPEF files in
                      that order, each with the sha256 of the file beside it
gds                   ``ddm.gds`` equals the flow's ``final.gds`` byte for byte
rtl                   Yosys reads the RTL's top module (from the revision's design file, with its
                      defines) and gives its ports
outline               the LEF's ``SIZE`` equals the die of the revision's layout (``final.def``),
                      so that a folder of one product with the other product's abstract fails
lef_read              the place-and-route tool reads ``ddm.lef`` after the kit's technology
                      LEF: one ``BLOCK ddm`` of the die's size, a pin for each port bit and
                      each supply
lef_blockage          OpenROAD reads the same: Metal1 to Metal5 leave no part of the core open
                      deeper than 1 um; TopMetal1 is covered but for the supply pins and their
                      spacing, and covers none of them; TopMetal2 has no shape
trial_pnr             the place-and-route tool's route trials (section 3.3): TopMetal1
                      blocked, TopMetal2 routed straight and clean
trial_openroad        OpenROAD's route trials: TopMetal1 blocked; the TopMetal2 result is
                      recorded
lef_pins              the LEF's signal pins are the RTL's ports: names, directions and widths
lef_pin_layers        each signal pin lies on Metal1 to Metal5, on the outline
lef_supply            ``VDD`` (power) and ``VSS`` (ground), with shapes on TopMetal1 alone
lef_obstructions      the LEF's text: obstructions on Metal1 to Metal5 closing the core and on
                      TopMetal1 closing the die apart from the supply pins, sampled every
                      10 um; none overlaps a supply pin; no other layer; the die's size
netlist               the netlist's ports are the RTL's; no fill cell; all other cells
liberty_sta           OpenSTA reads every model: one cell ``ddm``, its pins the RTL's ports,
                      ``clk`` and ``pclk`` its clock pins
liberty_pnr           the same in the place-and-route tool
liberty_corner        each model's voltage and temperature are its corner's
model_sessions        each model's session loaded its own corner's libraries alone; the
                      models' SDC has no ``set_driving_cell``
clock_to_output       every output's clock-to-output, early and late, is fast below typical
                      below slow
insertion             both clocks carry their tree's delay, fast below typical below slow
spef_CORNER           the corner's capacitance unit, and parasitics for every net of the layout
                      that has a wire or joins two pins
sdc_MODE              the mode's clocks and periods, propagated, with the SDC's drivers
====================  ==========================================================================

11.4 Negative cases
-------------------

``make views-negative`` (``flow/views_negative.tcl``) runs the same checks on 22 broken
copies of the base views, one fault each, and passes only if each copy fails exactly
the checks that its fault concerns; ``make views-negative-ddm64`` does the same with the
ddm64_base views. The table below lists the cases, with the checks that failed on the
build of commit d500a67, on the first base, which had the first 19 (no release run ran
this target then). The case ``lef_outline_other`` came with the ``outline`` check; its
checks are those of the runs of commit 71250fb below. The cases ``netlist_changed`` and
``sums_no_netlist`` came with the ``sums`` check in release 4.0, which also fails in
every case that changes the GDS, a SPEF or the netlist; their checks are those of the
release 4.0 run; doc/release.rst, section 9, gives the views of release 6.1.

========================  ===================================================  =====================
case                      fault                                                checks that fail
========================  ===================================================  =====================
lef_pin_missing           ``m_axis_tlast`` left out of the LEF                 lef_pins, lef_read
lef_unreadable            the LEF's closing ``END ddm`` lost                   lef_read,
                                                                               lef_blockage,
                                                                               both trials
lef_pin_direction         ``irq`` an input                                     lef_pins
lef_no_top_obstruction    the abstract without its TopMetal1 obstruction       lef_obstructions,
                                                                               lef_blockage,
                                                                               both trials
lef_top_over_pins         TopMetal1 closed over the supply pins too            lef_obstructions,
                                                                               lef_blockage
lef_chip_layer            an obstruction on TopMetal2                          lef_obstructions,
                                                                               lef_blockage,
                                                                               trial_pnr
lef_obstruction_hole      Metal3 closed over the west half only                lef_obstructions,
                                                                               lef_blockage
lef_supply_layer          ``VDD``'s pins on Metal5                             lef_supply,
                                                                               lef_obstructions,
                                                                               lef_blockage
lib_fast_gets_slow        the fast model with the slow delays                  clock_to_output,
                                                                               insertion
session_two_corners       the fast session with the slow libraries too         model_sessions
model_sdc_driver          a ``set_driving_cell`` in the models' SDC            model_sessions
lib_no_clock              ``clk`` not marked as a clock                        liberty_sta,
                                                                               liberty_pnr
lib_truncated             the typical model cut in half                        liberty_sta,
                                                                               liberty_pnr,
                                                                               clock_to_output
spef_missing_net          ``clk`` left out of the slow SPEF                    spef_slow_1p08V_125C,
                                                                               sums
spef_wrong_corner         the slow capacitance unit in the fast SPEF           spef_fast_1p32V_m40C,
                                                                               sums
lef_outline_other         the LEF's ``SIZE`` that of the other product's die   outline, lef_read,
                                                                               lef_obstructions,
                                                                               lef_pin_layers,
                                                                               lef_blockage,
                                                                               trial_pnr; with
                                                                               ``ddm64``'s larger
                                                                               die also
                                                                               trial_openroad
netlist_with_fill         a fill cell in the netlist                           netlist, sums
netlist_changed           one pin of one cell moved to another net             sums
sums_no_netlist           the netlist's line left out of ``sha256.txt``        sums
sdc_wrong_period          the eco period in the base SDC                       sdc_func
gds_other                 another file as the GDS                              gds, sums
no_pnr_command            ``DDM_PNR`` unset                                    lef_read, trial_pnr,
                                                                               liberty_pnr
========================  ===================================================  =====================

In the case ``lef_no_top_obstruction`` (build of commit d500a67) both tools route the
TopMetal1 trial straight across the block with no violation, and OpenROAD then routes
the TopMetal2 trial too.

With the views of the eight revisions built for commit 71250fb, each revision's check
gave VIEWS PASS with 24 checks, and both negative targets passed all 20 cases
(``NEGATIVE PASS (20 cases)`` in ``build/views/negative/result.txt`` and
``build/views/negative_ddm64/result.txt``). In ``lef_outline_other`` the base views of
``ddm`` get ``ddm64``'s die and the ddm64_base views get ``ddm``'s; the ``outline`` check
names the mismatch (``ddm.lef is 2109.12 by 1512.00 um, the die of
build/ddm/base/final.def 2033.28 by 1459.08 um``), and the LEF checks that read the die
fail with it. The larger die leaves TopMetal1 open beyond the obstruction, so there
OpenROAD's trial also routes across the block. In the release 4.0 run (commit b30ba9c)
each revision's check gave VIEWS PASS with 25 checks, the ``sums`` check added, and both
negative targets passed all 22 cases.

11.5 Committed views
--------------------

The hand-off views of each revision are committed in ``views/REVISION/``, for all eight
revisions from ``views/base/`` to ``views/ddm64_eco/`` (``views/README.rst``), under
their built names: ``ddm.lef``, ``ddm_CORNER.lib`` for the three corners,
``ddm_func.sdc``, ``ddm_shift.sdc`` and ``sha256.txt``. The GDS, the routed netlist
``ddm.v`` and the SPEF files are not committed: ``make views`` builds them in
``build/views/REVISION/``, where the chip's integrator takes them, and ``sha256.txt``
holds their checksums, so that the committed files identify the layout and the netlist
they come from. The views' check ``sums`` holds ``sha256.txt`` to the built files. Nor
are ``checks.txt``, ``logs/`` and ``work/`` committed, which hold run times and folder
paths. Releases up to 3.0 committed the netlist as well; release 4.0 removed it from
``views/``, and the history keeps the earlier copies.

``make views-commit`` renews them: it builds and checks the views of the eight
revisions and copies the committed files into ``views/``, each revision's folder
replaced whole. They must be renewed, and committed with the change, whenever a layout
changes (a new base, an ECO round), and whenever a view script, the constraints or a
revision's period changes; each text view's header says so.

Each revision's sign-off configuration names its committed views under
``[[rebuilt]]``, and sign-off's rebuilt check compares each with the one in
``build/views/REVISION/`` (Liberty figures within 1 % or 0.5 ps, the other files as
they are). ``make signoff`` builds the layouts, the ECO rounds and the views before the
whole sign-offs (doc/signoff.rst, section 3) and never writes ``views/``; so the
committed views pass only if a fresh build from the committed scripts and layouts
writes them again.

The views hold no date, time or folder path: the headers name files relative to the
checkout and the make targets, the SPEF's ``*DATE`` is empty, and the GDS's library and
structure dates are zero. A build of the same layouts in another checkout writes the
same bytes. This was measured at commit 513e9c1: ``make views`` in two checkouts in
different folders, each with its own build folder holding copies of the same routed
layouts, one of them with the clock set to 15 March 2027, gave equal GDS, LEF,
netlist, Liberty, SPEF, SDC and ``sha256.txt`` files for all three revisions (36 files
compared byte for byte with ``cmp``), equal to the committed ones; in both checkouts
``signoff run signoff/ddm.toml --only rebuilt`` and the same for ``ddm_eco.toml`` and
``ddm_fast.toml`` passed (8 of 8 items each). On copies with one committed file
changed (a digit of the GDS checksum in ``views/base/sha256.txt``, a pin rectangle in
``views/eco/ddm.lef``, one delay of ``views/fast/ddm_slow_1p08V_125C.lib`` raised by
5 %), with a committed file removed, and with the built views missing, the check
failed.

In ``make signoff`` the views come from layouts that the flow and the rounds have just
built again, so the committed views and checksums also require that those write the
same layouts as before. The committed views of commit da597a9 hold the checksums of the
second base's layouts (``views/REVISION/sha256.txt``: the GDS of base and eco sha256
5011887151245276, of fast 68f0ea15b7cba1e9), so the release 2.0 run's rebuilt check
passes only if its flow and rounds write those layouts again byte for byte. On the first
base the release 1.0 and 1.1 runs wrote the same base and eco GDS. The views' sessions
run with 4 threads (``VIEWS_THREADS`` in mk/views.mk); the builds above used that
setting.

The derivative's views were committed at commit 71250fb from its layouts in
``build/ddm64/``: ``views/ddm64_base/sha256.txt`` and ``views/ddm64_eco/sha256.txt`` give
the same GDS checksum (sha256 2e5e1fa4eeb89ed5), so the derivative's eco layout is its
base layout. In the same build the six views of ``ddm`` were written again byte
for byte.

12. Steppings: how software tells them apart
============================================

Release 3.0 delivers six revisions of ``ddm``: the first stepping's base, eco and fast,
and stepping m1's base_m1, eco_m1 and fast_m1 (:doc:`plan`, section 13), each m1
revision made from its start by a change in the metal layers alone. The ports, pins,
outline, macro places, supply pins, clocks, modes and budgets are those of the start;
the hand-off views are under ``views/REVISION/`` for all six.

A revision's grade (base, eco, fast) is its ``clk`` period and is not visible to
software; the stepping is. Software reads ID (offset 0x000) after reset:

=================  ==========  ==========================  ===============================
revision           stepping    ID (LAGS = 48)              CTRL bit 12
=================  ==========  ==========================  ===============================
base, eco, fast    first       0xDD4D3001 (version 0x01)   reads 0; a write is ignored
base_m1, eco_m1,   m1          0xDD4D3002 (version 0x02)   ``IE_BINSAT``, RW, 0 after
fast_m1                                                    reset
base_m2, eco_m2,   m2          0xDD4D3003 (version 0x03)   ``IE_BINSAT``, as in m1
fast_m2
base_lp, eco_lp    lp          0xDD4D3003 (version 0x03)   ``IE_BINSAT``, as in m1
=================  ==========  ==========================  ===============================

Bits 31:16 (0xDD4D) name the block and bits 15:8 its ``LAGS``; bits 7:0 are the version.
Software that wants an interrupt on bin saturations alone checks for version 0x02 or
later, sets IE_BINSAT and clears IE_SAT; on version 0x01 it keeps IE_SAT, which raises
``irq`` on any of ACC_SAT, FFT_SAT and BIN_SAT, and reads STATUS to tell them apart. A
driver written for the first stepping runs unchanged on m1: it never sets bit 12, which
then stays 0 and adds nothing to ``irq``. doc/interface.rst, section 7, states the
stepping in full. Stepping m2 (version 0x03) has m1's registers and fixes errata E1 and
E2 (section 14); ``ddm64`` reads 0xDD4D4002 in its base and eco and 0xDD4D4003 in
stepping m2. For the chip, an m2 revision takes the place of its start as an m1 revision
does, with the same floorplan, supply, clock tree and LEF abstract. Stepping lp is a new
layout with stepping m2's function and ID, so software cannot tell it from m2 (section
15).

For the chip, an m1 revision takes the place of its start with the same floorplan,
supply and clock tree: the LEF abstracts of a revision and its m1 revision are equal
apart from their header lines (compared in the views of commit-time builds), since
only the metal inside the block differs. Their timing views come from each layout's own
extraction and differ in small amounts, the ``pclk`` paths of the change among them
(doc/eco.rst, section 11.5): a chip built with an m1 revision uses that revision's
views.

13. Products: ddm and ddm64
===========================

Two products come from the one RTL: ``ddm`` with 48 lags, in the six revisions above,
and the derivative ``ddm64`` with 64 lags (:doc:`plan`, section 14), in two revisions,
ddm64_base (``clk`` at 118.668 MHz) and ddm64_eco (122.76 MHz). ``ddm64`` has the
function of stepping m1 and is laid out afresh in an outline of its own. The table
below gives what tells the products apart.

=========================  ===================================  ===================================
item                       ``ddm``                              ``ddm64``
=========================  ===================================  ===================================
lags                       48                                   64
ID (offset 0x000)          0xDD4D3001 or 0xDD4D3002             0xDD4D4002
                           (lag byte 0x30)                      (lag byte 0x40)
frame of the stream        769 beats (48 x 16 + 1)              1,025 beats (64 x 16 + 1)
outline (LEF ``SIZE``)     2033.28 x 1459.08 um                 2109.12 x 1512.00 um
macro places               ``runs/floorplan.txt``               ``runs/ddm64/floorplan.txt``
TopMetal1 supply straps    27 of each net                       28 of each net
feed points of the drop    ``signoff/ddm_supply.toml``          ``signoff/ddm64_supply.toml``,
analysis                                                        420 on each net
committed views            ``views/base/``, ``views/eco/``,     ``views/ddm64_base/``,
                           ``views/fast/`` and the m1 folders   ``views/ddm64_eco/``
cell name                  ``ddm``                              ``ddm``
=========================  ===================================  ===================================

Both products carry the cell name ``ddm``: the netlist's module, the LEF macro, the
Liberty cell and the GDS top cell. The RTL's top module and the testbench fix that
name, so it stays (:doc:`design_review`, DR-25). Both have the same pinout: the ports of
section 2 with their names, directions, widths and layers, on the same edges, with
``clk`` at the south-west corner. The outline, the macro places and the pins' positions
along the edges differ, so one product cannot stand in for the other in a layout, and a
chip library holds one of them.

The chip's integrator tells the products apart by the outline in the LEF (``SIZE
2109.12 BY 1512.00`` for ``ddm64``) and by the folder of the views, since each
product's views stand in folders of their own under the same file names. Software reads
the lag byte, ID bits 15:8, after reset. The stream's status beat carries the same byte
in bits 47:40, and a frame has ``LAGS`` x 16 + 1 beats (:doc:`interface`, section 8).

The views' check of each revision reads the outline in its LEF and requires it to be the
die of that revision's layout (check ``outline``), so that a folder of one product with
the other's abstract fails. Sections 1 to 11 give the figures of ``ddm``. ``ddm64``
follows the same rules for its pins, supply grid, feed points, clocks, resets, scan and
views over its own outline; its figures come from its own views and sign-off, and the
first routed layout's are in :doc:`plan`, section 14.5.

The table below gives the derivative's figures that the chip's integrator needs beside
those of the views, from the own checks on its layouts in ``build/ddm64/`` (doc/checks.rst,
section 11; ``build/own/ddm64_REV/``). The figures of its whole sign-offs are in
doc/release.rst, section 7, from the release 6.1 run, which repeated the release 4.0
figures.

=============================  ==================================================================
figure                         ``ddm64`` (ddm64_base and ddm64_eco alike)
=============================  ==================================================================
clock insertion, skew          at the slow corner: ``clk`` 2.035 ns and 0.400 ns over 9,172 sinks
                               (6 SRAM clock pins); ``pclk`` 1.109 ns and 0.064 ns over 314 sinks
reset trees                    at the slow corner: the ``clk`` reset reaches 862 sinks through 4
                               cells, the latest 1.996 ns after the synchronizer; the ``pclk``
                               reset reaches 304 sinks through 3 cells, the latest after
                               1.279 ns (``runs/ddm64/reset_trees.txt``, with the parasitics of
                               a sign-off probe of the base, to be renewed from the whole
                               sign-offs)
scan                           9 chains, 9,480 flip-flops, 48 of them spare (45 on ``clk``, 3 on
                               ``pclk``); chains 0 to 7 of 1,145 or 1,146 flip-flops on ``clk``,
                               chain 8 of 314 on ``pclk``; 1,402 shift cycles
starting utilization, outline  53.98 % with 672 spare cells, die 2109.12 x 1512.00 um (1.395:1)
=============================  ==================================================================

The derivative's function differs from stepping m1's only where the lag count shows
(:doc:`interface`, section 8). One case reaches further: at 64 lags one lost integration
can cost the next map as well when SUBLEN is 132 or less (:doc:`interface`, section
8.1). Where the stream can stall beyond the allowed slack and a loss may cost no more
than one map, software sets SUBLEN to 133 or more. The recovery times after each reset
(section 6) are those of ``ddm``.

14. Errata
==========

Two defects of the RTL stand in the revisions of the first stepping and of stepping m1:
``ddm``'s base, eco, fast, base_m1, eco_m1 and fast_m1, and ``ddm64``'s base and eco.
Stepping m2 fixes both in the metal layers (``ddm``'s base_m2, eco_m2 and fast_m2,
``ddm64``'s base_m2 and eco_m2; :doc:`interface`, section 9), and a new chip takes an m2
revision. The table below lists the errata; sections 14.1 and 14.2 give, for each, the
condition, what is seen at the ports and in the map, how software recognizes it and what
software does about it, and section 14.3 gives the limits that stepping m2 keeps.

Software tells the stepping from ID bits 7:0: 0x01 (first stepping) and 0x02 (m1) carry
E1 and E2, 0x03 (m2) carries neither. Bits 15:8 give the lag count (0x30 or 0x40), so
0xDD4D3003 is ``ddm`` in stepping m2 and 0xDD4D4003 is ``ddm64`` in stepping m2. Note that
E2's workaround (section 14.2) polls ID right after ``presetn``; in stepping m2 those
early reads complete with PSLVERR, which a bridge may turn into a bus error. Software
for stepping m2 therefore waits three ``pclk`` cycles after ``presetn`` rises before its
first access, or takes the error and reads again.

======  ==============================================  ===========================================
number  erratum                                         where the interface states it
======  ==============================================  ===========================================
E1      on an abandoned drain, the lag before the       :doc:`interface`, section 3 (the caveat
        split lag can hold neither map                  after the table of lost integrations)
E2      the APB completes transfers that the logic      :doc:`interface`, section 6.1
        behind it does not serve, while ``presetn``
        is low and just after a reset rises
======  ==============================================  ===========================================

14.1 E1: the lag before a split lag on an abandoned drain
----------------------------------------------------------

Condition. The stream's receiver holds ``m_axis_tready`` low beyond the slack, so that
a drain is abandoned when its bank is written again (:doc:`interface`, section 3, rule
1; for ``ddm64`` with SUBLEN of 132 or less also the second abandonment of section 8.1).
The split lag is taken from the drain's corner-turn read, which runs about two words
ahead of the words that enter the FFT. When the abandonment falls on the first or
second word of a lag's read, the erratum occurs. No stall within the slack (about
2,000 ``clk`` cycles at SUBLEN = 128) can cause it.

At the ports. The same as for every abandonment: STATUS.OVERRUN is set (``irq`` if
IE_OVERRUN is 1), the frame is sent whole (769 or 1,025 beats with ``tlast``) and its
status beat carries bit 32. Nothing at the ports tells this case from an ordinary
abandonment, and the frame does not name the split lag.

In the map. The lags from the split lag on lack the integration, as for every
abandonment. The lag before the split lag is counted with the integration, but the
last one or two of its 32 sub-block values enter the FFT as zeros, so its 32 bins of
that integration are the transform of a cut series: its power differs from both the
map with the integration and the map without it, and spreads over its bins. Every other
lag is as :doc:`interface`, section 3, gives.

How software recognizes it. It cannot tell it apart from an ordinary abandonment: a map
whose status beat has bit 32 set may hold it in one lag, at an unknown place.

What software does. It treats every map with bit 32 as one that lacks integrations in
unknown lags, as it must already for an ordinary abandonment: it leaves the map out of
products that need every lag, or flags it. It keeps stalls of ``m_axis_tready`` within
the slack, and for ``ddm64`` it sets SUBLEN to 133 or more where a stall may go beyond
it (section 13), so that one stall abandons at most one drain.

14.2 E2: transfers completed while the logic behind them is in reset
--------------------------------------------------------------------

The requirements ask that no port accept a transfer while the logic behind it is in
reset. The APB port does not keep to this: ``pready`` is tied to 1 (:doc:`interface`,
section 4), so every transfer completes, also while ``presetn`` is low and in the first
``pclk`` cycles after either reset rises, while the register block or the ``clk``
domain behind it is still held by its reset synchronizer.

Condition. Any of these, counted in rising ``pclk`` edges after the reset named rises
(edge n ends the transfer's access phase; :doc:`interface`, section 6.1):

* an APB transfer while ``presetn`` is low, or one that ends at edge 3 or earlier after
  ``presetn`` rises;
* a CTRL write with START or STOP that ends at edge 4 after ``presetn`` rises, or at
  edge 3 or earlier after ``rst_n`` rises (at edge 3 only when the ``clk`` domain's
  reset synchronizer releases after edge 1);
* a STATUS read that ends at edge 4 or 5 after ``presetn`` rises.

A reset that rises within the setup and hold window of a clock edge can be taken one
cycle later by its synchronizer, and every edge count above can then grow by one.

At the ports. Every such transfer completes with ``pready`` 1 and ``pslverr`` 0. A
write has no effect; a read returns 0, the ID register included. A START or STOP in
the second case is dropped without PSLVERR: CMD_PENDING stays 0, and no run starts
(RUNNING stays 0, no frame follows) or stops (the run goes on). A STATUS read in the
third case returns RUNNING 0 also while the block runs.

In the map. Nothing: a dropped START makes no map, and a dropped STOP leaves the run
and its maps unchanged. A dropped write of a shadow register leaves the earlier value
(the reset value after ``presetn``), which the next APPLY then sends with the bundle.

How software recognizes it. A read of ID that returns 0, not 0xDD4D in bits 31:16, was
not served. A START was dropped when STATUS reads RUNNING 0 and CMD_PENDING 0 once the
command's crossing is over: at most 3 ``pclk`` and 6 ``clk`` cycles (:doc:`interface`,
section 2), then one ``clk`` cycle for the run state and the two-stage synchronizer of
RUNNING into the ``pclk`` domain. That bound is derived from the design, not measured by
a bench run.

What software does. After ``presetn`` rises it reads ID until it returns 0xDD4D in bits
31:16, and makes no other access before. An APB transfer takes at least two ``pclk``
cycles, so every later transfer ends at edge 6 or later and is served, START, STOP and
RUNNING included. After ``rst_n`` rises, which software does not see on the APB, the
system's reset controller holds software off for at least five ``pclk`` cycles (four by
:doc:`interface`, section 6.1, and one for the synchronizer's window); where it cannot,
software checks each START by STATUS as above and writes it again. Shadow registers
written before the ID read is served are written again before APPLY.

14.3 Limits that stepping m2 keeps
----------------------------------

The ``pclk`` side sees the ``clk`` domain's run only through a two-stage synchronizer,
so one limit remains in stepping m2 (:doc:`interface`, section 9.2). It concerns a
STATUS read within a few ``pclk`` cycles of a reset, and neither hangs the bus nor
returns PSLVERR 0 for a transfer that had no effect.

======  ==============================================  ===============================================
limit   bound, in ``pclk`` edges                        what software does
======  ==============================================  ===============================================
1       a STATUS read that ends at edge 4 or 5 after    reads STATUS at edge 6 or later after
        ``presetn`` rises reads RUNNING 0               ``presetn``, or after one served ID read
======  ==============================================  ===============================================

A START or STOP that ends at the first ``pclk`` edge after ``rst_n`` falls or later,
while ``rst_n`` is low, completes with PSLVERR 1 and no effect. A command in flight at
the fall is dropped with the ``clk`` domain's reset (:doc:`interface`, section 6): one
that ended before the fall and that the ``clk`` domain had not yet taken (at its
seventh ``clk`` edge after the command's end), and one whose access phase ends within
the window of the fall that :doc:`interface`, section 9.2, gives. After it resets the
``clk`` domain, software reads STATUS once the recovery is over; CMD_PENDING 0 with
RUNNING 0 after a START means that the START was lost, and software writes it again.

15. Stepping lp
===============

Stepping lp (doc/plan.rst, section 16) is a new layout of ``ddm`` with stepping m2's
function, in which clock gates take the place of holds to save power. Its two revisions
are base_lp (``clk`` at 118.668 MHz, 8.4268 ns) and eco_lp (122.76 MHz, 8.1459 ns). A
chip that used base_m2 takes base_lp's views in its place, and one that used eco_m2
takes eco_lp's. eco_lp is base_lp's layout after an ECO round that changed nothing
(doc/eco.rst, section 14), and there is no fast grade. Release 6.0 added both revisions,
and release 6.1 laid them out again from the RTL with the clear of ``clk_up``
(doc/interface.rst, section 9.2).

15.1 What stays and what changes
--------------------------------

The pins and the outline are base_m2's. Sign-off's ``frozen`` check of base_lp compares
them with ``build/ddm/base_m2/final.def`` and finds no change, and the LEF outline is
2033.28 x 1459.08 um. The macro places, the supply pins and feed points, the clock
ports, the modes and the port budgets are those of sections 1 to 8. ID reads 0xDD4D3003
and the errata table is stepping m2's (section 14), so software cannot tell lp from m2
and a driver for m2 runs unchanged. Every mask layer is new, since the cells are placed
and routed again.

The table gives the figures in which base_lp differs from base_m2, from the whole
sign-offs (``build/signoff_REVISION/report.json``). Both are the release 6.1 run's
(doc/release.rst, sections 5 and 6).

===============================  ====================  ====================
figure                           base_m2               base_lp
===============================  ====================  ====================
power at the workload            47.70 mW              41.59 mW
setup slack, slow corner         +0.902 ns             +1.032 ns
hold slack, worst corner         +0.0075 ns            +0.036 ns (fast)
static drop                      0.061 %               0.064 %
placed cells                     43,466                43,849
===============================  ====================  ====================

At the workload eco_lp draws 43.01 mW against eco_m2's 49.33 mW in the release 6.1 run.
Both lp revisions are thus 12.8 % below their m2 counterparts. The power reports
``runs/power/base_lp.txt``, ``runs/power/eco_lp.txt`` and ``runs/power/compare.txt``
give the figures by class and unit.

15.2 Clock insertion
--------------------

The ``clk`` tree of lp reaches its sinks about 0.19 ns later than base_m2's, and the
chip's tree must allow for this when it balances its own registers against the block
(section 5.2). The table gives the insertion at the slow corner as section 5.2 measures
it, from the flow's reports (``runs/lp/10_route_clocks.txt``, and
``runs/10_route_clocks.txt`` for the second base, whose tree base_m2 keeps).

=======  ==================================  ==================================
clock    base_m2                             base_lp and eco_lp
=======  ==================================  ==================================
clk      1.411 to 1.826 ns, skew 0.415 ns    1.499 to 2.014 ns, skew 0.515 ns
pclk     0.712 to 0.777 ns, skew 0.065 ns    0.792 to 0.823 ns, skew 0.031 ns
=======  ==================================  ==================================

Both trees stay within the limits of 2.7 ns insertion and 0.6 ns skew. Sign-off's mean
``clk`` arrival at the registers of base_lp (figure
``clock_arrival_clk_func_slow_1p08V_125C_ns``) is 1.935 ns in the release 6.1 run. The
timing models carry the new tree (``build/views/base_lp/checks.txt``, lines
``insertion``).

15.3 Views
----------

``make views-base_lp`` and ``make views-eco_lp`` build the views of section 11 in
``build/views/base_lp/`` and ``build/views/eco_lp/`` from ``build/ddm_lp/base/`` and
``build/ddm_lp/eco/``. The committed files stand in ``views/base_lp/`` and
``views/eco_lp/``. These are the LEF, the Liberty models of the three corners, the SDC of
both modes and ``sha256.txt`` with the sums of the GDS, the netlist and the SPEF files.
The libraries are named ``ddm_lp_base_CORNER`` and ``ddm_lp_eco_CORNER``. The GDS of
eco_lp is base_lp's, byte for byte.
