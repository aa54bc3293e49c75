.. ---------------------------------------------------------------------------
.. runs/records/cell_growth.rst: growth of the cell count, by cause
.. ---------------------------------------------------------------------------

==============================================
Record: growth of the placed cell count
==============================================

1. Runs
=======

Both layouts were built from scratch with ``make THREADS=4`` in one working copy. The
cell lists and the growth table come from ``flow/cell_list.tcl`` and
``flow/cell_growth.tcl`` (``runs/cell_growth.txt``, written by ``make``).

======  ===============================================================================
layout  git state
======  ===============================================================================
before  commit d500a67, scripts as committed (the figures of runs/layout.txt at d500a67)
after   commit d500a67 with the uncommitted changes of this record (flow/ties.tcl,
        flow/place.tcl, the strip in flow/config.tcl)
======  ===============================================================================

Sign-off of each layout: ``signoff run signoff/ddm.toml --only slack,electrical,placement
-j 4 --out build/so_flow``.

2. Report lines
===============

``runs/layout.txt`` before: 36,530 cells at synthesis, 44,285 routed; buffers and
inverters 6,129 to 12,534, tie cells 12 to 989, delay cells 0 to 372.

Net change by cause from the floorplan (the synthesized netlist) to the routed layout,
before the change, as ``runs/cell_growth.txt`` counts it:

=====================  ========  ==========================================================
cause                  cells     made by
=====================  ========  ==========================================================
netlist                 -1,978   timing-driven placement drops the netlist's buffers and
                                 inverters (1,906) and rebuilds their nets
clock tree              +1,454   trunk and trees of clk and pclk, leaves of at most 8 sinks
scan                      +907   scan_en tree (1,160 at placement, 905 after repair), test
                                 port buffers, 9 scan_out buffers
reset trees               +126   trees of the two synchronized resets
port buffers              +173   a buffer at every port that switches (electrical check)
tie cells                 +977   one tie cell per tied SRAM pin (repair_tie_fanout), 986
                                 in all
constant buffers        +1,082   1,232 buffers and inverters that timing-driven placement
                                 put on the net that holds RESET_B high at 6,984 flip-flops
                                 without a reset, less 150 netlist buffers on tied SRAM pins
hold                      +707   delay cells and buffers of hold repair
timing buffers          +4,046   timing-driven placement and setup repair to the ECO margin
fanout and slew           +260   repair of slew, load and fanout
antenna                     +1   one diode
all                     +7,755
=====================  ========  ==========================================================

3. Diagnosis
============

* Every flip-flop of the kit has a reset pin; the 6,984 without a reset in the RTL hold
  RESET_B high from one tie cell. Synthesis leaves that as one net of 6,994 pins. Timing-
  driven placement's repair then buffered the constant as if it switched: 1,232 buffers
  and inverters that carry no signal.
* The SRAMs' test inputs (A_BIST_*), A_DLY and the bin macros' bit masks are tied: 986
  pins. Synthesis buffered them (150 buffers); repair_tie_fanout then gave every pin a
  tie cell of its own, where one tie cell may serve up to eight pins (Liberty's
  default_max_fanout of 8, which sign-off's electrical check also holds).
* No SRAM input that carries one shared signal gets per-bit hold cells: of the hold
  cells before the SRAM pins, each serves one A_DIN, A_ADDR or control bit driven by its
  own register (u_ctm.din_a_r, din_b_r, u_nci.din_r, addr_r). The bit masks of the
  corner-turn macros meet hold without delay cells, and tied pins have no hold check.

4. Fix
======

``flow/ties.tcl`` (called twice by ``flow/place.tcl``: on the first placement and again
after timing-driven placement, so that the clusters follow the cells' new places):

* takes out every tie cell and the buffers behind it, and gives each cluster of up to 8
  nearby constant inputs of one value a tie cell at the cluster's centre; a constant
  output port (pready) keeps its own;
* a cluster spans at most 150 um (x plus y) among the cells and 12 um along a macro's pin
  edge, and never two macros: at 24 um along the pin edge the global route overflowed
  one gcell edge;
* tie cells and their nets are held (dont_touch), so that no later repair buffers the
  constant again or splits it per pin. ``repair_tie_fanout`` is no longer called.

The strip west of the bin macros reaches 100 um above BIN1 and below BIN0 (was 60 um):
see section 7.

5. Figures before and after
===========================

==============================  ===========  ===========
figure                          before       after
==============================  ===========  ===========
placed cells (routed)           44,285       43,301
growth over synthesis           +7,755       +6,771
buffers and inverters           12,534       11,038
tie cells                       989          1,435
delay cells                     372          438
constant buffers                1,232        0
cells on constants (ties and    2,221        1,435
buffers behind them)
tie cells on SRAM pins (986)    986          498
cells on the other constant     1,235        937
inputs (6,988, RESET_B mostly)
timing buffers (net)            +4,046       +3,790
hold cells (net)                +707         +773
sign-off setup slack (slow)     +0.496 ns    +0.579 ns
sign-off hold slack (fast)      +0.0447 ns   +0.0684 ns
sign-off electrical             19 of 19     19 of 19
sign-off placement              3 of 3       3 of 3
gcell edges over capacity       0            0
==============================  ===========  ===========

After the change, 839 tie cells serve 8 inputs each and 460 serve 2 (pairs of test
inputs of one SRAM bit, within the 12 um along the pin edge). The changes of timing
buffers and hold cells between the two layouts are those of a new placement, not of the
fix: each trial layout in section 7 gave other counts.

6. What stays, and why
======================

* Clock tree (1,505): the kit's fanout limit of 8 gives about 1,012 leaf buffers for
  8,093 flip-flops and 6 SRAM clock pins, plus the levels and the trunk.
* Scan (872 net): scan_en reaches 8,119 pins at a fanout of 8 (about 1,015 leaf
  buffers); setup repair then removes some 290 of its buffers.
* Ties (1,435): 6,984 RESET_B pins spread over the core; with a span of 150 um most
  clusters hold 5 to 8 pins. A wider span gave fewer tie cells (997 at no limit) with
  nets of up to 860 um, and the global route then overflowed.
* Timing buffers (3,790 net): setup repair to the ECO period (DR-8) and timing-driven
  placement's own repair, net of the 1,974 netlist buffers it drops. Turning off that
  repair in placement (``-keep_resize_below_overflow 0``) left 42,945 cells after
  clock tree repair against 42,780 with it: no gain.
* Hold (773): SRAM inputs (about 358 cells; the macros ask 0.85 to 1.05 ns of hold at
  the slow corner), scan chain links into SCD (about 175), ports (about 143: APB pwdata
  and the sample and replica inputs, whose hold counts from 0 ns at the clock pin), and
  other register paths (about 109), counted by the ends that each cell feeds.
* Port buffers (173) and reset trees (113): asked by sign-off's electrical check and by
  the trees' fanout limit.

7. Trials of the congestion by BIN1
===================================

Each trial was one build (``make THREADS=4``) with the settings below; "over" is the
count of gcell edges over capacity at the global route stage, which fails the stage.

=====  ==================================  ========  =====================================
trial  settings                            over      where
=====  ==================================  ========  =====================================
1      ties, no span limit, strip 60 um    2         BIN1 north-west corner, bin channel
2      ties per macro, no span limit       1         bin channel by BIN1's pin edge
3      span 60 um                          0         1,690 tie cells
4      span 150 um                         0         1,066 tie cells
5      span 150 um, placement repair off   1         BIN1 north-west corner
6      span 150 um, pin edge 12 um         0
7      pin edge 24 um                      1         BIN1 north-west corner
8      pin edge 12 um, strip density 30 %  1         BIN1 north-west corner
9      as 8, a second build                1         BIN1 north-west corner
10     strip 100 um, pin edge 12 um        0         committed
11     strip width 120 um                  0         but a CT1 capture register clocked
                                                     2 ps before its macro
12     strip 100 um, pin edge 24 um        2         BIN1 north-west corner
=====  ==================================  ========  =====================================

The edge by BIN1's north-west corner carries the upright wires between the middle and
the north band, and each new placement moves its usage by a track either way; trials 8
and 9, two builds of the same files, gave the same layout. The committed layout leaves
no edge over capacity, but the margin there stays thin: a later change of placement may
need the strip or the layer adjustments looked at again.
