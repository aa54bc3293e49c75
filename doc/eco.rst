.. ---------------------------------------------------------------------------
.. doc/eco.rst: timing ECO rounds of the eco revision
.. ---------------------------------------------------------------------------

==============================================
Ledbury-DDM: the ECO revision at 122.76 MHz
==============================================

The revision ``eco`` raises the sample clock ``clk`` from 118.668 MHz (8.4268 ns) to
122.76 MHz (8.1459 ns) by timing ECO rounds on the routed base database
``build/ddm/base/final.odb`` (requirements, item 7; :doc:`plan`). A round may size cells
and add buffers. The logic function, the pins, the macro places and the clock tree stay
as they are, no flip-flop is added, and all rounds together change at most 4 % of the
base's instances (added, resized or moved). Each round is proved equivalent to the
frozen netlist ``build/ddm/1_synth.v`` and signed off again; the last round's database
is the revision, and it must sign off at 8.1459 ns against every other target of the
base.

.. contents::
   :local:

1. Files
========

The files of the procedure are listed below.

=============================  ======================================================
file                           content
=============================  ======================================================
``flow/eco/eco.tcl``           procedures that every round shares (loading, count,
                               port buffers, repair, placement, routing, checks, save)
``flow/eco/round1.tcl``        round 1: the base database at the ECO period
``tools/pnr.tcl``              the repair commands with options of the placer and
                               router that OpenROAD lacks (``ddm_eco_repair_setup``,
                               ``ddm_eco_repair_hold``, ``ddm_eco_keep_logic``)
``flow/report_place.tcl``      the ECO exposure report (section 5)
``mk/eco.mk``                  make targets ``eco-probe``, ``eco-exposure``,
                               ``eco-round1``, ``eco``, ``signoff-eco``
``signoff/ddm_eco.toml``       sign-off of the eco revision: its period, ``[frozen]``,
                               the goal on the changed share and the power workload
=============================  ======================================================

Built files, all below ``build/``:

====================================  ==================================================
``eco_probe/``                        sign-off's slack and electrical checks of the base
                                      layout at 8.1459 ns, with its parasitics
                                      (``parasitics/CORNER.spef``), which round 1 and
                                      the exposure report read
``ddm/eco/roundN.odb``, ``.def``      the database of round N
``ddm/eco/roundN.txt``                the round's report: timing before, edits, changes
                                      against the start, routing, timing after
``ddm/eco/roundN.equiv``              the equivalence stage's result, once it passed
``ddm/eco/roundN.signoff``            the summary of the round's sign-off, once it passed
``ddm/eco/final.odb``, ``.def``       the newest round's database (written by each round);
                                      after the last round, the revision
``ddm/eco/final.gds``                 the revision's GDS (``make eco``)
``ddm/eco/logs/``                     the logs of the probe, each round and the stream
``equiv/eco_roundN/``                 the equivalence stage of round N
``signoff_eco_roundN/``               the sign-off of round N (slack, electrical, frozen)
``signoff_eco/``                      the whole sign-off of the revision
====================================  ==================================================

2. Procedure
============

``make eco`` runs the steps below in order; ``make signoff-eco`` (mk/signoff.mk) then runs the whole
sign-off of the revision. Every sign-off run uses 4 jobs (``ECO_JOBS``).

1. **Probe** (``make eco-probe``). Sign-off times the base layout at the ECO period::

       signoff run signoff/ddm_eco.toml -D variant=base -j 4 --only slack,electrical \
           --out build/eco_probe

   The variant ``base`` names the base layout (``build/ddm/base/final.def``); the period
   is the one that ``signoff/ddm_eco.toml`` sets. Failing paths are what the probe looks
   for, so its verdict does not stop the make; a run that cannot be read (exit 2), or
   that leaves no report or no parasitics of the slow and fast corners, does.

2. **Exposure** (``make eco-exposure``): the ECO exposure of the base (DR-8) and its
   worst hold paths, timed with the probe's parasitics (section 5).

3. **Round N** (``make eco-roundN``; round 1 is ``flow/eco/round1.tcl``). One session of
   the placer and router:

   a. reads the start database (round 1: the base; round N: round N-1's database), the
      functional SDC at 8.1459 ns with the tree built and the clocks propagated, and the
      parasitics that sign-off extracted from the start database, by ``read_spef -corner``
      for the slow and the fast corner (round 1: ``build/eco_probe/parasitics``; round N:
      ``build/signoff_eco_roundN-1/parasitics``). It stops if the parasitics are older
      than the database, since they would time other wires;
   b. notes every standard cell (master, place, orientation) as the start of the count;
      the count leaves out fillers and the six macros, as sign-off's figure
      ``placed_cells`` does;
   c. opens an incremental global route, then edits:

      * a port whose net reaches logic with no buffer in between gets one
        (``sg13g2_buf_1``, the cell of the flow's own port buffers) in front of that
        logic, and an output port driven straight by logic gets one after it: sign-off's
        electrical check asks for a buffer at every port that switches;
      * the clock tree (every buffer, inverter and clock gate that the clock ports'
        nets reach before the registers and macros, and those nets) and all registers
        are marked ``dont_touch``;
      * setup is repaired where the worst slack at the slow corner is under 0.05 ns, by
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
      round (an estimate; the figure that counts is sign-off's).

4. **Equivalence** of the round's database, with the equivalence stage of
   :doc:`equivalence`, through the make variable ``EQUIV`` (tools/tools.mk)::

       $(EQUIV) build/ddm/eco/roundN.odb --golden build/ddm/1_synth.v \
           --name eco_roundN --threads 4

   Only exit 0 (both the netlist check against the frozen netlist and the RTL check
   equivalent) lets the make go on.

5. **Sign-off of the round**, on ``build/ddm/eco/final.def`` (the round's layout)::

       signoff run signoff/ddm_eco.toml -j 4 --only slack,electrical,frozen \
           --out build/signoff_eco_roundN

   Only exit 0 with every check passed lets the make go on.

6. **The revision** (``make eco``): after the last round, ``build/ddm/eco/final.odb`` is
   streamed to ``final.gds`` by the base flow's own ``flow/stream.tcl``
   (``DDM_VARIANT=eco``).

7. **Whole sign-off** (``make signoff-eco``, or both revisions by ``make signoff``)::

       signoff run signoff/ddm_eco.toml -j 7 --out build/signoff_eco

   It reads every check and takes a long time: start it only when no other whole
   sign-off runs.

``ECO_ROUNDS`` in ``mk/eco.mk`` lists the rounds (now ``1``). A further round is a
script ``flow/eco/roundN.tcl`` and its number in that list; its start and parasitics
come from the previous round as above.

3. Settings and why
===================

The settings of the rounds are in ``flow/eco/eco.tcl``.

=========================  ==========  ===================================================
setting                    value       reason
=========================  ==========  ===================================================
ECO period                 8.1459 ns   122.76 MHz = 120 x 1.023 MHz (requirements, item 3)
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
=========================  ==========  ===================================================

Trials of the procedure itself (section 7) may set ``DDM_ECO_TRIAL_PERIOD`` (another
period, so that there is something to repair) or ``DDM_ECO_TRIAL_ALLOWANCE_PCT`` (a
lower allowance); they write into another build folder (``DDM_BUILD``). ``make eco``
sets neither.

4. Sign-off configuration
=========================

``signoff/ddm_eco.toml`` sets the eco revision's period (``clk_period = "8.1459"``) over
``signoff/common.toml``, and holds its own settings. ``[frozen]`` compares the
revision's layout with the base's, ``build/ddm/base/final.def``:

* ``logic``: only sizes, buffers, inverter pairs, cloned gates and swaps of like pins may
  differ; registers keep their names (so no flip-flop is added);
* ``pins`` and ``outline``: the block's pin shapes, die and core;
* ``clock_tree``: the tree's cells, places and sinks;
* ``placement``: no cell of the base moved or removed. A round that has to move a
  resized cell lists it under ``except``, with the round and the reason; the round's
  report names every moved cell. No round has needed it.

The goal bounds the changed share, in percent of the base's instances::

    [[goal]]
    figure = "eco_changed_pct"
    value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
    max = 4.0

``placed_cells`` is the revision's count; less the added and plus the removed cells it is
the base's.

``[power]`` ``workload = "test=workload +period_ns=8.1459"`` runs the bench's workload with
``clk`` at the ECO period (the bench's default is the base's 8.4268 ns). Sign-off's power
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

6. Results
==========

The figures come from ``make eco`` inside the release run, ``make signoff`` on a clean
checkout (runs/records/signoff_release.rst), on the base layout of 43,002 placed cells.

6.1 Probe of the base at 8.1459 ns
----------------------------------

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

6.2 Exposure
------------

``runs/eco_exposure.txt``: 0 failing ends, 0 cells on failing paths, against an
allowance of 1,720 instances (4 % of 43,008 instances, macros included).

6.3 Round 1
-----------

``make eco-round1`` (``build/ddm/eco/round1.txt``):

* timing of the base with sign-off's parasitics, as the round reads them: setup
  0.295 ns, hold 0.018 ns, no failing end;
* edits: no port without a buffer; hold repair, since the worst hold slack lies under
  the round's trigger of 0.02 ns. The repair found no room in the rows beside the
  stream outputs for hold cells (RSZ-9913), kept no change, and left one net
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

6.4 Whole sign-off of the revision
----------------------------------

``make signoff`` runs the whole sign-off of the revision (``signoff run
signoff/ddm_eco.toml``, build/signoff_eco); its verdict line is in runs/signoff_eco.txt
and its figures in runs/signoff.csv.

7. Trials: each check seen to fail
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

The 7.3 ns trial also shows the repair path at work: with sign-off's parasitics of the
base, 4 ends failed setup (worst -0.631 ns); the repair added one buffer and resized
three cells, put back the 4 unchanged cells it had shifted (among them a leaf clock
buffer and a scan-enable tree buffer), placed the new and resized cells around the
locked rest and routed 16 nets again, with a clean layout. A round that needs such moves
lists the moved resized cells under ``[frozen]`` ``except``.

8. Open points
==============

* The ECO changed nothing, because the base meets 8.1459 ns with 0.295 ns of setup slack
  by sign-off's timing. If the base is laid out again, ``make eco`` probes it again and
  round 1 repairs what it then finds; a repair that moves resized cells needs their
  names under ``[frozen]`` ``except`` (section 4).
* Hold at the stream outputs is thin (0.018 ns as the round times it, 0.0315 ns by
  sign-off): a round that must add hold cells there finds no room in the rows beside
  the stream pins.
* A round's own timing after an edit is an estimate from the nominal extraction
  (0.338 ns setup on the unchanged base, against sign-off's 0.295 ns, which scales the
  wire capacitance by corner); only sign-off's figures count.
