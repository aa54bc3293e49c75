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

=============================  ======================================================
file                           what it holds
=============================  ======================================================
``flow/eco/eco.tcl``           the procedures that every round shares (loading, count,
                               port buffers, repair, placement, routing, checks, save)
``flow/eco/round1.tcl``        round 1: the base database at the ECO period
``mk/eco.mk``                  make targets ``eco-probe``, ``eco-round1``, ``eco``,
                               ``signoff-eco`` (included by the Makefile)
``signoff/eco.toml``           sign-off settings of the eco variant: ``[frozen]``, the
                               goal on the changed share and the power workload at the
                               ECO period
``signoff/base.toml``          the base variant's own settings (none; the file exists so
                               that ``signoff/ddm.toml`` can include
                               ``signoff/$variant.toml`` for either variant)
=============================  ======================================================

Built files, all below ``build/``:

====================================  ==================================================
``eco_probe/``                        sign-off's slack and electrical checks of the base
                                      layout at 8.1459 ns, with its parasitics
                                      (``parasitics/CORNER.spef``), which round 1 reads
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

``make eco`` runs the steps below in order; ``make signoff-eco`` then runs the whole
sign-off of the revision.

1. **Probe** (``make eco-probe``). Sign-off times the base layout at the ECO period::

       signoff run signoff/ddm.toml -D variant=base -D clk_period=8.1459 -j 8 \
           --only slack,electrical --out build/eco_probe

   The variant ``base`` names the base layout (``build/ddm/base/final.def``), and
   ``clk_period`` sets the ECO period in the functional SDC (``DDM_CLK_PERIOD``). Failing
   paths are what the probe looks for, so its verdict does not stop the make; a run that
   cannot be read (exit 2), or that leaves no report or no parasitics of the slow and fast
   corners, does.

2. **Round N** (``make eco-roundN``; round 1 is ``flow/eco/round1.tcl``). One laypnr
   session:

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
      * setup is repaired where the worst slack at the slow corner is under 0.05 ns,
        with ``repair_timing -setup -sequence {size buffer}``, the logic kept
        (``set_opt_config -keep_logic 1``: no pin swaps, no rebuilt cones), no gate or
        register copies, no cell moves and no last-gasp changes of the clock tree;
      * hold is repaired where the worst slack of both corners is under 0.02 ns, on the
        ends that miss it only, with delay cells up to 2 % of the instances;

   d. puts back in its start place every unchanged cell that the repair shifted to make
      room, and counts the changes; the round stops if more than 4 % of the start's
      instances changed or any was removed;
   e. if anything changed: removes the fillers, places the new and resized cells by
      ``detailed_placement`` with every unchanged cell ``LOCKED`` (their own status given
      back afterwards), counts again, destroys the wires (``odb::dbWire_destroy``) of
      every net on a changed or shifted cell and of every net that an edit left
      without wire, closes the incremental global route, routes in detail, repairs
      antenna violations as the base flow does (``flow/route.tcl``), fills the rows with
      the base flow's fillers and joins every supply pin (``global_connect``). If nothing
      changed, the layout stays as it was read;
   f. checks the layout (legal placement, no routing marker, no wiring fault, no antenna
      violation, every supply pin on its net) and stops on any failure;
   g. writes ``build/ddm/eco/roundN.odb`` and ``.def``, and the same as ``final.odb`` and
      ``final.def``. Each DEF opens with a comment line that names the round's script
      and its start database;
   h. extracts the wires with the kit's rules and reports the timing after the round (an
      estimate; the figure that counts is sign-off's).

3. **Equivalence** of the round's database, with the equivalence stage of
   :doc:`equivalence`::

       tclsh flow/eqcheck/run.tcl build/ddm/eco/roundN.odb --golden build/ddm/1_synth.v \
           --name eco_roundN --threads 8

   Only exit 0 (both the netlist check against the frozen netlist and the RTL check
   equivalent) lets the make go on.

4. **Sign-off of the round**, on ``build/ddm/eco/final.def`` (the round's layout)::

       signoff run signoff/ddm.toml -D variant=eco -D clk_period=8.1459 -j 8 \
           --only slack,electrical,frozen --out build/signoff_eco_roundN

   Only exit 0 with every check passed lets the make go on. The make first checks that
   ``signoff/ddm.toml`` includes ``signoff/$variant.toml``; without it ``[frozen]`` would
   not be read and the check would judge nothing.

5. **The revision** (``make eco``): after the last round, ``build/ddm/eco/final.odb`` is
   streamed to ``final.gds`` by the base flow's own ``flow/stream.tcl``
   (``DDM_VARIANT=eco``).

6. **Whole sign-off** (``make signoff-eco``)::

       signoff run signoff/ddm.toml -D variant=eco -D clk_period=8.1459 -j 8 --out build/signoff_eco

   It reads every check, takes a long time and loads the machine: start it only when no
   other whole sign-off runs.

``ECO_ROUNDS`` in ``mk/eco.mk`` lists the rounds (now ``1``). A further round is a
script ``flow/eco/roundN.tcl`` and its number in that list; its start and parasitics
come from the previous round as above.

3. Settings and why
===================

=========================  ==========  ===================================================
setting                    value       why
=========================  ==========  ===================================================
ECO period                 8.1459 ns   122.76 MHz = 120 x 1.023 MHz (requirements, item 3)
allowance                  4 %         of the start's instances, added, resized and moved
                                       together (requirements, item 7); a cell both
                                       resized and moved counts twice, as in sign-off
setup trigger and target   0.05 ns     rerouting the changed nets moves a path's slack by
                                       some tens of ps; laypnr with sign-off's parasitics
                                       read the base's worst setup slack within 1 ps of
                                       sign-off
hold trigger and target    0.02 ns     on the ends that miss it only, so that ends that
                                       meet hold get no delay cells
hold delay cells           2 %         of the instances at most, well inside the allowance
port buffer                            ``sg13g2_buf_1``, the flow's own port buffer cell
=========================  ==========  ===================================================

Trials of the procedure itself (section 6) may set ``DDM_ECO_TRIAL_PERIOD`` (another
period, so that there is something to repair) or ``DDM_ECO_TRIAL_ALLOWANCE_PCT`` (a
lower allowance); they write into another build folder (``DDM_BUILD``). ``make eco``
sets neither.

4. Sign-off configuration
=========================

``signoff/ddm.toml`` holds both variants. The eco variant's own settings are in
``signoff/eco.toml``, which ``signoff/ddm.toml`` reads by the include line::

    include = ["signoff/ddm.limits.toml", "signoff/$variant.toml"]

``signoff/base.toml`` exists for the base variant and sets nothing.

``[frozen]`` compares the revision's layout with the base's, ``build/ddm/base/final.def``:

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

5. Results
==========

Runs of 2026-12-23 and 24 on the base database of 2026-12-23 23:28 (the flow's run on the RTL with the FFT
clamp counted once across a stream stall). Times are wall-clock.

5.1 Probe of the base at 8.1459 ns
----------------------------------

``build/eco_probe`` (66 s): slack and electrical pass, 39 and 19 items.

==================  ==========  ===========================================================
figure              value       where
==================  ==========  ===========================================================
worst setup slack   0.215 ns    slow corner, ``m_axis_tready`` to ``u_axis.m_axis_tvalid``
worst hold slack    0.045 ns    fast corner, ``u_ctm.din_a_r[28]`` to ``CT0`` ``A_DIN[60]``
failing endpoints   0
electrical          pass        slew, capacitance and fanout at every corner; a buffer at
                                every port
==================  ==========  ===========================================================

The base already meets the ECO period everywhere: its placement and routing repairs
aimed at a setup margin that reaches 8.1459 ns (:doc:`plan`, DR-8), and hold does not
depend on the period.

5.2 Round 1
-----------

``make eco-round1`` (``build/ddm/eco/round1.txt``):

* timing of the base with sign-off's parasitics, as laypnr reads them: setup 0.215 ns,
  hold 0.045 ns, no failing end; both within 1 ps of sign-off's (0.21499 and
  0.044734 ns);
* edits: no port without a buffer; no repair, since setup and hold are above their
  triggers of 0.05 and 0.02 ns;
* changes: 0 added, 0 resized, 0 moved, 0 removed of 44,285 instances, 0 % of the 4 %
  allowance (1,771 instances);
* no placement, routing or fill was run; the layout checks pass (no routing marker, no
  wiring fault, no antenna violation);
* equivalence (``build/equiv/eco_round1/result.txt``, 8 threads): netlist check against
  ``1_synth.v`` equivalent (exit 0, 1.0 s, 8,119 registers paired, 26,163 compare points
  on the golden side), RTL check equivalent (exit 0, 4.4 s); the stage passed;
* sign-off of the round (``build/signoff_eco_round1``): slack 39 of 39, electrical
  19 of 19, frozen 5 of 5 (logic, pins, outline, clock tree and placement: 0 changes;
  cells_added, cells_resized, cells_moved, cells_removed and nets_rerouted all 0);
* run time of ``make eco`` from the probe to the GDS: 2 min 19 s (8 threads).

**Round 1 changed nothing. The eco database is the base's database, signed off at the
new period of 8.1459 ns.** Its DEF differs from the base's only in its first line, the
comment that names the round. Sign-off's frozen check refuses a start that is the final
layout itself byte for byte; with the comment the check reads both layouts and compares
them cell by cell, and finds no change.

No second round was needed.

5.3 Whole sign-off of the revision
----------------------------------

``signoff run signoff/ddm.toml -D variant=eco -D clk_period=8.1459 -j 8 --out
build/signoff_eco``, with ``signoff/ddm.toml`` including ``signoff/$variant.toml``
(2026-12-24, 26 min, most of it in drc): 30 checks passed, ``rebuilt``, ``levels`` and
``faults`` not applicable, and one failed:

* ``record``: ``runs/signoff.csv`` has no row for ``ddm-eco`` yet. It is written by the
  first whole run with ``--record`` (``make signoff-eco`` with ``--record`` added once),
  and committed.

=========================  ===================  ==========================================
figure                     eco (8.1459 ns)      limit or base (8.4268 ns)
=========================  ===================  ==========================================
worst setup slack          0.215 ns             at least 0; base 0.496 ns
worst hold slack           0.0447 ns            at least 0; base 0.0447 ns
clock insertion, skew      1.975 ns, 0.263 ns   at most 2.7 ns and 0.6 ns
clock slew                 62.4 ps              at most 150 ps (typical corner)
power (workload)           49.79 mW             base 48.14 mW at its own period
static drop                0.068 %              at most 3 %
DRC, routing markers       0, 0
changed share              0 %                  at most 4 %
=========================  ===================  ==========================================

An earlier whole run without the ``[power]`` workload setting failed ``power`` and
``ir``: sign-off ran the bench's workload at its default clock of 8.426 ns against the
8.1459 ns of the SDC. ``signoff/eco.toml`` now passes the bench the ECO period; power
and ir then passed (``--only power,ir``) and again in the whole run above.

6. Trials: each check seen to fail
==================================

Each check that the ECO procedure adds was run once on an input that must fail it. The
inputs were made in a scratch build folder and are not kept.

* **the round's allowance** (``flow/eco/eco.tcl``). Bad input: round 1 at a trial period
  of 7.3 ns with a trial allowance of 0.005 %. Result: stopped after the edits, "0.0113 %
  of the instances changed, over the allowance of 0.005 %"; no database written (exit 1).
* **the parasitics' age** (``flow/eco/eco.tcl``). Bad input: the probe's SPEF files with a
  time before the base database. Result: stopped at loading, "the parasitics ... are
  older than the database" (exit 1).
* **port buffers** (``flow/eco/eco.tcl``). Bad input: a copy of the base with the port
  buffer of ``pwdata[3]`` taken out and its loads on the port's net. Result: the round
  put ``eco_port_buffer`` in front of ``u_apb._0600_/C``: 1 added, 2 nets routed again,
  layout clean.
* **[frozen] placement** (``signoff/eco.toml``). Bad input: round 1 at a trial period of
  7.3 ns (1 cell added, 3 resized by the repair). Result: frozen fails placement, 2
  resized delay cells moved (``hold12145``, ``hold12148``); logic, pins, outline and
  clock tree pass.
* **goal eco_changed_pct** (``signoff/eco.toml``). Bad input: a copy of the base layout
  with 1,800 ``sg13g2_nand2_1`` cells mirrored in place. Result: goals fails, 4.0646 (at
  most 4); frozen fails placement (1,800 changes).
* **the include guard** (``mk/eco.mk``). Bad input: ``signoff/ddm.toml`` without the
  include of ``signoff/$variant.toml`` (as it stands now). Result: "signoff/ddm.toml
  does not include signoff/$variant.toml", make stops.
* **the probe** (``mk/eco.mk``). Bad input: a configuration that sign-off cannot read
  (``signoff/eco.toml`` alone). Result: "the probe could not run (exit 2)", make stops.

The 7.3 ns trial also shows the repair path at work: with sign-off's parasitics of the
base, 4 ends failed setup (worst -0.631 ns); the repair added one buffer and resized
three cells, put back the 4 unchanged cells it had shifted (among them a leaf clock
buffer and a scan-enable tree buffer), placed the new and resized cells around the
locked rest and routed 16 nets again, with a clean layout. A round that needs such moves
lists the moved resized cells under ``[frozen]`` ``except``.

7. Open points
==============

* ``signoff/ddm.toml`` must include ``signoff/$variant.toml`` (the line in section 4) for
  the eco variant to read ``[frozen]``, the goal and the power workload; the make's
  round sign-off stops until it does. The runs above read a copy of ``signoff/ddm.toml``
  with that line and no other change.
* The Makefile must include ``mk/eco.mk``.
* ``record``: the first passing whole run of the eco variant is to be run with
  ``--record`` and ``runs/signoff.csv`` committed.
* The ECO changed nothing, because the base meets 8.1459 ns with 0.215 ns of setup
  slack. If the base is laid out again, ``make eco`` probes it again and round 1 repairs
  what it then finds; a repair that moves resized cells needs their names under
  ``[frozen]`` ``except`` (section 4).
* A round's own timing after an edit is an estimate from laypnr's extraction with the
  kit's nominal rules (0.386 ns setup on the unchanged base, against sign-off's
  0.215 ns with maximum RC at the slow corner); only sign-off's figures count.
