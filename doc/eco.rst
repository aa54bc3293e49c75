.. ---------------------------------------------------------------------------
.. doc/eco.rst: timing ECO rounds of the eco and fast revisions
.. ---------------------------------------------------------------------------

==============================================================
Ledbury-DDM: the ECO revisions at 122.76 MHz and 130.944 MHz
==============================================================

The revision ``eco`` raises the sample clock ``clk`` from 118.668 MHz (8.4268 ns) to
122.76 MHz (8.1459 ns) by timing ECO rounds on the routed base database
``build/ddm/base/final.odb`` (requirements, item 7; :doc:`plan`). A round may size cells
and add buffers. The logic function, the pins, the macro places and the clock tree stay
as they are, no flip-flop is added, and all rounds together change at most 4 % of the
base's instances (added, resized or moved). Each round is proved equivalent to the
frozen netlist ``build/ddm/1_synth.v`` and signed off again; the last round's database
is the revision, and it must sign off at 8.1459 ns against every other target of the
base.

The revision ``fast`` is a speed grade of the same block at 128 x 1.023 MHz =
130.944 MHz (7.6368 ns), made by the same procedure from the same routed base under the
same rules (section 7), in two rounds since release 3.0 (section 7.7). Base and eco
stay as they are. Sections 1 to 5 and 8 describe
the procedure for both revisions; "the revision" there means eco or fast, ``REV`` its
name, and its period is the ``clk_period`` of its sign-off configuration.

Section 10 describes the metal-only mode, which changes only connections and wires on
a routed database with spare cells, and its trial on the routed base. Section 11 gives
stepping m1, a functional change made by that mode on the routed base, eco and fast
revisions.

1. Files
========

The files of the procedure are listed below.

===================================  ======================================================
file                                 content
===================================  ======================================================
``flow/eco/eco.tcl``                 procedures that every round shares (loading, count,
                                     the round's body ``eco_round``, the edits
                                     ``eco_edit_*``, placement, routing, checks, save)
``flow/eco/round1.tcl``              eco round 1: the base database at 8.1459 ns
``flow/eco/fast_round1.tcl``         fast round 1: the base database at 7.6368 ns
``flow/eco/fast_round2.tcl``         fast round 2: round 1's database at 7.6368 ns, gate
                                     sizes from the paths of the ends under 0.30 ns
``tools/pnr.tcl``                    the repair commands with options of the placer and
                                     router that OpenROAD lacks (``ddm_eco_repair_setup``,
                                     ``ddm_eco_repair_hold``, ``ddm_eco_keep_logic``)
``flow/report_place.tcl``            the ECO exposure report (section 5)
``mk/eco.mk``                        make targets ``REV-probe``, ``REV-roundN``, ``eco``,
                                     ``fast``, ``eco-exposure``, ``fast-exposure``;
                                     ``signoff-eco`` and ``signoff-fast`` are in
                                     ``mk/signoff.mk``
``signoff/ddm_eco.toml``             sign-off of the eco revision: its period, ``[frozen]``,
                                     the goal on the changed share and the power workload
``signoff/ddm_fast.toml``            the same for the fast revision
``flow/eco/metal.tcl``               the metal-only mode (section 10): spares, rewiring,
                                     routing of the changed nets, the refusal
``flow/eco/metal_trial.tcl``         round 1 of the metal-only trial: a spare repeater
``flow/eco/metal_trial_hold.tcl``    round 2 of the trial: hold repair by spare chains
``flow/eco/metal_after.tcl``         the trial's path timed with sign-off's parasitics
``flow/eco/metal_negative.tcl``      edits that the mode must refuse (``make
                                     negative-metal``)
``mk/metal.mk``                      make targets ``trial``, ``trial-probe``,
                                     ``trial-round1``, ``trial-round2``, ``trial-stream``,
                                     ``trial-signoff``, ``trial-after``, ``trial-equiv``,
                                     ``negative-metal``
``signoff/ddm_trial.toml``           sign-off of the trial: base period, ``[frozen]`` with
                                     ``base_layers`` against the routed base
===================================  ======================================================

Built files, all below ``build/``:

====================================  ==================================================
``eco_probe/``, ``fast_probe/``       sign-off's slack and electrical checks of the base
                                      layout at the revision's period, with its
                                      parasitics (``parasitics/CORNER.spef``), which round
                                      1 and the exposure report read
``ddm/REV/roundN.odb``, ``.def``      the database of round N
``ddm/REV/roundN.txt``                the round's report: timing before, edits, changes
                                      against the start, routing, timing after, hold on
                                      the changed paths
``ddm/REV/roundN.equiv``              the equivalence stage's result, once it passed
``ddm/REV/roundN.signoff``            the summary of the round's sign-off, once it passed
``ddm/REV/final.odb``, ``.def``       the newest round's database (written by each round);
                                      after the last round, the revision
``ddm/REV/final.gds``                 the revision's GDS (``make eco``, ``make fast``)
``ddm/REV/logs/``                     the logs of the probe, each round and the stream
``ddm/stamps/REV_*``                  content stamps of the probe, each round, its
                                      equivalence, its sign-off and the stream: a step is
                                      redone when the content of its inputs changes
``equiv/REV_roundN/``                 the equivalence stage of round N
``signoff_REV_roundN/``               the sign-off of round N (slack, electrical, frozen)
``signoff_REV/``                      the whole sign-off of the revision
====================================  ==================================================

2. Procedure
============

``make eco`` (``make fast``) runs the steps below in order; ``make signoff-eco``
(``make signoff-fast``, mk/signoff.mk) then runs the whole sign-off of the revision.
Every sign-off run of a round uses 6 jobs (``ECO_JOBS``).

1. **Probe** (``make eco-probe``, ``make fast-probe``). Sign-off times the base layout
   at the revision's period::

       signoff run signoff/ddm_eco.toml -D variant=base -j 6 --only slack,electrical \
           --out build/eco_probe

   The variant ``base`` names the base layout (``build/ddm/base/final.def``); the period
   is the one that ``signoff/ddm_eco.toml`` sets. Failing paths are what the probe looks
   for, so its verdict does not stop the make; a run that cannot be read (exit 2), or
   that leaves no report or no parasitics of the slow and fast corners, does.

2. **Exposure** (``make eco-exposure``): the ECO exposure of the base (DR-8) and its
   worst hold paths, timed with the probe's parasitics (section 5).

3. **Round N** (``make REV-roundN``; the scripts are ``flow/eco/round1.tcl`` for eco and
   ``flow/eco/fast_round1.tcl`` for fast, each a call of ``eco_round`` with its list of
   edits). One session of the placer and router:

   a. reads the start database (round 1: the base; round N: round N-1's database), the
      functional SDC at the revision's period with the tree built and the clocks
      propagated, and the parasitics that sign-off extracted from the start database,
      by ``read_spef -corner`` for the slow and the fast corner (round 1:
      ``build/REV_probe/parasitics``; round N: ``build/signoff_REV_roundN-1/parasitics``).
      It stops if the parasitics are older than the database, since they would time
      other wires;
   b. notes every standard cell (master, place, orientation) as the start of the count;
      the count leaves out fillers and the six macros, as sign-off's figure
      ``placed_cells`` does;
   c. opens an incremental global route, marks the clock tree and the registers
      ``dont_touch`` (below), then runs the round's edits in their order. Eco round 1:
      port buffers, then repair. Fast round 1: hold chains, wire buffers, then repair.

      * a port whose net reaches logic with no buffer in between gets one
        (``sg13g2_buf_1``, the cell of the flow's own port buffers) in front of that
        logic, and an output port driven straight by logic gets one after it: sign-off's
        electrical check asks for a buffer at every port that switches
        (``eco_edit_port_buffers``);
      * hold chains (``eco_edit_hold_chains``): where a setup end under 0.05 ns is the
        data pin of a register fed by a chain of delay cells, each input of the gate in
        front of the chain is timed at the fast corner with and without the chain's
        delay; if exactly one input needs it for hold, the chain is connected in front of
        that input instead, its cells kept in their places, and the other inputs' paths
        lose its delay. The report names the slacks of each input;
      * wire buffers (``eco_edit_long_wires``): on the worst path of each setup end under
        0.25 ns, a cell of drive strength 1 whose net spans more than 150 um (half the
        perimeter of its pins' box) gets an ``sg13g2_buf_4`` at its output, which then
        drives the net;
      * the clock tree (every buffer, inverter and clock gate that the clock ports'
        nets reach before the registers and macros, and those nets) and all registers
        are marked ``dont_touch``;
      * repair (``eco_edit_repair``): setup is repaired where the worst slack at the
        slow corner is under 0.05 ns, by
        sizing and buffering alone: the logic kept (no pin swaps, no rebuilt cones), no
        gate or register copies, no cell moves and no changes of the clock tree;
      * hold is repaired where the worst slack of both corners is under 0.02 ns, on the
        ends that miss it only, with delay cells up to 2 % of the instances;

   d. puts back in its start place every unchanged cell that the repair shifted to make
      room, and counts the changes; the round stops if more than 4 % of the start's
      instances changed or any was removed;
   e. if anything changed: removes the fillers, places the new and resized cells by
      ``detailed_placement`` with every unchanged cell ``LOCKED`` (their own status given
      back afterwards), counts again, destroys the wires of every net on a changed or
      shifted cell and of every net that an edit left without wire, closes the
      incremental global route, routes in detail, repairs antenna violations as the base
      flow does (``flow/route.tcl``), fills the rows with the base flow's fillers and
      joins every supply pin. If nothing changed, the layout stays as it was read;
   f. checks the layout (legal placement, no routing marker, no wiring fault, no antenna
      violation, every supply pin on its net) and stops on any failure;
   g. writes ``build/ddm/eco/roundN.odb`` and ``.def``, and the same as ``final.odb`` and
      ``final.def``. Each DEF opens with a comment line that names the round's script
      and its start database;
   h. extracts the wires with the kit's nominal rules and reports the timing after the
      round (an estimate; the figure that counts is sign-off's), and times hold at the
      fast corner through every pin of each added, resized, moved or rewired instance:
      a pin under the hold margin of 0.02 ns fails the round and deletes its database.

4. **Equivalence** of the round's database, with the equivalence stage of
   :doc:`equivalence`, through the make variable ``EQUIV`` (tools/tools.mk)::

       $(EQUIV) build/ddm/REV/roundN.odb --golden build/ddm/1_synth.v \
           --name REV_roundN --threads 6

   Only exit 0 (both the netlist check against the frozen netlist and the RTL check
   equivalent) lets the make go on.

5. **Sign-off of the round**, on ``build/ddm/REV/final.def`` (the round's layout)::

       signoff run signoff/ddm_REV.toml -j 6 --only slack,electrical,frozen \
           --out build/signoff_REV_roundN

   Only exit 0 with every check passed lets the make go on.

6. **The revision** (``make eco``, ``make fast``): after the last round,
   ``build/ddm/REV/final.odb`` is streamed to ``final.gds`` by the base flow's own
   ``flow/stream.tcl`` (``DDM_VARIANT=REV``).

7. **Whole sign-off** (``make signoff-REV``, or all three revisions by ``make signoff``)::

       signoff run signoff/ddm_REV.toml -j 7 --out build/signoff_REV

   It reads every check and takes a long time: start it only when no other whole
   sign-off runs. ``make signoff`` runs the three one after the other.

``ECO_ROUNDS_REV`` in ``mk/eco.mk`` lists the rounds of a revision (now ``1`` for both),
and ``ECO_SCRIPT_REV_N`` names round N's script; its start and parasitics come from the
previous round as above.

3. Settings and why
===================

The settings of the rounds are in ``flow/eco/eco.tcl``.

=========================  ==========  ===================================================
setting                    value       reason
=========================  ==========  ===================================================
period                     8.1459 ns   eco: 122.76 MHz = 120 x 1.023 MHz (requirements, item
                                       3); fast: 7.6368 ns, 130.944 MHz = 128 x 1.023 MHz;
                                       read from ``clk_period`` of the revision's
                                       sign-off configuration
allowance                  4 %         of the start's instances, added, resized and moved
                                       together (requirements, item 7); a cell both
                                       resized and moved counts twice, as in sign-off
setup trigger and target   0.05 ns     rerouting the changed nets moves a path's slack by
                                       some tens of ps; with sign-off's parasitics the
                                       round reads the base's worst setup slack within
                                       1 ps of sign-off
hold trigger and target    0.02 ns     on the ends that miss it only, so that ends that
                                       meet hold get no delay cells
hold delay cells           2 %         of the instances at most, well inside the allowance
port buffer                            ``sg13g2_buf_1``, the flow's own port buffer cell
wire buffer trigger        0.25 ns     setup ends under it have their worst path searched
                                       for weak drivers of long nets; it lies under the
                                       fast revision's SRAM read paths (0.282 ns), which
                                       no edit of the logic can improve
wire span                  150 um      a net longer than this costs a drive-1 cell more
                                       than an ``sg13g2_buf_4`` stage
wire buffer                            ``sg13g2_buf_4``: drives the 70 fF of a 270 um net
                                       with a 0.1 ns edge at the slow corner
=========================  ==========  ===================================================

Trials of the procedure itself (section 8) may set ``DDM_ECO_TRIAL_PERIOD`` (another
period, so that there is something to repair), ``DDM_ECO_TRIAL_ALLOWANCE_PCT`` (a
lower allowance) or ``DDM_ECO_TRIAL_CHANGED_HOLD`` (a higher hold margin for the pins of
changed instances); they write into another build folder (``DDM_BUILD``). ``make eco``
and ``make fast`` set none of them.

4. Sign-off configuration
=========================

``signoff/ddm_eco.toml`` sets the eco revision's period (``clk_period = "8.1459"``) over
``signoff/common.toml``, and holds its own settings; ``signoff/ddm_fast.toml`` does the
same for the fast revision (``clk_period = "7.6368"``, name ``ddm-fast``). ``[frozen]`` compares the
revision's layout with the base's, ``build/ddm/base/final.def``:

* ``logic``: only sizes, buffers, inverter pairs, cloned gates and swaps of like pins may
  differ; registers keep their names (so no flip-flop is added);
* ``pins`` and ``outline``: the block's pin shapes, die and core;
* ``clock_tree``: the tree's cells, places and sinks;
* ``placement``: no cell of the base moved or removed. A round that has to move a
  resized cell lists it under ``except``, with the round and the reason; the round's
  report names every moved cell. No round of either revision has moved or resized a
  cell, so neither configuration has an ``except``.

The goal bounds the changed share, in percent of the base's instances. Removed
instances count among the changed ones (no round removes any; a round stops if one is
removed)::

    [[goal]]
    figure = "eco_changed_pct"
    value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
    max = 4.0

``placed_cells`` is the revision's count; less the added and plus the removed cells it is
the base's.

``[power]`` ``workload = "test=workload +period_ns=8.1459"`` (fast: ``7.6368``) runs the
bench's workload with ``clk`` at the revision's period (the bench's default is the base's 8.4268 ns). Sign-off's power
check asks for the SDC's period within 1 %, and the static drop is judged at that power.

5. ECO exposure
===============

Every base layout reports its ECO exposure (DR-8): the ends under 0.2809 ns of setup
slack at the base period, which fail at the ECO period, and the cells in their failing
cones (cells with an output under that slack), against 4 % of the instances.

``make eco-exposure`` writes ``runs/eco_exposure.txt`` by ``flow/report_place.tcl``
with ``DDM_SPEF_DIR=build/eco_probe/parasitics``: the base layout timed with the
parasitics that sign-off extracted from it, so the figures are sign-off's. The report
stops if those parasitics are older than the layout. It also lists the twelve worst
hold ends of each path group with their class (SRAM input, scan shift, port input,
clock gate enable, synchronizer, reset removal, register to register).

The flow's own routed report (``runs/10_route_timing.txt``) times the layout with the
flow's nominal extraction. Sign-off scales every wire capacitance by 1.12 at the slow
corner and by 0.88 at the fast one, so the two differ by up to some 0.17 ns of setup
slack on the worst path; runs/records/setup_gap.rst compares them.

6. Results of the eco revision
==============================

The figures of sections 6.1 to 6.3 come from ``make eco`` on the second base (doc/plan.rst,
section 12) at commit c875465 (build/eco_probe, build/ddm/eco/round1.txt,
build/equiv/eco_round1, build/signoff_eco_round1; record
runs/records/rounds_2_0.rst). The release 2.0 run repeats them from a clean checkout
(runs/records/signoff_release_2_0.rst).

6.1 Probe of the base at 8.1459 ns
----------------------------------

``build/eco_probe``: slack 39 of 39 and electrical 19 of 19 pass; setup +0.621 ns,
hold +0.047 ns, no failing end. The second base meets the ECO period everywhere, as
its repairs aimed at a setup margin that reaches 8.1459 ns (DR-8).

6.2 Exposure
------------

``runs/eco_exposure.txt``: 0 failing ends, 0 cells on failing paths, against an
allowance of 1,738 instances (4 % of 43,472 instances, macros included).

6.3 Round 1
-----------

The round's edits follow the paths of the probe: no port lacks a buffer, and setup and
hold lie above the round's margins (0.05 and 0.02 ns), so neither edit changes
anything:

* timing with sign-off's parasitics of the base: setup 0.621 ns, hold 0.047 ns;
* edits: port buffers 0; timing repair none;
* changes: 0 added, 0 resized, 0 moved, 0 removed of 43,466 instances, 0 % of the 4 %
  allowance (1,738 instances); 0 nets routed again;
* equivalence (``build/equiv/eco_round1/result.txt``): netlist check against
  ``1_synth.v`` and RTL check both equivalent (exit 0), 45 spare registers read by
  nothing in functional mode;
* sign-off of the round (``build/signoff_eco_round1``): frozen 5 of 5, slack 39 of 39,
  electrical 19 of 19; setup 0.6215 ns, hold 0.0466 ns.

The eco database is the second base's, signed off at 8.1459 ns. No second round was
needed.

6.4 Whole sign-off of the revision
----------------------------------

``make signoff`` runs the whole sign-off of the revision (``signoff run
signoff/ddm_eco.toml``, build/signoff_eco); its verdict line is in runs/signoff_eco.txt,
its figures in runs/signoff.csv and in the README.

6.5 The first base (release 1.1)
--------------------------------

The first base (43,002 placed cells, no spares) was signed off at 8.1459 ns by the same
round, which changed no instance either (runs/records/eco_round1.rst,
runs/records/signoff_release_1_1.rst). Its figures, kept for comparison:

The figures come from ``make eco`` inside the release run, ``make signoff`` on a clean
checkout (runs/records/signoff_release.rst), on the base layout of 43,002 placed cells.

6.5.1 Probe of the base at 8.1459 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/eco_probe``: slack and electrical pass, 39 and 19 items. The table gives the
worst paths.

==================  ==========  ===========================================================
figure              value       where
==================  ==========  ===========================================================
worst setup slack   0.295 ns    slow corner, ``m_axis_tready`` to ``u_axis.m_axis_tvalid``
worst hold slack    0.018 ns    fast corner, ``m_axis_tready`` to ``u_axis.m_axis_tdata[18]``
                                (as the round times it with the probe's parasitics)
failing endpoints   0
electrical          pass        slew, capacitance and fanout at every corner; a buffer at
                                every port
==================  ==========  ===========================================================

The base already meets the ECO period everywhere: its placement and routing repairs
aimed at a setup margin that reaches 8.1459 ns (DR-8), and hold does not depend on the
period.

6.5.2 Exposure
~~~~~~~~~~~~~~

``runs/eco_exposure.txt``: 0 failing ends, 0 cells on failing paths, against an
allowance of 1,720 instances (4 % of 43,008 instances, macros included).

6.5.3 Round 1
~~~~~~~~~~~~~

``make eco-round1`` (``build/ddm/eco/round1.txt``):

* timing of the base with sign-off's parasitics, as the round reads them: setup
  0.295 ns, hold 0.018 ns, no failing end;
* edits: no port without a buffer; hold repair, since the worst hold slack lies under
  the round's trigger of 0.02 ns. The repair found no room in the rows beside the
  stream outputs for hold cells, kept no change, and left one net
  (``u_axis._0109_``) without its wires, which the round routed again;
* changes: 0 added, 0 resized, 0 moved, 0 removed of 43,002 instances, 0 % of the 4 %
  allowance (1,720 instances);
* routing: 1 net routed again; no routing marker, no wiring fault, no antenna
  violation;
* equivalence (``build/equiv/eco_round1/result.txt``): netlist check against
  ``1_synth.v`` equivalent (exit 0, 8,119 registers paired), RTL check equivalent
  (exit 0); the stage passed;
* sign-off of the round (``build/signoff_eco_round1``): slack 39 of 39, electrical
  19 of 19, frozen 5 of 5; setup 0.2947 ns, hold 0.0315 ns.

Round 1 changed no instance; the eco database is the base's with one net routed again,
signed off at the new period of 8.1459 ns. No second round was needed.

6.5.4 Whole sign-off of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the whole sign-off of the revision (``signoff run
signoff/ddm_eco.toml``, build/signoff_eco); its verdict line is in runs/signoff_eco.txt
and its figures in runs/signoff.csv.

7. The fast revision at 130.944 MHz
===================================

The figures of sections 7.1 to 7.5 come from ``make fast`` on the second base at commit
c875465 (build/fast_probe, build/ddm/fast/round1.txt, build/equiv/fast_round1,
build/signoff_fast_round1; record runs/records/rounds_2_0.rst). The release 2.0 run
repeats them from a clean checkout (runs/records/signoff_release_2_0.rst).

7.1 Probe of the base at 7.6368 ns
----------------------------------

``build/fast_probe``: slack 39 of 39 and electrical 19 of 19 pass; setup +0.112 ns,
hold +0.047 ns, no failing end. The worst setup paths start at ``u_nci.s3_pair`` (the
flag of the bin pair in the noncoherent accumulation): to ``u_nci.ev_bin_sat``
(+0.112 ns), ``u_nci.din_r[63]`` (+0.175 ns), ``u_nci.map_st[3]`` (+0.177 ns),
``u_nci.din_r[61]`` (+0.206 ns) and ``u_nci.held_st[3]`` (+0.235 ns).

7.2 Exposure
------------

``runs/fast_exposure.txt``: 0 failing ends, 0 cells on failing paths at 7.6368 ns.

7.3 Round 1: edits from the paths
---------------------------------

* hold chains (``eco_edit_hold_chains``): no setup end under 0.05 ns, so none moved;
* wire buffers (``eco_edit_long_wires``): on the worst paths of the ends under 0.25 ns,
  two ``sg13g2_a22oi_1`` gates (no larger size in the kit) drive long nets of the
  bin data into ``u_nci.din_r``: ``eco_wire_buffer8635`` (``sg13g2_buf_4``) after
  ``u_nci._1000_`` (net ``u_nci._0078_``, 235 um; setup of ``u_nci.din_r[63]``
  0.175 to 0.377 ns as the round times it) and ``eco_wire_buffer8636`` after
  ``u_nci._1012_`` (net ``u_nci._0090_``, 212 um);
* repair: none (setup and hold above the margins of 0.05 and 0.02 ns);
* changes: 2 added, 0 resized, 0 moved, 0 removed of 43,466 instances: 0.0046 % of
  the 4 % allowance (1,738 instances); 4 nets routed again; no routing marker, wiring
  fault or antenna violation; hold on the pins of the new cells at least 0.400 ns;
* equivalence (``build/equiv/fast_round1/result.txt``): netlist check against
  ``1_synth.v`` and RTL check both equivalent (exit 0), 45 spare registers read by
  nothing in functional mode;
* sign-off of the round (``build/signoff_fast_round1``): frozen 5 of 5, slack 39 of
  39, electrical 19 of 19; setup 0.1123 ns, hold 0.0466 ns.

The worst path, ``u_nci.s3_pair`` to ``u_nci.ev_bin_sat``, keeps +0.112 ns by sign-off's
timing: it is not among the buffered nets, and it meets the period, but with less than
release 1.1's +0.282 ns; round 2 (section 7.7) sizes the gates of that path.

7.4 What the paths leave
------------------------

At 7.6368 ns the worst paths of the second base are the status logic of
``u_nci`` (+0.112 ns) and the SRAM reads (+0.442 ns at the capture registers beside the
macro pins, runs/fast_exposure.txt). With the clock tree and the macros frozen, the SRAM
reads bound any grade of this base near 7.6368 - 0.442 = 7.19 ns. Round 2 (section 7.7)
sizes the gates of the ``u_nci`` paths and of the stream valid path; after it the worst
end is ``u_axis.m_axis_tvalid`` at +0.315 ns.

7.5 Whole sign-off
------------------

``make signoff`` runs the whole sign-off of the revision (``signoff run
signoff/ddm_fast.toml``, build/signoff_fast); its verdict line is in
runs/signoff_fast.txt, its figures in runs/signoff.csv and in the README.

7.6 The first base (release 1.1)
--------------------------------

On the first base (43,002 placed cells) the probe at 7.6368 ns found one failing end,
and round 1 moved a hold chain, added two wire buffers and two hold buffers
(runs/records/fast_round1.rst). Its analysis, kept for comparison:

The figures of this section come from ``make fast`` at commit 59dc244 (build of
2026-12-24 06:24 to 06:27: build/fast_probe, build/ddm/fast/round1.txt,
build/equiv/fast_round1, build/signoff_fast_round1; record
runs/records/fast_round1.rst). The release 1.1 run (runs/records/signoff_release_1_1.rst)
repeats them from a clean checkout.

7.6.1 Probe of the base at 7.6368 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/fast_probe`` (sign-off's slack and electrical checks of the base layout at
7.6368 ns): electrical passes 19 of 19; slack fails 1 of 39 items: 1 of 16,922 setup
ends misses, ``m_axis_tready`` to ``u_axis.m_axis_tvalid``, by 0.214 ns. Hold is
0.0315 ns at the fast corner (hold does not depend on the period). Every other path
keeps the base's slack less 0.790 ns. The worst ones:

======================================================  ========  ===========
path                                                    base      at 7.6368
======================================================  ========  ===========
``m_axis_tready`` to ``u_axis.m_axis_tvalid``           +0.576    -0.214
``u_nci.s3_pair`` to ``u_nci.din_r[62]``                +0.886    +0.096
``u_nci.s3_pair`` to ``u_nci.din_r[61]``                +1.034    +0.244
``u_nci.s3_pair`` to ``u_nci.held_st[3]``               +1.051    +0.261
``CT0`` read data to ``u_ctm.cap[0][19]`` (SRAM read)   +1.072    +0.282
======================================================  ========  ===========

7.6.2 Exposure
~~~~~~~~~~~~~~

``make fast-exposure`` (runs/fast_exposure.txt, the base timed with the fast probe's
parasitics): 1 failing end and 21 cells on its failing path, 1.2 % of the allowance of
1,720 instances.

7.6.3 The stream valid path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path runs from the port buffer ``input7`` (``sg13g2_buf_1``, 59 fF at 0.31 ns of
slew) through a string of inverters and three ``sg13g2_buf_1`` (``rebuffer2357``,
``2359``, ``2354``) into pin B1 of ``u_axis._1497_`` (``sg13g2_o21ai_1``), and from its
output through four ``sg13g2_dlygate4sd3_1`` (``hold7606`` to ``hold7609``: 2.61 ns at
the slow corner, 0.956 ns at the fast corner) into the data pin. The chain was added by
the base flow's hold repair, and delays every input of the gate. Each input timed at the
fast corner with the probe's parasitics, as the round reports it:

==========  ======================================  =================  ==================
input       path                                    hold with chain    hold without chain
==========  ======================================  =================  ==================
A1          ``m_axis_tvalid`` (the register's own   +1.237 ns          +0.281 ns
            output, through an inverter)
A2          ``m_axis_tready`` through ``input7``    +0.293 ns          -0.663 ns
            alone (the short branch)
B1          ``m_axis_tready`` through the inverter  +1.152 ns          +0.196 ns
            string (the long branch)
==========  ======================================  =================  ==================

Only the short branch from the port asked for the chain: with ``m_axis_tready``'s
minimum input delay of 0 ns and the register's clock arriving 0.96 ns after the clock
pin at the fast corner, the port reaches the register in 0.2 ns through A2. Round 1
connects the chain between ``input7`` and A2 and the gate's output straight to the data
pin. The long branch loses 2.61 ns at the slow corner; the short branch keeps its hold
slack.

Sizing the weak drivers was weighed first, with the base's parasitics and every other
cell as it is (build/fast_scratch/sizing.log, 06:24):

=================  ===============  =================================  ============================
cell               as               setup of ``m_axis_tvalid``         worst hold through the cell
=================  ===============  =================================  ============================
``input7``         ``buf_1`` (now)  -0.214 ns                          +0.018 ns (``m_axis_tdata[18]``)
``input7``         ``buf_2``        -0.080 ns                          -0.021 ns
``input7``         ``buf_4``        -0.001 ns                          -0.046 ns
``rebuffer2357``   ``buf_2``        -0.200 ns                          +0.070 ns
``rebuffer2359``   ``buf_2``        -0.122 ns                          +0.073 ns
``rebuffer2354``   ``buf_2``        -0.138 ns                          +0.169 ns
=================  ===============  =================================  ============================

A larger port buffer breaks hold on the stream data paths, which start at the same
port, and no single size closes setup; the three buffers in series together would gain
some 0.25 ns, with no margin. With the chain moved, the path has 2.3 ns of slack, so
none of them is sized.

7.6.4 The bin data path of u_nci
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_nci._1000_`` (``sg13g2_a22oi_1``; the kit has no larger AND-OR-invert of this form)
sits beside its inputs at x = 1,332 um and drives a net of 274 um to its three loads
near x = 1,577 um: 77 fF, 1.02 ns of slew, 0.815 ns of delay. ``u_nci._1002_``, its
neighbour on the next bit, drives a 255 um net the same way. Round 1 puts an
``sg13g2_buf_4`` at each gate's output, which then drives the long net.

7.6.5 Round 1
~~~~~~~~~~~~~

``build/ddm/fast/round1.txt``:

* timing of the base with sign-off's parasitics, as the round reads it: setup -0.214 ns,
  1 failing end; hold 0.018 ns;
* edits by class:

  - hold chain moved: ``hold7606`` to ``hold7609`` from the data pin of
    ``u_axis.m_axis_tvalid`` to ``u_axis._1497_/A2``; 5 instances rewired (the four
    delay cells and the gate), none added, resized or moved;
  - wire buffers: ``eco_wire_buffer8184`` after ``u_nci._1000_`` and
    ``eco_wire_buffer8185`` after ``u_nci._1002_`` (``sg13g2_buf_4``);
  - repair: no setup repair (worst setup above 0.05 ns after the two edits); hold
    repair, since the worst hold slack read 0.016 ns, under the trigger of 0.02 ns:
    two ``sg13g2_buf_1`` (``hold8186`` on ``u_axis._0109_``, ``hold8187`` in front of
    ``u_axis.m_axis_tdata[18]``);

* changes: 4 added, 0 resized, 0 moved, 0 removed of 43,002 instances: 0.0093 % of the
  4 % allowance (1,720 instances); 5 rewired;
* placement and routing: the 4 new cells placed around the locked rest; 11 nets routed
  again; no routing marker, no wiring fault, no antenna violation;
* the round's own estimate after the round: setup 0.284 ns, hold 0.096 ns; hold on the
  pins of the changed and rewired instances at least 0.187 ns (``hold8186/A``);
* equivalence (``build/equiv/fast_round1/result.txt``): the netlist check against
  ``1_synth.v`` and the RTL check both equivalent (exit 0; 8,119 registers paired);
* sign-off of the round (``build/signoff_fast_round1``): slack 39 of 39, electrical
  19 of 19, frozen 5 of 5; setup 0.2824 ns, hold 0.0562 ns; cells_added 4,
  cells_resized 0, cells_moved 0, cells_removed 0, nets_rerouted 12.

One round closed the grade; no second round was needed.

7.6.6 What the SRAM read paths leave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After round 1 the worst setup path is an SRAM read, ``CT0`` data to
``u_ctm.cap[0][19]``: +0.282 ns at 7.6368 ns. The path is the macro's clock-to-output
time (about 6.6 ns at the slow corner, from a clock that reaches the macro 2.0 ns after
the clock pin) and a short wire into the capture register. No ECO edit of the logic
shortens it: the macro, its clock pin and the tree are frozen, and the capture
registers are placed beside the macro pins. With the clock tree frozen, any grade of
this block therefore ends near 7.6368 - 0.282 = 7.35 ns (136 MHz).

7.6.7 Whole sign-off
~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the whole sign-off of the revision (``signoff run
signoff/ddm_fast.toml``, build/signoff_fast); its verdict line is in
runs/signoff_fast.txt and its figures in runs/signoff.csv. In the release 1.1 run
(commit e6f63b4, runs/records/signoff_release_1_1.rst) the round gave the same edits
and changes as above, and the whole sign-off passed every check: ``SIGNOFF PASS
ddm-fast: 30 passed``; setup +0.282 ns, hold +0.056 ns, power 52.0 mW, static drop
0.069 % (0.82 mV), 43,006 placed cells, ``eco_changed_pct`` 0.0093 (at most 4).

7.7 Round 2: gate sizes from the paths
--------------------------------------

Round 2 (``flow/eco/fast_round2.tcl``) starts from round 1's database,
``build/ddm/fast/round1.odb``, with the parasitics of round 1's sign-off
(``build/signoff_fast_round1/parasitics``); ``mk/eco.mk`` lists the fast revision's
rounds as ``1 2``, so ``make fast`` builds round 1, then round 2, and streams round 2's
database as ``build/ddm/fast/final.gds``. The figures come from ``make fast`` of
2026-12-24, 17:56 to 18:02 (build/ddm/fast/round2.txt, build/equiv/fast_round2,
build/signoff_fast_round2; record runs/records/fast_round2.rst).

Paths of round 1 at 7.6368 ns, with its sign-off parasitics. Four ends lie under
0.30 ns:

======================================================  ==========  ==========
end                                                     round 1     round 2
======================================================  ==========  ==========
``u_nci.s3_pair`` to ``u_nci.ev_bin_sat``               +0.112 ns   +0.381 ns
``u_nci.s3_pair`` to ``u_nci.map_st[3]``                +0.177 ns   +0.367 ns
``u_nci.s3_pair`` to ``u_nci.held_st[3]``               +0.235 ns   +0.408 ns
``m_axis_tready`` to ``u_axis.m_axis_tvalid``           +0.251 ns   +0.314 ns
======================================================  ==========  ==========

(round 2's column: the round's layout with its own sign-off parasitics.)

* The three ``u_nci`` ends share one path: four repeaters from ``u_nci.s3_pair``, the
  saturating bin adder's carry chain (23 gates, 4.1 ns), ``u_nci._1398_``
  (``nand2b_1``), ``u_nci._1399_`` (``nand2_2``, no larger NAND2 in the kit) on a
  163 um net with 0.267 ns of slew, ``u_nci._1405_``, and five inverters on some
  1,700 um of wire back west to ``u_nci.ev_bin_sat`` at x = 817 um; ``map_st[3]`` and
  ``held_st[3]`` branch off at the fourth and third inverters. Two of the five are
  ``inv_4`` on nets of 380 and 431 um.
* ``u_axis.m_axis_tvalid``: the long branch from ``m_axis_tready`` (four ``inv_8`` on
  nets of 330 to 680 um) into pin B1 of ``u_axis._1497_``, then the base flow's hold
  chain (``hold8038`` to ``hold8041`` with three delay cells, 1.9 ns at the slow
  corner) that the short branch into pin A1 needs (hold +0.169 ns with the chain).

The edit ``eco_edit_path_sizes`` (``flow/eco/eco.tcl``) sizes gates on those paths: at
each step it tries every other size of every gate on the worst path of each end still
under the target of 0.33 ns, and keeps the one that raises the sum of min(slack, 0.33 ns)
over the ends most, as long as the layout's worst setup slack does not fall, hold on the
gate's pins stays at 0.10 ns or more at both corners, and a larger cell finds only
fillers on the sites it gains to its right (placement keeps its origin, so sign-off
counts it resized, not moved). Registers, delay cells, the clock tree, macros, tie and
spare cells keep their sizes. Its steps, with the worst of the four ends as the round
times it:

==================  ========================  ===============  =========================
cell                size                      worst of ends    why
==================  ========================  ===============  =========================
``rebuffer4517``    ``inv_4`` to ``inv_8``    0.112 to 0.174   380 um net to
                                                               ``ev_bin_sat``'s string
``u_nci._1398_``    ``nand2b_1`` to ``_2``    0.174 to 0.226   drives ``_1399_``, which
                                                               has no larger size
``u_nci._1138_``    ``a21oi_1`` to ``_2``     0.226 to 0.251   the carry chain's first
                                                               two-load gate
``rebuffer6234``    ``inv_4`` to ``inv_8``    0.251 to 0.251   431 um net into
                                                               ``ev_bin_sat``
``u_axis._0802_``   ``inv_8`` to ``inv_16``   0.251 to 0.296   549 um net of the
                                                               long branch
``hold8037``        ``buf_8`` to ``buf_1``    0.296 to 0.311   2 fF load; lightens the
                                                               617 um net before it
``hold8040``        ``buf_2`` to ``buf_4``    0.311 to 0.320   55 um net in the chain
==================  ========================  ===============  =========================

No buffer, cloned gate or pin swap was needed. The repair then found setup and hold above
its margins and changed nothing.

* changes: 0 added, 7 resized, 0 moved, 0 removed; with round 1, 9 of the 1,738
  instances that the rules allow (sign-off: cells_added 2, cells_resized 7,
  cells_moved 0, cells_removed 0, ``eco_changed_pct`` 0.0207); 17 nets routed again;
  no routing marker, wiring fault or antenna violation; hold on the pins of the
  resized cells at least 0.251 ns (round's estimate);
* equivalence (``build/equiv/fast_round2/result.txt``): netlist check against
  ``1_synth.v`` and RTL check both equivalent (exit 0), 45 spare registers read by
  nothing in functional mode;
* sign-off of the round (``build/signoff_fast_round2``): frozen 5 of 5, slack 39 of
  39, electrical 19 of 19; setup +0.3149 ns (slow corner; round 1 +0.1123 ns), hold
  +0.0466 ns (fast corner, ``u_ctm.din_a_r[24]`` to ``CT0`` ``A_DIN[56]``, as before);
* sign-off subset ``signoff run signoff/ddm_fast.toml --only
  slack,electrical,frozen,equiv,routing,antenna,placement,goals -j 4 --out
  build/fast_r2_check``: slack, electrical, frozen, equiv, routing, antenna and
  placement pass; in goals, ``eco_changed_pct`` (0.0207, at most 4) and the die area
  pass, and ``bench_drain_cycles`` has no figure, since the bench that measures it is
  not in the subset.

A round's sign-off reads ``final.def``, which the newest round writes. When an earlier
round's sign-off runs again (its inputs changed), ``mk/eco.mk`` holds the later round's
``final.odb`` and ``final.def`` aside, puts the earlier round's database there for the
sign-off and puts the later files back afterwards, so that each round's sign-off and
parasitics are its own; the later round then runs again from the new parasitics.

After round 2 the worst end is ``m_axis_tvalid`` (+0.315 ns by sign-off), whose path
keeps the hold chain that pin A1 needs; moving that chain in front of A1 alone, as
round 1 did on the first base, would take some 1.9 ns off pin B1's path, but round 1's
edit takes chains of delay cells only and this one holds four buffers. Next come the
``u_nci`` ends (+0.367 ns), ``u_fft.u_rot.b_re[16]`` (+0.385 ns) and the SRAM reads
(+0.442 ns), which bound any grade of this base near 7.19 ns.

8. Trials: each check seen to fail
==================================

Each check that the ECO procedure adds was run once on an input that must fail it.
Unless named otherwise, the inputs were made in a scratch build folder from the base
database of 2026-12-23 23:28 with the scripts of commit eb01fff, and are not kept; they
were not repeated on the present layout.

* **the round's allowance** (``flow/eco/eco.tcl``). Bad input: round 1 at a trial period
  of 7.3 ns with a trial allowance of 0.005 %. Result: stopped after the edits, "0.0113 %
  of the instances changed, over the allowance of 0.005 %"; no database written (exit 1).
* **the parasitics' age** (``flow/eco/eco.tcl``). Bad input: the probe's SPEF files with a
  time before the base database. Result: stopped at loading, "the parasitics ... are
  older than the database" (exit 1).
* **the exposure report's parasitics** (``flow/report_place.tcl``), runnable as
  ``make negative-flow`` (2026-12-24, present layout). Bad input: the probe's SPEF files
  copied and dated 2000-01-01. Result: "report: the parasitics
  .../negative/parasitics/slow_1p08V_125C.spef are older than .../base/final.odb"
  (exit 1); ``build/own/negative/flow.txt`` begins ``PASS negative-flow``.
* **port buffers** (``flow/eco/eco.tcl``). Bad input: a copy of the base with the port
  buffer of ``pwdata[3]`` taken out and its loads on the port's net. Result: the round
  put ``eco_port_buffer`` in front of ``u_apb._0600_/C``: 1 added, 2 nets routed again,
  layout clean.
* **[frozen] placement** (``signoff/ddm_eco.toml``). Bad input: round 1 at a trial period
  of 7.3 ns (1 cell added, 3 resized by the repair). Result: frozen fails placement, 2
  resized delay cells moved (``hold12145``, ``hold12148``); logic, pins, outline and
  clock tree pass.
* **goal eco_changed_pct** (``signoff/ddm_eco.toml``). Bad input: a copy of the base
  layout with 1,800 ``sg13g2_nand2_1`` cells mirrored in place. Result: goals fails,
  4.0646 (at most 4); frozen fails placement (1,800 changes).
* **the probe** (``mk/eco.mk``). Bad input: a configuration that sign-off cannot read.
  Result: "the probe could not run (exit 2)", make stops.
* **hold on the changed paths** (``flow/eco/eco.tcl``, ``eco_check_hold_changed``), on
  the present base (2026-12-24 06:55, build/fast_trial, not kept). Bad input: fast
  round 1 with a trial margin of 0.3 ns for the changed paths
  (``DDM_ECO_TRIAL_CHANGED_HOLD=0.3``), above their worst slack of 0.187 ns. Result:
  "FAIL: hold 0.187 ns at hold8186/A is under the margin of 0.3 ns; ..." (six pins),
  "round 1: hold under the margin on changed paths" (exit 1); the round's database and
  DEF were deleted, only its report was left.

* **the metal-only mode's refusal** (``flow/eco/metal.tcl``), runnable as ``make
  negative-metal``: section 10.5.

The 7.3 ns trial also shows the repair path at work: with sign-off's parasitics of the
base, 4 ends failed setup (worst -0.631 ns); the repair added one buffer and resized
three cells, put back the 4 unchanged cells it had shifted (among them a leaf clock
buffer and a scan-enable tree buffer), placed the new and resized cells around the
locked rest and routed 16 nets again, with a clean layout. A round that needs such moves
lists the moved resized cells under ``[frozen]`` ``except``.

9. Open points
==============

* On the second base the eco round changes nothing and the fast rounds add two
  buffers (round 1) and resize seven cells (round 2): the base meets 8.1459 ns with
  0.621 ns and the fast revision 7.6368 ns with 0.315 ns of setup slack by sign-off's
  timing (section 7.7). A repair that moves resized cells would need their names under
  ``[frozen]`` ``except`` (section 4).
* Hold at the fast corner is 0.047 ns at its worst (an SRAM data input of CT0); a
  round that must add hold cells there uses the room in front of the macro pins.
* A round's own timing after an edit is an estimate from the nominal extraction
  (0.771 ns setup on the unchanged second base at 8.1459 ns, against sign-off's
  0.621 ns, which scales the wire capacitance by corner); only sign-off's figures
  count.

10. Metal-only changes
======================

The base layout holds 45 groups of spare cells (``flow/spares.tcl``,
runs/spares.txt): in each group ``spare_G_ff`` (``sg13g2_sdfrbp_1``), ``spare_G_inv0``
and ``inv1`` (``sg13g2_inv_2``), ``nand0`` and ``nand1`` (``sg13g2_nand2_1``), ``nor0``
and ``nor1`` (``sg13g2_nor2_1``), ``aoi`` (``sg13g2_a21oi_1``), ``oai``
(``sg13g2_o21ai_1``), ``mux`` (``sg13g2_mux2_1``) and ``buf`` (``sg13g2_buf_4``), with
their logic inputs on tie-low cells of their own (``spare_tie_G_K``, nets
``spare_tie_G_K_net``, at most 8 loads each) and their outputs open. A metal-only
change uses them where they stand, so that a later fix changes the metal and via masks
alone.

10.1 What the mode does
-----------------------

``flow/eco/metal.tcl`` holds the mode; a change is a script that sources it and calls
``metal_round NAME SCRIPT EDITS`` with its edit procedures, as the timing rounds call
``eco_round``. One session of the placer and router:

1. reads the start database with the functional SDC at the given period
   (``DDM_METAL_PERIOD``), the tree built and the clocks propagated, and the parasitics
   that sign-off extracted from that database (``DDM_ECO_PARASITICS``), by the same
   ``eco_load`` as the timing rounds; it stops if the parasitics are older than the
   database;
2. notes every instance, fillers, tie cells, spares and macros included: master,
   place and orientation;
3. opens an incremental global route and runs the edits. The edits only change
   connections:

   * ``metal_take_spare``: a free spare (every logic input on a ``spare_tie_*`` net, no
     output on a net) leaves its tie nets; a tie net left with no load loses its wire
     and is removed, and its tie cell stays where it is with its output open;
   * ``metal_repeater NET SPARE``: a spare buffer's input joins NET, and the loads of
     NET nearer to the spare than to the driver move to a new net
     (``SPARE_net``) that the spare drives;
   * ``metal_insert_chain NET CELLS``: a chain of free spare buffers and inverters (an
     even number of inverters) between NET's driver and all of its loads, for delay;
   * the queries that choose where: ``metal_long_net_candidates`` (weak drivers of
     long nets on setup paths under a margin, away from the SRAM read paths),
     ``metal_free_spares`` (free spares of a master, nearest first),
     ``metal_free_group`` (the nearest group with given cells free) and
     ``metal_hold_nets`` (for each failing hold end, the first net of its worst hold
     path that has a given setup slack on every path through its driver);

4. compares every instance with the start (below) and stops if any differs;
5. destroys the wires of the nets that the edits changed (and of any net left without
   wire), closes the incremental global route and routes in detail with the router's
   antenna bridging, which cures antenna violations with metal bridges and adds no cell;
   while ``check_antennas`` finds violations, up to three rounds of
   ``repair_antennas -jumper_only`` (bridges alone, no diode) and the route again. There
   is no placement and no fill: the fillers stay as they are;
6. checks the layout as the timing rounds do (legal placement, no routing marker, no
   wiring fault, no antenna violation, every supply pin on its net) and stops on any
   failure;
7. compares every instance with the start again, and only then writes
   ``build/ddm/VARIANT/NAME.odb`` and ``.def``, the same as ``final.odb`` and
   ``final.def`` (the DEF's first line names the script and the start), and the report
   ``NAME.txt``;
8. extracts the wires with the kit's nominal rules and reports the timing and the hold
   slack of every pin of the rewired instances (an estimate; sign-off's figures
   count).

10.2 What the mode refuses
--------------------------

The comparison of steps 4 and 7 takes every instance of the start and of the edited
design: the same set of names, and for each the same master, the same place and the
same orientation. Any instance added, removed, resized or moved or turned ends the
script with an error that names the kind and the first instances::

    metal: refused after the edits: a metal-only change adds, removes, resizes and
    moves no cell, and this one has 1 resized (rebuffer7014 (sg13g2_buf_1 ->
    sg13g2_buf_2)); no database written

Each run first deletes the change's ``NAME.odb``, ``NAME.def``, ``final.odb``,
``final.def`` and ``final.gds``, so a refused change leaves no database behind for a
later stage to take. The detailed route is the only step after the edits that could add
cells (antenna repair by repeaters or diodes), and the router's antenna bridging with
``repair_antennas -jumper_only`` rules that out; the second comparison would still stop
the script if one were added.

10.3 Sign-off configuration
---------------------------

``signoff/ddm_trial.toml`` includes ``signoff/ddm.limits.toml`` and
``signoff/common.toml`` as the revisions do, with ``variant = "trial"`` (so its files
are ``build/ddm/trial/final.def`` and ``final.gds``) and the base period
(``clk_period = "8.4268"``): a metal-only change of the base is a change of the base
revision. ``[frozen]`` compares the layout with the routed base it starts from::

    [frozen]
    start = "build/ddm/base/final.def"
    keep = ["base_layers", "pins", "outline", "clock_tree", "logic"]

``base_layers`` asks for the same cells in the same places, fill included;
``logic`` lets only buffers, sizes, inverter pairs, cloned gates and swaps of like pins
differ, so a spare buffer or an inverter pair joins the logic and any other spare
(a gate, a flip-flop) taken into a function would need the resynthesized netlist as
``files.synth``. ``signoff validate signoff/ddm_trial.toml``: "The keys, types and
limits are valid."

10.4 How to run it
------------------

``make trial`` runs the trial's stages, each stamped by the content of its inputs
(mk/metal.mk):

=========================  ==========================================================
target                     step
=========================  ==========================================================
``trial-probe``            sign-off's ``slack`` and ``electrical`` of the base at
                           7.6368 ns (``signoff run signoff/ddm_fast.toml -D
                           variant=base -j 4 --only slack,electrical --out
                           build/trial_probe``); its verdict does not stop the make
``trial-round1``           ``flow/eco/metal_trial.tcl`` on the base with the probe's
                           parasitics: build/ddm/trial/round1.{odb,def,txt}
                           (``DDM_ECO_START``, ``DDM_ECO_PARASITICS``,
                           ``DDM_METAL_VARIANT=trial``, ``DDM_METAL_PERIOD``)
(round 1's sign-off)       ``signoff run signoff/ddm_trial.toml --only slack,frozen
                           --out build/signoff_trial_round1``, whose parasitics
                           round 2 reads; its verdict does not stop the make
``trial-round2``           ``flow/eco/metal_trial_hold.tcl`` on round 1 with those
                           parasitics: round2.{odb,def,txt}, and final.{odb,def}
``trial-stream``           ``flow/stream.tcl`` with ``DDM_VARIANT=trial``: final.gds
``trial-signoff``          ``signoff run signoff/ddm_trial.toml -j 4 --only
                           frozen,slack,electrical,routing,antenna,equiv,placement,structure,parasitics
                           --out build/signoff_trial``; passes only on exit 0
``trial-after``            ``flow/eco/metal_after.tcl``: the trial's path at
                           7.6368 ns on the base with the probe's parasitics and on
                           the trial with its sign-off's (after.txt)
``trial-equiv``            the project's equivalence stage on
                           build/ddm/trial/final.odb against ``1_synth.v``
                           (build/equiv/trial)
``negative-metal``         the refusal, section 10.5
=========================  ==========================================================

A new metal-only change is a script like ``flow/eco/metal_trial.tcl`` with its own
edit procedure, run with its own ``DDM_METAL_VARIANT`` folder; its sign-off
configuration is a copy of ``signoff/ddm_trial.toml`` with that variant and the
revision's period.

10.5 The refusal seen to fail
-----------------------------

``make negative-metal`` runs ``flow/eco/metal_negative.tcl`` twice inside the mode, on
the routed base at 7.6368 ns: a weak driver that the trial's query finds gets what a
timing round would give it, once another size of its function, the next larger or
else the next smaller (``DDM_METAL_NEGATIVE=resize``, on the candidate with the most
time on its path among those that have another size), once a new ``sg13g2_buf_4``
after it (``DDM_METAL_NEGATIVE=add``). It passes only if both runs exit non-zero with
the refusal and leave no database. Result on the second base
(``build/own/negative/metal.txt``, 2026-12-24 13:29)::

    PASS negative-metal: the metal-only mode refused both edits and wrote no database
    resize: metal: resized u_nci._1399_ from sg13g2_nand2_2 to sg13g2_nand2_1 -> exit 1,
      metal: refused after the edits: ... 1 resized (u_nci._1399_ (sg13g2_nand2_2 ->
      sg13g2_nand2_1)); no database written
    add: metal: added metal_negative_buffer8635 (sg13g2_buf_4) after u_nci._1000_ on
      u_nci._0078_ -> exit 1, metal: refused after the edits: ... 1 added
      (metal_negative_buffer8635); no database written

10.6 The trial
--------------

The trial is not delivered and not part of ``make signoff``; runs/records/metal_trial.rst
gives its report lines (run B, on the second base as released, 2026-12-24 13:20 to
13:29; run A, on an earlier layout with spares, is kept there).

At 7.6368 ns with the probe's parasitics the second base has no failing end; the setup
ends under 0.25 ns all start at ``u_nci.s3_pair``. On their worst paths three weak
drivers have over 150 um of wire: ``u_nci._1399_`` (``sg13g2_nand2_2``, 167.5 um),
``u_nci._1000_`` (``sg13g2_a22oi_1``, no larger size in the kit, 244.3 um to 3 loads,
0.741 ns on the path) and ``u_nci._1066_`` (``sg13g2_and2_2``, 191.3 um). No SRAM read
path passes any of them. The query takes them in the order of their drivers' time on
the path, and for each the first of the four free spare buffers nearest to the driver
that lies nearer than the driver to one of its loads: ``u_nci._0078_`` of
``u_nci._1000_`` with ``spare_24_buf`` (227.5 um from the driver; ``spare_23_buf``, at
40 um, lies nearer to the driver than to any load and would serve nothing).

* Round 1: ``spare_24_buf`` becomes the repeater: its input on ``u_nci._0078_``, the
  three far loads (``u_nci._1001_/B``, ``u_nci._1613_/A1``, ``u_nci._1614_/A1``) on the
  new net ``spare_24_buf_net``; its tie net ``spare_tie_24_2_net`` keeps 4 loads. 3 nets
  routed again, no marker, no antenna violation, no diode. Sign-off of round 1: frozen
  5 of 5, slack 39 of 39.
* Round 2 (hold by spare chains) finds no hold end under 0 ns and changes nothing.

======================================================  ==========  ==========
figure                                                  base        trial
======================================================  ==========  ==========
the path at 7.6368 ns, sign-off's parasitics            +0.175 ns   +0.279 ns
worst setup at 7.6368 ns (slow corner)                  +0.112 ns   +0.111 ns
worst hold, fast corner (sign-off)                      +0.047 ns   +0.047 ns
instances added, removed, resized, moved                \-          0, 0, 0, 0
nets rerouted (sign-off's ``frozen``)                   \-          3
======================================================  ==========  ==========

The path is ``u_nci.s3_pair`` to ``u_nci.din_r[63]``. The worst end of the layout,
``u_nci.ev_bin_sat``, lies on another branch and keeps its slack.

Sign-off of the trial (build/signoff_trial, at the base period 8.4268 ns): frozen 5 of
5 (``base_layers``, ``pins``, ``outline``, ``clock_tree``, ``logic``: 0 changes each),
slack 39 of 39, electrical 19 of 19, routing 6 of 6, antenna 1 of 1, equiv 6 of 6,
placement, structure and parasitics pass. The project's own equivalence stage
(``make trial-equiv``, build/equiv/trial): "PASS: both checks equivalent; 45 spare
registers (spare_*) read by nothing in functional mode"; the spare buffer now in a
functional net is combinational and passes through the proof as a buffer.

10.7 Open points
----------------

* A repeater speeds up every path through its net: on run A's layout, a repeater on a
  path from ``m_axis_tready`` (0 ns minimum input delay) took 0.08 ns off the
  fast-corner hold of the paths sharing the net and needed a second round of spare
  chains (runs/records/metal_trial.rst, section 4). Any metal-only change needs the
  hold of the paths through its nets looked at; the mode's report gives it for the
  rewired pins.
* drc and lvs were not run on the trial (its sign-off ran the nine checks above).

11. Stepping m1 by metal only
=============================

Stepping m1 (architecture section 9; the register description is in
doc/interface.rst) adds CTRL bit 12 ``IE_BINSAT``, its term ``sticky[4] & IE_BINSAT``
in ``irq``, and ID version 0x02. The three released revisions take it in the metal
layers alone: one change script, ``flow/eco/m1_change.tcl``, runs in the metal-only mode
of section 10 on each start database and writes ``build/ddm/REV_m1/`` (``REV`` = base,
eco, fast). No cell is added, moved, resized or removed; spare cells are rewired and the
changed nets are routed again on Metal1 to Metal5, antennas cured by metal bridges alone.

11.1 Files and targets
----------------------

===================================  ======================================================
file                                 content
===================================  ======================================================
``flow/eco/m1_logic.tcl``            a netlist (the flat Verilog of synthesis) or the
                                     loaded database as a model of combinational cells with the
                                     kit's Liberty functions, and its simulation with
                                     random words on the leaves (ports, outputs of
                                     registers, clock gates and SRAMs)
``flow/eco/m1_diff.tcl``             the registers whose function the define ``DDM_M1``
                                     changes (``make m1-diff``)
``flow/eco/m1_change.tcl``           the change (``make m1-base``, ``m1-eco``,
                                     ``m1-fast``, ``m1``)
``flow/eco/m1_timing.tcl``           clk against the start and the changed pclk paths
                                     against the APB budgets, with sign-off's parasitics
                                     (``make m1-timing-REV``)
``flow/eco/m1_negative.tcl``         the change with the used spare flip-flop's SCD moved
                                     (``make negative-m1-scd``)
``mk/m1.mk``                         the targets above and ``m1-check-REV``, the sign-off
                                     subset of section 11.6
===================================  ======================================================

Built in ``build/ddm/REV_m1/``: ``m1_change.odb`` and ``.def`` (also ``final.odb``,
``final.def``), ``final.gds`` (streamed by ``flow/stream.tcl`` as the rounds'
revisions are), ``m1_change.txt`` (the report), ``m1_spares.txt`` (one line a used
spare: ``INSTANCE MASTER PIN=NET`` for every signal pin that the change connected; lines
starting with ``#`` are comments), ``m1_pairing.txt`` (``spare_44_ff u_apb.ie_binsat``),
which the own equivalence and placed-design checks read, and ``m1_timing.txt``. The
difference is ``build/ddm_m1/m1_diff.txt``.

Each step has a content stamp. The change's stamp holds the start's ``final.odb``, the
parasitics it reads (``build/eco_probe/parasitics`` for the base, sign-off's
extraction of the base layout; ``build/signoff_REV_roundN/parasitics`` of the last round
for eco and fast), both reference netlists, the scripts and the revision's
configuration, so a new round of a start makes its m1 revision again. The m1 rules build
no start and name none of the start's rules as a prerequisite.

11.2 The difference, by query
-----------------------------

``flow/eco/m1_diff.tcl`` reads ``build/ddm/1_synth.v`` and ``build/ddm_m1/1_synth.v``,
gives every leaf the same 3,072 random bits in both (a third drawn with probability
1/2, a third 1/8, a third 7/8, so that a decode of ten address bits is hit hundreds of
times) and compares the words at every compare point (register D and RESET_B,
clock-gate enables, SRAM inputs, output ports). It fails unless the points that differ
are exactly the D inputs of ``u_apb.prdata_q[0]``, ``prdata_q[1]``, ``prdata_q[12]``
and ``u_apb.irq_q``, and the only register of one netlist alone is
``u_apb.ie_binsat``. Result (2026-12-24): 18,021 and 18,023 compare points, 18,017
equal, those four differ, ``u_apb.ie_binsat`` in stepping m1 alone; 3 s. A simulation
is a strong hint, not a proof; sign-off's equivalence (section 11.6) is the proof.

The change script repeats this check, then checks the same way that the start
database is the first stepping's logic (scan_en and test_mode at 0: 18,021 of 18,021
points equal on base, eco and fast) and, after its edits, that the database is stepping m1's
with the spare flip-flop standing for ``u_apb.ie_binsat`` (18,023 of 18,023 equal).
Either failure stops the script before the database is written.

11.3 The edits and why
----------------------

Nets are found by simulation of the start database, not by name: a net "is" a
function when its word equals the function's word over the leaves. Gates come from
the free spares nearest to the register they feed (the first gate of an edit) or to
that gate (the others), whatever the clock of their group. A tapped net takes a load
only while it stays within the kit's fanout limit of 8, and the script checks every net
that it loads against that limit. On base and eco the query gave the same cells and
nets, and fast (after its round 2) the same again:

* **IE_BINSAT**: ``spare_44_ff``, the free spare flip-flop on a ``pclk`` leaf nearest
  to ``u_apb.ie[*]`` (214 um; ``spare_43_ff`` is 414 um away). Its D comes from
  ``spare_44_mux``: A0 its own Q (``spare_44_ff_scan_q``), A1 ``pwdata[12]`` and S
  ``wr_ctrl``. ``wr_ctrl`` is the net S for which the D of every ``u_apb.ie[k]`` equals
  ``S ? pwdata[8+k] : Q``: ``u_apb._0251_``, the only such net; so a CTRL write refused
  with PSLVERR leaves bit 12 as it leaves bits 11:8. ``pwdata[12]`` is tapped at
  ``net7651``, the net that existing registers take it from (``u_apb.sh_freq[12]``,
  ``u_apb.sh_seq[12]``), after the input buffer and the hold buffers, since a metal-only
  change adds no hold buffer. Its reset is the flip-flop's RESET_B on the ``pclk``
  reset tree, so IE_BINSAT is 0 after reset; its Q_N (``spare_44_ff_net``) gives
  ``!IE_BINSAT`` to one gate below.
* **irq_q**: ``D = D_old | (sticky[4] & IE_BINSAT)``: ``spare_44_aoi`` (A1
  ``u_apb.sticky[4]``, A2 IE_BINSAT, B1 the old D net ``u_apb._0313_``) and
  ``spare_44_inv1`` into ``u_apb.irq_q``'s D. IE_SAT keeps its term.
* **prdata_q[12]**: ``D = D_old | (CTRL read & IE_BINSAT)``, where a CTRL read is the
  setup phase of a read (``psel & !penable & !pwrite``, ``u_apb._0021_``) with
  ``paddr[11:6] == 0`` (``u_apb._0017_``) and ``paddr[5:2] == 1`` (``u_apb._0134_``):
  ``spare_34_nand1`` (the two address decodes), ``spare_34_nor1`` (with ``!IE_BINSAT``),
  ``spare_34_aoi`` (with the setup phase of a read, B1 the old D ``u_apb._0173_``) and
  ``spare_34_inv1``. ``prdata_q`` loads only in the setup phase of a read, so the term
  carries that phase; on other reads bit 12 keeps its old value, and a CTRL read
  before this change read 0 in bit 12.
* **prdata_q[1]**: ``D = D_old | ID read``: ``spare_43_nor1`` (not a read
  ``u_apb._0089_``, ``paddr[5:2] != 0`` ``u_apb._0197_``: a read of word 0),
  ``spare_43_aoi`` (with ``paddr[11:6] == 0``, B1 the old D ``u_apb._0081_``) and
  ``spare_43_inv1``.
* **prdata_q[0]**: ``D = D_old & !(ID read) = !(!D_old | ID read)``: ``spare_33_inv1``
  (the old D ``net8128``, after its hold buffer) and ``spare_33_aoi`` (A1 the read of
  word 0, A2 ``paddr[11:6] == 0``, B1 ``!D_old``), whose output is the new D. No net
  of the start carries ``!D_old``, hence the inverter.

Thirteen spare cells in four groups (33, 34 and 43, 44; the groups' flip-flops are on
``clk`` for 33 and 34 and on ``pclk`` for 43 and 44): ``spare_44_ff``, ``spare_44_mux``,
``spare_44_aoi``, ``spare_44_inv1``; ``spare_34_aoi``, ``spare_34_inv1``,
``spare_34_nand1``, ``spare_34_nor1``; ``spare_43_aoi``, ``spare_43_inv1``,
``spare_43_nor1``; ``spare_33_aoi``, ``spare_33_inv1``. Their inputs left their tie
nets only where used; every other cell of those groups and every other group stays tied
and open. 26 nets routed again, 5,650 um of wire added (base, eco and fast alike), no routing
marker, wiring fault or antenna violation, no bridge round needed.

11.4 The mode's rule for spare flip-flops (DR-20)
-------------------------------------------------

``flow/eco/metal.tcl`` counts a spare flip-flop free when its D is on its group's tie
net, its Q reaches only the next scan data pin (the SCD of the next flip-flop of its
chain, or a ``scan_out`` port) and its Q_N drives no net (``metal_is_free_spare_flop``).
Taking it (``metal_take_spare``) moves D alone off the tie. ``metal_round`` notes the
CLK, RESET_B, SCE and SCD nets and the scan link (the scan data pins that Q reaches) of
every spare flip-flop at the start, and after the edits and again after the routing
refuses the change (an error, no database) if any differs
(``metal_refuse_flop_link_changes``). Gates and the trial keep their rule: all signal
inputs tied, outputs open. The trial's rounds touch no flip-flop, so the check adds
nothing to them but a line in their report.

Negative case, ``make negative-m1-scd`` (result in ``build/own/negative/m1-scd.txt``):
the change on the base with one more edit, ``spare_44_ff``'s SCD moved to its own D net.
Run 2026-12-24: "PASS negative-m1-scd: the metal-only mode refused a moved scan input of
the used spare flip-flop and wrote no database"; the mode said "metal: refused after
the edits: a spare flip-flop taken by a metal-only change moves D alone, and this change
moved spare_44_ff SCD: net917 -> spare_44_mux_net; no database written" (exit 1).

11.5 Timing
-----------

The report of the change times its paths with the script's own extraction (an
estimate). ``make m1-timing-REV`` times the start with the parasitics that the change
read and the m1 revision with those of its sign-off subset, and fails if clk's worst
setup (slow corner) or hold (fast corner) moves by more than 2 % of the period, or if a
changed pclk path (through the used spares) has negative setup slack at the slow corner
or hold slack at the fast corner with the SDC's APB input delays (8.0 ns maximum, 0
minimum, 20 ns ``pclk``), i.e. misses the APB budgets. Runs of 2026-12-24:

======================================  =====================  =====================  =====================
figure (sign-off's parasitics)          base_m1 (8.4268 ns)    eco_m1 (8.1459 ns)     fast_m1 (7.6368 ns)
======================================  =====================  =====================  =====================
clk setup, start -> m1                  +0.9016 -> +0.9016 ns  +0.6207 -> +0.6207 ns  +0.3141 -> +0.3141 ns
clk hold (fast), start -> m1            +0.0467 -> +0.0467 ns  +0.0467 -> +0.0467 ns  +0.0467 -> +0.0467 ns
pclk setup, start -> m1                 +7.502 -> +6.087 ns    the same               the same
pclk hold (fast), start -> m1           +0.122 -> +0.015 ns    the same               the same
setup, prdata_q[0], [12], [1]           +6.087, +7.011,        the same               the same
                                        +7.493 ns (paddr[11])
setup into irq_q, spare_44_ff           +17.727, +9.245 ns     the same               the same
hold (fast), prdata_q[0], [12], [1]     +0.144, +0.085,        the same               the same
                                        +0.015 ns (paddr[7])
hold (fast) into irq_q, spare_44_ff     +0.297, +0.243 ns      the same               the same
======================================  =====================  =====================  =====================

clk's slacks are unchanged to 0.1 ps. The thinnest changed path is the hold of
``prdata_q[1]`` from ``paddr[7]`` (+0.015 ns at the fast corner), through the decode
``u_apb._0017_`` and ``spare_43_aoi`` pin A2. It meets the budget; a spare buffer in
front of that pin (``spare_43_buf``) would add margin and was not put in.

11.6 Sign-off subsets
---------------------

``make m1-check-REV`` runs ``signoff run signoff/ddm_REV_m1.toml --only
frozen,slack,electrical,routing,antenna,equiv,structure,placement -j 4 --out
build/m1probe_REV`` (not a whole sign-off). Runs of 2026-12-24, base_m1, eco_m1 and
fast_m1 (from fast after its round 2) alike: frozen 4 of 4 (``base_layers``, ``pins``, ``outline``, ``clock_tree`` against
``build/ddm/REV/final.def``: 0 changes each; cells added, removed, resized and moved 0,
35 nets rerouted), slack 39 of 39, electrical 19 of 19, routing 6 of 6, antenna 1 of 1,
equiv 6 of 6 (8,094 of 8,094 registers' next states, clocks and resets, 102 of 102
outputs and 1,704 of 1,704 macro inputs proved equal to ``build/ddm_m1/1_synth.v``;
sign-off pairs ``spare_44_ff`` with ``u_apb.ie_binsat`` by itself, with no setting),
structure 7 of 7, placement 3 of 3: "SIGNOFF PARTIAL ... 8 passed".

The first runs, before the fanout guard of section 11.3, failed electrical on both
revisions: ``u_apb._0332_/Y`` drove 9 pins (at most 8), since the change had put a ninth
load on ``u_apb._0028_``; the guard took the equal net ``u_apb._0089_`` instead.

11.7 Open points
----------------

* fast_m1 was made from fast after its round 2 (``build/ddm/fast/final.odb`` of
  2026-12-24 18:41, parasitics of ``build/signoff_fast_round2``). A later round of fast
  makes it again; the change stops with "the parasitics ... are older than the
  database" until that round's sign-off has run.
* Views of the m1 revisions, the bench on their netlists, the own equivalence with the
  pairing list, the placed-design, mask, scan, reset and clock checks, and the whole
  sign-offs are not part of this section's runs.
* The hold of ``prdata_q[1]`` from ``paddr[7]`` (+0.015 ns at the fast corner) is the
  thinnest of the changed paths (section 11.5).
* The difference of the reference netlists and the script's checks of the start and
  the result are simulations; sign-off's equivalence proves the result.

12. The derivative's eco revision
=================================

``ddm64_eco`` is made from the routed ``ddm64_base`` by the procedure of section 2 with
the round script of the eco revision, ``flow/eco/round1.tcl``, run by ``make
PRODUCT=ddm64 eco``. The probe, round sign-off and equivalence folders carry the
product's name (``build/ddm64_eco_probe``, ``build/signoff_ddm64_eco_round1``,
``build/equiv/ddm64_eco_round1``), and the equivalence stage compares the round with
the derivative's netlist and with the RTL of ``design_ddm64.json``. The table gives the
round's figures (build/ddm64/eco/round1.txt, runs/records/ddm64_base.rst).

=====================================  ===================================================
step                                   result
=====================================  ===================================================
probe of the base at 8.1459 ns         setup +0.201 ns at ``u_axis.m_axis_tdata[59]`` from
                                       ``m_axis_tready``, hold +0.048 ns; no failing end
exposure                               0 ends under 0.281 ns at the base period
round 1                                no edit: setup and hold above their margins of
                                       0.05 and 0.02 ns; 0 of 50,981 instances changed
equivalence                            netlist and RTL pass, 48 spare registers unread
round sign-off                         frozen 5 of 5, electrical 19 of 19, slack 39 of 39
whole sign-off                         SIGNOFF PASS ddm64-eco, eco_changed_pct 0
=====================================  ===================================================

The worst end is the stream's ``m_axis_tready`` branch, whose hold chain of four delay
cells is the price of the port's hold from 0 ns at the clock pin, as in ``ddm``'s fast
grade (section 7.6.3). A later round that needs margin there would move that chain to
the branch that needs it, as ``eco_edit_hold_chains`` does for fast.

13. Stepping m2 by metal only
=============================

Stepping m2 (doc/interface.rst, section 9; doc/plan.rst, section 15) fixes errata E1 and
E2 in the metal layers of ``ddm``'s three m1 revisions and of ``ddm64``'s base and eco.
One change script, ``flow/eco/m2_change.tcl``, serves both products. It runs in the
metal-only mode of section 10 on each start database and writes
``build/ddm/REV_m2/`` or ``build/ddm64/REV_m2/``. As in stepping m1, no cell is added,
moved, resized or removed; spare cells are rewired, the changed nets are routed again on
Metal1 to Metal5, and antennas are cured by metal bridges alone.

13.1 Files and targets
----------------------

The table lists the stepping's scripts. ``mk/m2.mk`` holds their targets.

===================================  ======================================================
file                                 content
===================================  ======================================================
``flow/eco/m2_query.tcl``            queries shared by the m2 scripts: the pins that carry
                                     a function, found by simulating the start database
``flow/eco/m2_diff.tcl``             the compare points whose function ``DDM_M2`` changes,
                                     and the start's free spares by class and clock
                                     (``make m2-diff-REV``)
``flow/eco/m2_change.tcl``           the change (``make m2-base``, ``m2-eco``, ``m2-fast``,
                                     ``m2-ddm64_base``, ``m2-ddm64_eco``, ``m2``)
``flow/eco/m2_timing.tcl``           ``clk`` against the start and the changed ``pclk``
                                     paths, ``pslverr`` included, against the APB budgets
                                     (``make m2-timing-REV``, ``check-m2-timing-REV`` and
                                     its negative test ``negative-m2-timing``)
===================================  ======================================================

Each revision's folder holds ``final.odb``, ``final.def``, ``final.gds``, the report
``m2_change.txt``, ``m2_spares.txt`` (every spare in use, stepping m1's included) and
``m2_pairing.txt`` (``ddm``: ``spare_44_ff u_apb.ie_binsat``, from stepping m1;
``ddm64``: no pairing, since its m1 function is in its RTL). The start's parasitics are
sign-off's extraction of the start database, made again in ``build/m2probe_start_REV``
when the start changes. The mode refuses parasitics older than the database it reads,
so that stamp holds the start database's date beside its content.

13.2 The edits
--------------

Every pin that the change moves is found by simulating the start database against the
reference netlists, not by its net's name, and the script checks the result against the
m2 reference netlist at every compare point before it routes. The edits are the same in
every start of a product:

* E2, START and STOP refused while ``clk_up`` is 0. The input of the error gate that
  carries CMD_PENDING (an ``a221oi`` in ``ddm``) takes ``cmd_pending | ~clk_up``, made
  of one ``inv_2`` and one ``nand2_1``. That gate feeds both ``pslverr`` and ``wr_ok``,
  so a refused write has no effect.
* E2 at the fall of ``rst_n``. The clears of ``u_cdc.u_clk_up.stage1`` and ``stage2``
  leave the ``pclk`` reset tree's net for ``rst_pclk_n & rst_clk_n``, made of one
  ``nand2_1`` and one ``inv_2`` next to the second stage; the ``nand2_1`` takes that net
  and the nearest ``clk`` reset tree net with room for a load. ``clk_up`` then falls as
  ``rst_n`` falls, and the refusal above holds from the first ``pclk`` edge after the
  fall (doc/interface.rst, section 9.2).
* E2, a transfer set up in reset. ``psel & penable & ~acc_q`` is ORed in front of the
  ``pslverr`` output buffer by a ``nand2_1``, two ``nor2_1`` and an ``inv_2``. The taps on
  ``psel`` and ``penable`` sit after their input and hold buffers.
* ID version 0x03. In ``ddm``, ``prdata_q[0]``'s D pin returns to the start's own net,
  which already carries the m2 function, and stepping m1's ``spare_33_aoi`` and
  ``spare_33_inv1`` go back to their ties. In ``ddm64`` nine gates OR an ID read into the
  D pin.
* E1. ``lag_rd - ab_back`` is built from 24 spare gates of the ``clk`` groups next to
  ``u_ctm`` in ``ddm`` (groups 37 to 40) and from 27 cells in ``ddm64``, two of them
  ``buf_4`` copies of ``lag_rd`` bits that would otherwise drive more than eight loads. It
  drives the ``lag_rd`` input of each ``ab_lag`` bit's D gate. The script checks the six bits against the subtraction on
  every vector.

The table gives the spares that each product's change takes, by class and by the clock
of their group's flip-flop (a gate holds no state, so a ``clk`` group's gate may serve
the ``pclk`` side). The three ``ddm`` revisions take the same 32 cells and the two
``ddm64`` revisions the same 44.

==========  =======================  =======================
class       ``ddm`` (clk, pclk)      ``ddm64`` (clk, pclk)
==========  =======================  =======================
nor2_1      7, 2                     10, 4
nand2_1     7, 2                     8, 2
inv_2       6, 1                     7, 3
mux2_1      3, 0                     3, 0
o21ai_1     3, 0                     3, 0
a21oi_1     1, 0                     1, 1
buf_4       0, 0                     2, 0
sdfrbp_1    0, 0                     0, 0
total       32                       44
==========  =======================  =======================

The change reports of ``make m2`` (2026-12-26) give the wire that each revision adds:
8,013 um on 59 nets in base_m2, 7,993 um in eco_m2, 7,998 um in fast_m2, 13,900 um on 72
nets in ddm64_base_m2 and 13,911 um in ddm64_eco_m2, with 0 routing markers, 0 antenna
violations and no diode in each.

13.3 Timing
-----------

The own check ``check-m2-timing-REV`` times each m2 revision against its start with the
parasitics of both whole sign-offs of the release 6.1 run, and fails if ``clk``'s worst
setup (slow corner) or hold (fast corner) moves by more than 2 % of the period, or if a
changed ``pclk`` path misses the APB budgets: ``pslverr``'s new path from ``psel`` and
``penable`` has 4 ns between the 8 ns input and output delays of the 20 ns ``pclk``, and
its hold is read at the fast corner. The table gives its figures.

================  ======================  ======================  ======================  ======================
revision          ``clk`` setup, start    ``clk`` hold, start     ``pslverr`` setup /     worst ``pclk`` hold,
                  -> m2                   -> m2                   hold                    start -> m2
================  ======================  ======================  ======================  ======================
base_m2           +0.9016 -> +0.9017 ns   +0.0467 -> +0.0467 ns   +1.384 / +0.651 ns      +0.0145 -> +0.0075 ns
eco_m2            +0.6207 -> +0.6199 ns   +0.0467 -> +0.0467 ns   +1.390 / +0.661 ns      +0.0145 -> +0.0074 ns
fast_m2           +0.3141 -> +0.3233 ns   +0.0467 -> +0.0467 ns   +1.368 / +0.660 ns      +0.0145 -> +0.0074 ns
ddm64_base_m2     +0.4824 -> +0.4824 ns   +0.0480 -> +0.0479 ns   +2.304 / +0.287 ns      +0.1424 -> +0.1419 ns
ddm64_eco_m2      +0.2015 -> +0.2015 ns   +0.0480 -> +0.0478 ns   +2.250 / +0.303 ns      +0.1424 -> +0.1428 ns
================  ======================  ======================  ======================  ======================

The E1 paths into ``ab_lag`` have at least 1.578 ns of setup (fast_m2; 2.395 ns in base_m2) and 0.406 ns of hold. The
clears of ``clk_up``'s two registers have +5.48 ns (``ddm``) and +5.90 ns (``ddm64``) of
recovery from ``u_rst_clk.stage2`` under its 8.0 ns bound, and +0.64 ns of removal from
``u_rst_pclk.stage2`` at the fast corner. The thinnest changed path in ``ddm`` is
stepping m1's hold from ``paddr[7]`` to ``u_apb.prdata_q[1]``, whose wire the change
routed again near the APB's decode: +0.0074 to +0.0075 ns at the fast corner, against
+0.0145 ns in the m1 revisions. It meets its budget; a
spare buffer in front of ``spare_43_aoi`` would add margin and was not put in. The
negative test ``negative-m2-timing`` times base_m2 against fast_m1 as if that were its
start and passes only when the check fails (-2.41 % of the period, over the bound).

13.4 Open points
----------------

* The thin hold above, on stepping m1's path in ``ddm``'s m2 revisions.
* Sign-off counts the tie cells whose every load the change took as removed (two in
  ``ddm``, three in ``ddm64``); they keep their place with their output open.
* The start's extraction is stamped with the start database's date beside its content,
  since the mode refuses parasitics older than its database (section 13.1).
* The difference of the reference netlists and the script's checks of its result are
  simulations; sign-off's equivalence proves each revision.

14. Stepping lp: the eco_lp round
=================================

eco_lp is made from base_lp's routed database ``build/ddm_lp/base/final.odb``
(doc/plan.rst, section 16) by the procedure of section 2 at 8.1459 ns. ``make
STEPPING=lp eco`` runs it with the lp configuration of ``mk/eco.mk`` and eco's own round
script, ``flow/eco/round1.tcl``, and writes ``build/ddm_lp/eco/``. The probe and round
sign-off folders carry the stepping's name (``build/lp_eco_probe``,
``build/signoff_lp_eco_round1``). The equivalence stage compares the round with the lp
reference netlist ``build/ddm_lp/1_synth.v`` and with the RTL of ``design_lp.json``.

The rules are those of the eco revision. The logic function, the pins, the macro places
and the clock tree stay as they are, no flip-flop is added, and at most 4 % of the
instances may be added, resized or moved. ``signoff/ddm_eco_lp.toml`` holds them as
``[frozen]`` against ``build/ddm_lp/base/final.def`` with ``logic``, ``pins``,
``outline``, ``clock_tree`` and ``placement``, and as the goal on ``eco_changed_pct`` of
section 4. A second goal bounds ``power_mw`` at 44.40 mW.

14.1 Round 1
------------

The table gives the round's figures in the release 6.1 run, on the lp layout with the
clear of ``clk_up`` (``build/ddm_lp/eco/round1.txt``, ``round1.equiv`` and
``round1.signoff``).

====================  ==================================================================
step                  result
====================  ==================================================================
probe of base_lp      slack 39 of 39 and electrical 19 of 19 pass, setup +0.751 ns at
                      ``u_axis.count[3]`` from ``m_axis_tready``, hold +0.036 ns
exposure              0 failing ends and 0 cells on failing paths, 0.0 % of the
                      allowance of 1,754 instances (``runs/lp/eco_exposure.txt``)
edits                 port buffers 0, timing repair none (setup and hold above the
                      round's margins of 0.05 and 0.02 ns)
changes               0 added, 0 resized, 0 moved and 0 removed of 43,849 instances,
                      0 % of the allowance, 0 nets routed again
timing after          setup +0.771 ns, hold +0.090 ns (the round's own extraction)
equivalence           netlist and RTL checks equivalent (exit 0), 45 spare registers
                      read by nothing in functional mode (``build/equiv/lp_eco_round1``)
round sign-off        frozen 5 of 5, electrical 19 of 19 and slack 39 of 39 pass,
                      setup +0.7511 ns, hold +0.0364 ns
====================  ==================================================================

The round changed nothing, so the eco_lp database is base_lp's and its GDS has the same
bytes (``build/ddm_lp/base/final.gds`` and ``build/ddm_lp/eco/final.gds``). The figures
after the round are higher than the probe's and the round sign-off's only because the
round extracts the wires with the kit's nominal rules, while sign-off takes 12 % more
wire capacitance at the slow corner (section 5).

No change was needed because base_lp's flow repairs setup to the ECO margin of
0.2809 ns (``ddm_eco_margin`` in ``flow/config.tcl``, the base period less the ECO
period) after placement, after the clock tree and after global routing, as the second
base's flow does. A path that keeps this margin at 8.4268 ns meets 8.1459 ns. With
sign-off's parasitics, the exposure report gives base_lp a worst setup slack of
+1.032 ns at the base period, and the accumulation loop keeps +1.528 ns at the ECO
period.

14.2 Power and the levers not used
----------------------------------

The whole sign-off of eco_lp (``make signoff-eco_lp``, ``build/signoff_eco_lp``) gives
43.01 mW at the workload in the release 6.1 run. This is below its goal of 44.40 mW and
12.8 % below eco_m2's 49.33 mW. It is also 1.034 times base_lp's 41.59 mW, the same
ratio as eco_m2 to base_m2, since only the clock is faster. ``runs/power/eco_lp.txt``
gives the power by class and unit.

Downsizing after routing was not used (DR-39). base_lp came out at 41.59 mW without it,
below its goal of 42.93 mW and with room for eco_lp's repairs (DR-43). A downsized cone
could have dropped below the ECO margin and forced a change in eco_lp. Hold cells were
not a lever either. Hold does not depend on the period and the layout is the same, so
both revisions have the same hold slack at each corner. The round's sign-off gives
+0.0364 ns as the worst of both corners.
