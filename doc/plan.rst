.. ---------------------------------------------------------------------------
.. doc/plan.rst: specification of the correlator
.. ---------------------------------------------------------------------------

=====================================
Ledbury-DDM: specification and plan
=====================================

Ledbury-DDM is the delay-Doppler map correlator of a spaceborne GNSS reflectometry
receiver, one block of the receiver SoC between the digital front end and the
data-handling fabric, implemented in IHP SG13G2. It forms a map of ``LAGS`` code
delays by 32 Doppler bins of one reflection, accumulated noncoherently over a
programmable number of integrations, and streams it on an AXI4-Stream master.

This document is the specification: units, pipeline, memories, clocking, reset,
test, floorplan, power grid and budgets. The ports, registers and the stream are
specified in :doc:`interface`; the unit ports and cycle behaviour in :doc:`units`;
the FFT arithmetic in :doc:`fft`; the crossings in :doc:`crossings`; the test plan
in :doc:`verification`.

1. Targets
==========

Every figure below comes from the block's requirements unless another source is named.

======================================  ==============================================
item                                    target
======================================  ==============================================
sample clock ``clk`` (base)             118.668 MHz = 116 x 1.023 MHz, period 8.4268 ns
sample clock after the ECO (eco)        122.76 MHz = 120 x 1.023 MHz, period 8.1459 ns
APB clock ``pclk``                      50 MHz, asynchronous to ``clk``
scan shift                              25 MHz on both clocks (40 ns)
sign-off corner                         slow, 1.08 V, 125 C, with OCV (5 % early and late
                                        derates, locked limits); hold also at fast,
                                        1.32 V, -40 C. The kit has one fast view of the
                                        SRAM, at 1.32 V and -55 C; the fast corner
                                        pairs it with the cells at -40 C, and the hold
                                        margins at the SRAM inputs (+0.047 ns in
                                        ``ddm``, +0.048 ns in ``ddm64``) rest on it.
uncertainty                             setup 0.25 ns, hold 0.05 ns
input delay, sample and replica buses   4.1 ns from the ``clk`` pin
AXI4-Stream input and output delay      3.3 ns from the ``clk`` pin
APB input and output delay              8 ns from the ``pclk`` pin
clock insertion delay / skew            at most 2.7 ns / at most 0.6 ns (flow aims at
                                        2.4 ns / 0.4 ns)
starting utilization                    54 % of the core, macros included, 1.4:1
static IR drop                          at most 3 % per rail
size                                    about 32,000 placed cells (an estimate), six
                                        512 x 64 SRAMs
throughput                              one sample a cycle, no gaps; an integration's
                                        2,048 values drained in about 2,100 cycles
                                        (limit 2,150, locked goal)
ECO                                     at most 4 % of instances added, resized or moved;
                                        no new flip-flop; logic, pins, macros and clock
                                        tree frozen
======================================  ==============================================

2. Units and pipeline
=====================

All logic is on ``clk`` except ``ddm_apb`` and the ``pclk`` half of ``ddm_cdc``.
Each unit is one module in one file under ``rtl/``.

=================== =========================================================================
unit                function
=================== =========================================================================
``ddm``             top: instances, the six SRAM wrappers, the reset synchronizers
``ddm_input``       S1: registers ``fe_i``, ``fe_q``, ``cr_code`` next to the pins
``ddm_nco``         32-bit phase accumulator, 16-entry cosine and sine table of 3-bit values
``ddm_wipe``        S2: complex product of the sample with the conjugate carrier, 2 x 5 bits
``ddm_corr_array``  replica delay line, S3 broadcast copies per group of 8 lags, saturation OR
``ddm_lag``         S4 code product, S5 16-bit saturating accumulate-and-dump, dump register
``ddm_ctrl``        runs, periods, integrations and sub-blocks; configuration take; descriptors
``ddm_ctm``         corner-turn writes from the dump chains and reads for the FFT; overrun
``ddm_fft``         streaming 32-point FFT, radix 2 squared, single-path delay feedback
``ddm_power``       power I^2 + Q^2 and programmable right shift
``ddm_nci``         noncoherent accumulation in the bin macros, map streaming, passes
``ddm_axis``        AXI4-Stream master: FIFO, registered almost-full flag
``ddm_apb``         ``pclk`` register file, PSLVERR, interrupt
``ddm_cdc``         commands, configuration bundle and status events across the clocks
``ddm_sram``        wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist (six instances)
``ddm_clock_gate``  wrapper of sg13g2_slgcp_1
``ddm_sync``        two-flip-flop synchronizer
``ddm_reset_sync``  reset synchronizer with test-mode bypass
=================== =========================================================================

Sample path: S1 input register, S2 wiped sample, S3 broadcast copies, S4 code
product, S5 accumulator: five stages from the pins to every lag accumulator, the
front end's latency model's limit. No stage can be added, so the S2 to S3 and S3 to
S4 paths are single-cycle paths across the array; the S3 copies (one per group of 8
lags, holding w and 3w for I and Q) are kept apart in synthesis so that each drives
only its group, and no lag has a multiplier of its own. The accumulate loop (16-bit
add, clamp, restart multiplexer) is one cycle.

Dump: at the first sample of each sub-block, every lag's accumulator moves into its
dump register and restarts from the new product, without losing a sample. The dump
registers form two shift chains (lags 0 to 31, lags 32 to ``LAGS``-1) that each shift
one lag a cycle into their corner-turn macro: a dump takes 32 cycles, inside the
shortest sub-block of 128. No 64-way multiplexer exists.

Drain: the FFT, power and bin update work one integration behind the correlator on a
bank of the corner-turn memory, from its descriptor alone (DR-1).

3. Memories and address maps
============================

Six single-port 512 x 64 SRAMs (RM_IHPSG13_1P_512x64_c2_bm_bist; 784.48 x 191.34 um,
pins on one long edge, Metal1 to Metal4 blocked; read data 6.4 ns to 6.5 ns after the
clock edge at the slow corner, from the kit's Liberty).

================  =========================  =============================================
macro             content                    word address and layout
================  =========================  =============================================
CT0, CT1          bank 0: lags 0-31, 32-63   ``{lag[4:0], sub[3:0]}``; bits 31:0 sub-block
CT2, CT3          bank 1: lags 0-31, 32-63   ``sub``, bits 63:32 sub-block ``sub + 16``;
                                             each half ``{Q[15:0], I[15:0]}``
BIN0, BIN1        bins of lags 0-31, 32-63   ``{lag[4:0], m[3:0]}``; bits 31:0 bin 2m,
                                             bits 63:32 bin 2m+1, unsigned 32 bits
================  =========================  =============================================

A corner-turn bank holds one integration (32 sub-blocks x 64 lags x 32 bits). The
dump chains write one word half a cycle per chain (bit mask). The drain reads a
lag's 16 words in bit-reversed address order, one word every two cycles, two samples
a word (low half first): that is the 5-bit bit-reversed sub-block order, so that the
FFT's output is in natural order and the stream needs no reordering (DR-5). A bin
read-modify-write takes one read and one write cycle per two bins, so one bin macro
sustains one bin a cycle. A macro is never written and read in one cycle; dump writes
have priority (DR-7), and ``ddm_sram`` asserts the rule in simulation.

Bank descriptors (DR-1): when an integration is closed into a bank, ``ddm_ctrl``
stores with the bank its power shift, first-of-period and last-of-period flags, map
number, configuration sequence number and accumulator-clamp flag. The drain uses only
the descriptor.

Maps (DR-2): a map-held flag, cleared by reset and start, is set when a period's last
integration has been accumulated. A period's first integration streams the held map
(reading each bin word before replacing it) only if the flag is set. A held-map
record (map number, configuration sequence number, status) is copied from the last
descriptor when the map is complete, and every frame is labelled from it. A stop ends
the run at the end of the current period, then a pass streams the held map, and the
block reports idle.

Backpressure and overrun (DR-3, DR-7): see :doc:`interface` section 3 and :doc:`units`
sections 5 and 7. The slack between drain and rewrite is the integration time less
the drain time, about 1,900 cycles at a sub-block of 128.

4. Clocking, reset and test
===========================

``clk`` enters at the south-west corner. Its tree reaches every register and all six
SRAM clock pins within 2.7 ns insertion and 0.6 ns skew at the slow corner; the flow
builds a buffered trunk from the pin towards the middle of the die and a tree below
it, aiming at 2.4 ns and 0.4 ns. Registers on port paths lie within 500 ps of the
mean arrival. SRAM read-data capture registers are clocked no earlier than their
macro. ``pclk`` has its own small tree in the north-west.

Clock gates (``ddm_clock_gate``, test enable from ``scan_en``): the dump chains (idle
but for 32 cycles a dump), the FFT, power and bin pipeline (idle about half the time;
stopped by the stream's almost-full flag), the stream FIFO and the APB registers. In
the released steppings the accumulators run every cycle and are not gated.

Stepping lp (section 16) adds 115 gates of the same kind, which exist only when
``DDM_LP`` is defined. The table lists them by unit, and section 16.2 gives each gate's
enable and the reason for it.

====================  =========================================================  ==========
unit                  gates                                                      flip-flops
====================  =========================================================  ==========
each lag (``u_lag``)  ``u_upper_gate_i`` and ``u_upper_gate_q``, 96 in the              768
                      48 lags, on bits 15:8 of ``acc_i`` and ``acc_q``
``u_ctrl``            ``u_cg_act``, ``u_cg_desc``, ``u_cg_period``,                     348
                      ``u_cg_job``, ``u_cg_lost``, ``u_cg_sub``
``u_ctm``             ``u_cg_frame``, ``u_cg_read``, ``u_cg_word``, ``u_cg_fc``          44
``u_nci``             ``u_cg_held``, ``u_cg_pend``, ``u_cg_pass``,                       69
                      ``u_cg_ftag``, ``u_cg_fcnt``
``u_cdc``             ``u_cg_hold`` in ``u_cfg_rx``, ``u_cmd_rx`` and                   128
                      ``u_ev_tx`` on ``clk``, in ``u_ev_rx`` on ``pclk``
total                 115 gates                                                       1,357
====================  =========================================================  ==========

Resets: ``rst_n`` and ``presetn``, active low, asserted asynchronously and released
through ``ddm_reset_sync`` in their domains. Every half of a crossing is also cleared
synchronously from a synchronized copy of the other domain's reset (:doc:`crossings`).

Test: full scan, every flip-flop a scan flip-flop; nine chains, 0 to 7 on ``clk`` and
8 on ``pclk``, stitched by location after global placement; no chain crosses a clock
or ends on a synchronizer's first stage. ``test_mode`` bypasses the reset
synchronizers; ``scan_en`` opens every clock gate. Mode ``func``: both 0. Mode
``shift``: both 1, both clocks at 40 ns.

The block is one flat sign-off level: flat timing of the whole block is its sign-off
timing.

5. Floorplan
============

Die from the frozen netlist at 54 % utilization of the core, macros included, at
1.4:1 (about 2,050 x 1,465 um in the plan of record; the measured outline is recorded
in runs/). Data flow west to east:

* West band: input stage and NCO in the south-west corner beside the pins; the
  correlator array above and east of it, lags 0 to 31 in the southern half, 32 to 63
  in the northern half, each S3 copy at the centre of its group of 8 lags. The dump
  chains end at the corner-turn macros' pin edges.
* South edge, east of the array: CT0 (west) and CT1 (east), flush with the edge,
  mirrored so that their pins face north. North edge: CT2 and CT3, flush, pins south.
  The west macros hold lags 0 to 31, the east ones 32 to 63.
* Middle band: corner-turn read capture registers along both pin edges, FFT and power
  in the centre.
* East end of the middle band: BIN0 (mirrored, pins up) below BIN1 (pins down), pin
  edges facing each other across a horizontal channel that holds the bin update; the
  channel opens on the east edge, where the stream FIFO, output registers and the
  AXI4-Stream pins sit.
* North edge west of CT2: APB and ``irq`` pins, the APB register file below them.
  West edge north of the sample bus: test ports.
* No macro is rotated (DR-9): all keep their Metal2 pins on a horizontal edge and
  their Metal4 supply pins upright so that Metal5 straps cross them.
* Spare cell groups on a staggered grid over the standard-cell area, clear of the
  macros' keep-outs (section 12).

6. Power grid
=============

Metal1 rails; Metal5 horizontal straps over the core and across each SRAM, joining its
upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!), with at least one strap of each net
over the macro's narrow VDD! band by its pin edge; TopMetal1 vertical straps as the
block's supply pins. Signals use Metal1 to Metal5; TopMetal2 belongs to the chip. The
drop analysis feeds the grid where the chip's TopMetal2 straps cross the block's
TopMetal1 straps, at the pitch given in :doc:`integration`. Static drop at most 3 %.

7. Budgets at the slow corner
=============================

The table gives the budget of each kind of path at the slow corner and the source of
its figures.

=====================================  ===========================================================
path                                   budget and source
=====================================  ===========================================================
SRAM output to capture register        6.5 ns clock to output (kit Liberty), +5 % derate, ~0.33 ns
                                       scan flip-flop setup, 0.25 ns uncertainty: about 0.65 ns
                                       left at 8.146 ns; capture registers beside the pins, no logic
SRAM input hold                        0.85 ns (address) to 1.05 ns (data, mask) at the slow corner
                                       (kit Liberty): delay cells on the macro inputs
S2 to S3, S3 to S4 broadcast           one cycle across the array, buffered
accumulate loop                        16-bit add, clamp and restart multiplexer in one cycle
sample and replica inputs              input delay 4.1 ns; hold from 0 ns
AXI4-Stream                            input and output delay 3.3 ns
APB                                    8 ns on the 20 ns ``pclk``
interface budgets                      from the clock pin's edge (DR-11)
test ports                             25 % of the shift period
=====================================  ===========================================================

ECO protection (DR-8): the ECO to 122.76 MHz may not add flip-flops, move macros or
change the clock tree, and may change at most 4 % of instances. The netlist is
synthesized, and placed timing repaired, with a setup margin that reaches 8.146 ns;
the signed-off SDC is the base's alone. Every base layout reports its ECO exposure:
the endpoints under 0.281 ns of slack and the cells in their failing cones.

8. Flow
=======

The team's own Tcl, one script per stage with a database after each, driven by make
(``flow/``, ``Makefile``): synthesis, floorplan with macro and pin placement
by query, scan flip-flop swap, power grid, spare cell groups (section 12), placement
and its repair with scan chains stitched after a first global placement, clock tree, routing, ECO rounds, and views
(GDS, LEF, Liberty per corner, netlist, SPEF, SDC). Constraints by mode in
``constraints/``.

9. RTL freeze
=============

The RTL is frozen at commit 096c4c1 (the last commit that changed ``rtl/``), after the
first full pass of the base layout through routing and the whole sign-off in both
modes. Its netlist (synthesis by ``tools/synth.tcl``, ``LAGS`` = 48; runs/synth_summary.txt,
runs/floorplan.txt):

======================================  ==============================================
figure                                  value
======================================  ==============================================
synthesized cells                       36,536 (8,093 registers)
standard-cell area                      669,521 um2 (before scan)
macro area                              900,614 um2 (6 x 784.48 x 191.34 um)
core at 54 % utilization, 1.4:1         2017.92 x 1443.96 um (53.9 %, aspect 1.397)
die outline                             2033.28 x 1459.08 um, 2,966,718 um2
======================================  ==============================================

The die area is a sign-off goal (``die_area_um2`` at most 2,970,000 um2 in
signoff/ddm.limits.toml). The floorplan sets this outline as fixed numbers, so that no
later synthesis moves it. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, recorded with the change in its commit message and
here.

The changes after the freeze are listed in the table below.

======================  =====================================  ==========================
change                  reason                                 effect
======================  =====================================  ==========================
``ddm_axis``: the       the four-state reset check             2 registers gain an
output registers of     (tests/reset) found both outputs       asynchronous reset to 0;
``m_axis_tlast`` and    unknown after every reset, since       the outline is unchanged
``m_axis_tuser`` are    they load only on a pop
reset to 0
======================  =====================================  ==========================

10. Size by unit
================

The plan of record estimated the size by unit at ``LAGS`` = 64, with a total of about
36,000 synthesized cells; the first review (DR-10) put the placed count at 37,000 to
40,000. The table sets that estimate beside the same estimate corrected to
``LAGS`` = 48 and the count of the frozen netlist. The corrected plan scales the lag
cells (330 a lag) and the correlator array's own cells (replica delay line and
broadcast copies, 700 at 64 lags) with ``LAGS``, and keeps every other unit, whose
logic does not depend on the lag count. The measurement is the synthesis of the frozen
RTL (commit 096c4c1, ``make synth``; runs/synth_cells_by_unit.txt, 36,536 cells).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - unit
     - plan, ``LAGS`` = 64
     - corrected plan, ``LAGS`` = 48
     - synthesized, ``LAGS`` = 48
     - synthesized less corrected plan
   * - ``ddm_input``
     - 50
     - 50
     - 6
     - -44
   * - ``ddm_nco``
     - 300
     - 300
     - 264
     - -36
   * - ``ddm_wipe``
     - 150
     - 150
     - 126
     - -24
   * - ``ddm_corr_array`` with its ``ddm_lag`` instances (``u_array``)
     - 21,820 (700 + 64 x 330)
     - 16,365 (525 + 48 x 330)
     - 18,638 (388 a lag)
     - +2,273
   * - ``ddm_ctrl``
     - 400
     - 400
     - 1,690
     - +1,290
   * - ``ddm_ctm``
     - 1,000
     - 1,000
     - 676
     - -324
   * - ``ddm_fft``
     - 7,500
     - 7,500
     - 9,171
     - +1,671
   * - ``ddm_power``
     - 900
     - 900
     - 1,390
     - +490
   * - ``ddm_nci``
     - 1,300
     - 1,300
     - 1,408
     - +108
   * - ``ddm_axis``
     - 900
     - 900
     - 1,357
     - +457
   * - ``ddm_apb``
     - 800
     - 800
     - 601
     - -199
   * - ``ddm_cdc``
     - 500
     - 500
     - 842
     - +342
   * - other: top level, SRAM wrappers, reset synchronizers, tie cells, hold delay
       cells
     - 1,500
     - 1,500
     - 367 (175 top, 188 in the six SRAM wrappers, 4 in the reset synchronizers)
     - -1,133
   * - total
     - 37,120
     - 31,665
     - 36,536
     - +4,871

The rows of the plan of record add up to 37,120, not to the "about 36,000" that it
stated. The corrected plan at ``LAGS`` = 48 comes to 31,665 synthesized cells, below
the requirement's 32,000; the frozen netlist has 36,536, 15 % more. Four units make up
the excess: the correlator array (+2,273, about 388 cells a lag against 330 planned,
of which 283 sit in each ``ddm_lag`` instance and the rest in the array's own level),
the FFT (+1,671), the control unit (+1,290, which holds the bank descriptors and the
configuration in use) and the stream, power and crossing units (+1,289 together). The
hold delay cells and most tie cells of the "other" row are added by the placer and
router, not by synthesis, so they appear only in the placed count.

The placed count of the routed base is 44,285 cells (sign-off placed_cells,
build/signoff_base of commit bd2d2d6), 38 % over the estimate of 32,000 and over the
review's range for 64 lags. The layout report (runs/layout.txt) gives the growth from
the synthesized netlist by kind of cell:

.. list-table::
   :header-rows: 1

   * - kind of cell
     - synthesized netlist (floorplan)
     - routed base
   * - logic
     - 22,270
     - 22,270
   * - buffers and inverters
     - 6,129
     - 12,534
   * - flip-flops
     - 8,093
     - 8,093
   * - delay cells
     - 0
     - 372
   * - tie cells
     - 12
     - 989
   * - clock gates
     - 26
     - 26
   * - antenna diodes
     - 0
     - 1
   * - total
     - 36,530
     - 44,285

runs/records/lags_choice.rst records the choice of ``LAGS``; the causes of the growth
from 36,530 to 44,285 cells are the subject of runs/records/cell_growth.rst. Tie cells
shared by up to eight nearby constant pins, no buffers on the constant that holds the
reset pins of registers without reset, the scan output gates and the reset of the two
stream flags (section 9) gave the first base (releases 1.0 and 1.1) 36,663 synthesized
and 43,002 placed cells (sign-off size and placement of the release run,
runs/records/signoff_release.rst). The released layout, the second base of release 2.0
(section 12), has 36,663 synthesized and 43,466 placed cells, the 630 spare cells among
them (figures ``synth_cells`` and ``placed_cells`` of ``build/signoff_base/report.json``
in the release 2.0 run, ``make signoff RELEASE=1`` on a clean checkout of commit
da597a9, runs/records/signoff_release_2_0.rst).

11. Open points
===============

11.1 Reset distribution
-----------------------

Closed in the second base (section 12.2). In the first base (release 1.1) the
synchronized resets reached their pins through chains of repeaters, not through the
trees that the flow builds: ``flow/place.tcl`` built a balanced tree on each reset (on
the ``clk`` reset 3 levels, at most 4 cells between ``u_rst_clk.stage2`` and a reset
pin), but nothing held it. The place-and-route tool's design repair buffers nets in
front of set and reset pins (37 nets in the place stage), and the repair
after the tree cut the long tree nets into repeaters 65 to 140 um apart; the setup
repairs then removed tree buffers and sized the rest down, since recovery had slack.
In that base (runs/records/signoff_release_1_1.rst) the ``clk`` reset reached its 807
pins through 5 to 26 cells, the latest released 4.94 ns after the synchronizer's output
at the slow corner with 4.07 ns of spread; recovery slack was +2.452 ns (base),
+2.171 ns (eco) and +1.662 ns (fast), removal +0.439 ns at the fast corner.

12. Second base: spare cells and held reset trees
=================================================

The second base is laid out again from the same frozen RTL (``LAGS`` = 48) and
synthesized netlist, with the same ports and their places, macro placement, outline
(2033.28 x 1459.08 um), SDC of both modes and the reset-path file, repair margins
(DR-8) and ECO rules. It adds spare cells, so that a later functional fix can change
the metal layers alone, and holds the reset trees through every repair. The eco and
fast revisions are made again from it by their rounds (doc/eco.rst).

12.1 Spare cells
----------------

``flow/spares.tcl`` (stage ``spares``, database ``4_1_spares.odb``, after the power
grid and before the first global placement) sets groups on a staggered grid: rows
200 um apart from 100 um above the core's south edge, points 200 um apart in each row,
every other row offset by 100 um (``ddm_spare_pitch`` in flow/config.tcl). A point is
taken when its group fits in one row, 20 um (``ddm_spare_clearance``) clear of every
macro (its 10 um halo and the rows in front of the pins that the place stage gives the
SRAM capture registers), of the core's edge (where the port registers go) and of the
placement blockage west of the bin macros. 45 of 70 points are taken.

One group, in one row, in this order: one ``sg13g2_sdfrbp_1`` (``spare_G_ff``), two
``sg13g2_inv_2`` (``inv0``, ``inv1``), two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``,
one ``sg13g2_a21oi_1`` (``aoi``), one ``sg13g2_o21ai_1`` (``oai``), one
``sg13g2_mux2_1`` (``mux``) and one ``sg13g2_buf_4`` (``buf``), then three tie-low
cells ``spare_tie_G_0..2`` for its 21 tied inputs (at most 8 each): the classes that a
status bit, a gate in a control path or a repeater needs. The cells are placed and
fixed (FIRM) before global placement; the logic and the ties are held
(``dont_touch``), the flip-flop is not, since the clock tree builder refuses a held
sink. Logic outputs stay open. The shared-tie stage (``flow/ties.tcl``) leaves the
spare ties and their loads alone (DR-12).

The flip-flop's D is tied low, its scan enable is on ``scan_en``, and the scan stage
stitches it by location into its domain's chains. In the 43 groups outside the APB
area its clock pin is on the ``clk`` port's net before the tree is built, so that it
becomes an ungated leaf sink of the ``clk`` tree, and its ``RESET_B`` is on the
``clk`` reset tree; in the 2 groups of the APB area (from the core's west edge to half
a pitch east of the last APB pin, north of half a pitch below CT2's south edge) both are
on ``pclk`` and its reset tree, so that a spare can become a status bit of the register
file (DR-15). After a reset every spare flip-flop holds 0.

Figures (stage report runs/spares.txt): 45 groups, 630 cells, 8,328 um2; the starting
utilization with them (the synthesized netlist as the floorplan counts it, the spares
and the macros, over the core) is 54.21 %, against 53.92 % without; the spares are
1.23 % of the synthesized cell area and 0.97 % of the placed cell area of the second
base (857,092 um2, sign-off of that base).

The project's own checks take the spares in (doc/checks.rst): the equivalence check
accepts registers that nothing reads in functional mode only under the name
``spare_*`` (DR-13), the placed-design check checks the groups, the scan flush, the
four-state reset check and the clock checks include the spare flip-flops. A change
that uses spares follows the metal-only procedure of doc/eco.rst.

12.2 Reset trees
----------------

``flow/place.tcl`` builds the trees of both synchronized resets after global placement
from the test-mode bypass multiplexer of each synchronizer (``ddm_reset_root`` in
flow/trees.tcl): clusters of at most 8 loads by location, ``sg13g2_buf_4`` at the
leaves and ``sg13g2_buf_8`` above, cells ``rst_tree_clk_*`` and ``rst_tree_pclk_*``.
The tree cells, their nets and the root nets are held (``dont_touch``) from then on, so
no later repair buffers, sizes or removes them.

In the second base (``make report-resets`` on the sign-off parasitics of the base):
the ``clk`` reset reaches 850 pins (807 and the 43 spare flip-flops) through 4 cells
(the multiplexer and 3 buffer levels) from the synchronizer's output; at the slow corner
the latest pin is released 2.242 ns after it, with 0.781 ns of spread; recovery slack
+5.211 ns at 8.4268 ns (+4.930 ns in eco at 8.1459 ns, +4.421 ns in fast at
7.6368 ns, against +2.452, +2.171 and +1.662 ns in release 1.1), removal +0.457 ns at
the fast corner in all three. The ``pclk`` reset reaches 302 pins through 3 cells,
1.049 ns at the slow corner. The figures of all three revisions are in
runs/reset_trees.txt.

12.3 Data input ports
---------------------

With the spare groups in place, setup repair in the place stage took the port buffer
of ``pwdata[2]`` out again and drove the register file's logic from the port, which
sign-off's electrical check fails (a port with no buffer). The option that keeps port
buffers did not hold it, so the place stage also holds each data input's net between
the port and its buffer; the clock ports' nets stay free for the tree.

12.4 Placement blockage west of the bin macros
----------------------------------------------

With the spare groups fixed before placement, one gcell edge inside that blockage by
BIN1's north-west corner stayed one track over capacity in global routing at 40 % and
at 30 % density; at 20 % no edge is over (strips 100 and 120 um wide at 30 % also
routed, with more cells and a later clock). The blockage is at 20 %.

13. Stepping m1: a functional change by metal only
==================================================

The three revisions of the second base (base, eco, fast) keep their base layers and
take one functional change in the metal layers alone, with the spare cells of section
12.1: CTRL bit 12 ``IE_BINSAT`` (RW, reset 0), with which BIN_SAT alone raises ``irq``,
and ID version 0x02 (doc/interface.rst, section 7). Base, eco and fast stay as released
and buildable; stepping m1 adds three revisions beside them.

==========  ==============================  ==========  =================================
revision    start database                  ``clk``     sign-off configuration, name
==========  ==============================  ==========  =================================
base_m1     ``build/ddm/base/final.odb``    8.4268 ns   ``signoff/ddm_base_m1.toml``,
                                                        ``ddm-base-m1``
eco_m1      ``build/ddm/eco/final.odb``     8.1459 ns   ``signoff/ddm_eco_m1.toml``,
                                                        ``ddm-eco-m1``
fast_m1     ``build/ddm/fast/final.odb``    7.6368 ns   ``signoff/ddm_fast_m1.toml``,
                                                        ``ddm-fast-m1``
==========  ==============================  ==========  =================================

13.1 RTL and reference netlists
-------------------------------

One define, ``DDM_M1``, selects the stepping in ``rtl/ddm_apb.v``; every m1 line stands
under it, and the first stepping's lines stand unchanged in its ``else`` branches.
Without the define the RTL synthesizes to the frozen netlist ``build/ddm/1_synth.v``:
``make check-synth-sha256`` (in ``make test``) compares its sha256 with release 2.0's
(commit da597a9), so that the base, eco and fast layouts, views and figures stay
release 2.0's, and fails on any other netlist (``make negative-synth-sha256``). With
the define, the same script and settings (``tools/synth.tcl``, ``make synth-m1``) give
the stepping's reference netlist ``build/ddm_m1/1_synth.v`` (8,094 registers, one more
than the first stepping's). ``design_m1.json`` names the define and the stepping's
twelve bench runs (doc/verification.rst, section 12). Each revision's sign-off
configuration names its own design file and reference netlist (DR-19).

13.2 The change
---------------

``flow/eco/m1_change.tcl`` (doc/eco.rst, section 11) runs in the metal-only mode of
doc/eco.rst section 10 on each start database. It finds the difference between the two
reference netlists by simulation (the D functions of ``u_apb.prdata_q[0]``,
``prdata_q[1]``, ``prdata_q[12]`` and ``irq_q``, and the new register
``u_apb.ie_binsat``), and maps it onto 13 spare cells of groups 33, 34, 43 and 44:
``spare_44_ff``, a ``pclk`` spare flip-flop in the APB area, holds IE_BINSAT with
``spare_44_mux`` on ``wr_ctrl`` and ``pwdata[12]``; spare gates in the D cones of
``prdata_q[12]``, ``prdata_q[1:0]`` and ``irq_q`` give the read-back, the ID version
and the ``irq`` term. The same cells serve all three revisions. No cell is added, moved,
resized or removed; the changed nets route on Metal1 to Metal5.

13.3 What shows it
------------------

* the whole sign-off of each m1 revision (``[frozen]`` keeps ``base_layers``, ``pins``,
  ``outline`` and ``clock_tree`` against its start; equivalence against the m1 reference
  netlist and the m1 RTL; the bench on the routed m1 netlist);
* the own equivalence with the revision's pairing list (DR-17), the placed-design check
  with its list of used spares (DR-18), the mask check (the GDS layers below Metal1 equal
  its start's), scan flush, the four-state reset check and the clock checks, each with
  its negative case (doc/checks.rst);
* ``make m1-timing-REV``: ``clk`` setup and hold of each m1 revision equal to its
  start's (within 2 % of the period), and the changed ``pclk`` paths within the APB
  budgets, hold at the fast corner.

14. Derivative ddm64: the full 64-lag map
=========================================

The requirements describe a map of 64 lags and accept 48 to 64. ``ddm`` has 48, the
count nearest the size estimate (section 10). The derivative ``ddm64`` has all 64 lags,
for a receiver whose reflection geometry needs the whole delay window. It is a second
block beside ``ddm``, laid out afresh in its own outline, and ``ddm`` keeps its six
revisions as released and buildable. The derivative's two revisions are given in the
table below.

============  ====================================  ==========  ================================
revision      start                                 ``clk``     sign-off configuration, name
============  ====================================  ==========  ================================
ddm64_base    the flow of ``ddm64``                 8.4268 ns   ``signoff/ddm64.toml``,
                                                                ``ddm64-base``
ddm64_eco     timing ECO rounds on the routed       8.1459 ns   ``signoff/ddm64_eco.toml``,
              database of ddm64_base                            ``ddm64-eco``
============  ====================================  ==========  ================================

Both revisions take their limits from ``signoff/ddm64.limits.toml``, which holds the
targets of ``ddm``. The ECO rounds keep the rules of the late change (section 7): at
most 4 % of instances added, resized or moved, no new flip-flop, and the logic, pins,
macros and clock tree frozen, each round proved equivalent and signed off.

The figures of this section that come from a run name the run's report under
``runs/ddm64/``, from the layout that was signed off (runs/records/ddm64_base.rst).

14.1 Function and memories
--------------------------

The function is that of stepping m1 (section 13) with ``LAGS`` = 64. ID reads
0xDD4D4002 (lag byte 0x40, version 0x02), and CTRL bit 12 is ``IE_BINSAT``. The ports,
modes, clocks, resets and budgets are those of ``ddm``, so the derivative is
pin-compatible with it. :doc:`interface`, section 8, gives what changes at the ports.

The six 512 x 64 macros are now full: each corner-turn bank holds 32 sub-blocks x 64
lags x 32 bits in its two macros, and BIN0 and BIN1 hold 64 lags x 32 bins x 32 bits.
The address maps of section 3 are unchanged, and the second macro of each pair takes
the lags from 32 up. The table below gives the words that each macro uses at both lag
counts.

==========  ======================================  ===============  ===============================
macros      word address                            ``LAGS`` = 48    ``LAGS`` = 64
==========  ======================================  ===============  ===============================
CT0, CT2    ``{lag[4:0], sub[3:0]}``, lags 0 to 31  0 to 511         0 to 511
CT1, CT3    the same, lags 32 and up                0 to 255         0 to 511, lag 63 at 496 to 511
BIN0        ``{lag[4:0], m[3:0]}``, lags 0 to 31    0 to 511         0 to 511
BIN1        the same, lags 32 and up                0 to 255         0 to 511, lag 63 at 496 to 511
==========  ======================================  ===============  ===============================

Both dump chains are now 32 lags long, so a dump still takes 32 cycles. The drain reads
64 x 16 corner-turn words, one every two cycles, and forms 2,048 values an integration.
The drain limit of 2,150 cycles holds as for ``ddm``, and the bench's 64-lag workload
run prints the figure (DR-21).

At 64 lags an overrun can cost more than at 48. When an integration that opens a period
is lost, the read-only pass of the held map (two cycles a word, 2,048 cycles from lag 0)
and the next bank's drain (about 2,100 cycles) can outlast that bank's next rewrite,
4,096 cycles later at a sub-block of 128, so the next map is flagged as well. At 48 lags
about 1,000 cycles are left over. The RTL stays as it is, since the case needs the
stream stalled beyond its allowed slack and ``ddm`` shares the RTL. :doc:`interface`,
section 8.1, states the case and its bound (DR-22).

14.2 Size by unit
-----------------

The first synthesis with ``DDM_LAGS64`` and ``DDM_M1`` gives 43,139 instances, the six
macros among them (43,133 standard cells; runs/ddm64/synth_cells_by_unit.txt,
runs/ddm64/layout.txt). The table sets the count of each unit beside the plan's
estimate at 64 lags (section 10) and beside ``ddm`` at 48 lags
(runs/synth_cells_by_unit.txt).

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 14 14

   * - unit
     - plan, ``LAGS`` = 64
     - ``ddm64``, synthesized
     - ``ddm``, synthesized, ``LAGS`` = 48
     - ``ddm64`` less plan
   * - ``ddm_input``
     - 50
     - 6
     - 6
     - -44
   * - ``ddm_nco``
     - 300
     - 262
     - 255
     - -38
   * - ``ddm_wipe``
     - 150
     - 127
     - 128
     - -23
   * - ``ddm_corr_array`` with its ``ddm_lag`` instances (``u_array``)
     - 21,820
     - 25,114 (64 lags of 381, 491 at the array's own level, 239 in the groups)
     - 18,694
     - +3,294
   * - ``ddm_ctrl``
     - 400
     - 1,718
     - 1,704
     - +1,318
   * - ``ddm_ctm``
     - 1,000
     - 639
     - 680
     - -361
   * - ``ddm_fft``
     - 7,500
     - 9,331
     - 9,271
     - +1,831
   * - ``ddm_power``
     - 900
     - 1,382
     - 1,413
     - +482
   * - ``ddm_nci``
     - 1,300
     - 1,449
     - 1,429
     - +149
   * - ``ddm_axis``
     - 900
     - 1,371
     - 1,372
     - +471
   * - ``ddm_apb``
     - 800
     - 606
     - 597
     - -194
   * - ``ddm_cdc``
     - 500
     - 761
     - 755
     - +261
   * - other: top level, SRAM wrappers with the macros, reset synchronizers
     - 1,500
     - 373 (181, 188, 4)
     - 365 (173, 188, 4)
     - -1,127
   * - total
     - 37,120
     - 43,139
     - 36,669
     - +6,019

The derivative is 16 % over the plan's estimate at 64 lags, for the causes that section
10 gives at 48. It has 6,470 cells more than ``ddm``, of which the array takes 6,420,
about 401 for each of the 16 added lags. The other units differ by 50 cells in all,
stepping m1's register among them. The array has about 392 cells a lag against 389 at 48
lags. At 48 lags synthesis kept more of the shared logic at the array's own level (4,921
cells, 283 in each lag), so the split between the two levels differs while the array per
lag is nearly the same.

The routed layout of ddm64_base has 50,981 placed cells and 50,987 instances with the
macros (runs/ddm64/10_route_timing.txt), 7,848 cells over the synthesized netlist
(runs/ddm64/cell_growth.txt: timing buffers +4,065, clock tree +1,636, tie cells +1,525,
scan +1,043, hold cells +716, spare cells +672, less 2,138 cells of the netlist that
repair replaced). The
requirements' estimate of 32,000 was made at 64 lags, so the ceiling of 64,000 in the
limits stays.

14.3 Outline
------------

The outline follows the rule of section 9 at 54 % starting utilization of the core,
with the spare groups of section 12.1 counted in from the start. The synthesized cells
(before scan), the macros and the spare groups need

    (782,436 + 900,614 + 8,883) um2 / 0.54 = 3,133,200 um2 of core,

which at 1.4:1 is about 2,094 x 1,496 um. Rounded to whole rows (3.78 um) and sites
(0.48 um), the core is 396 rows of 4,362 sites, and the die adds the margins of ``ddm``
(16 sites and 2 rows on each side). The table gives the figures (runs/ddm64/floorplan.txt,
runs/ddm64/spares.txt).

=============================  ============================================================
figure                         value
=============================  ============================================================
synthesized cell area          782,436 um2 (before scan)
macro area                     900,614 um2 (6 x 784.48 x 191.34 um)
spare groups                   48 groups, 672 cells, 8,883 um2 (1.12 % of the synthesized
                               area); 3 groups on ``pclk`` in the APB area
core                           2093.76 x 1496.88 um, 396 rows of 4,362 sites
die outline                    2109.12 x 1512.00 um, 3,188,989 um2, aspect 1.395
starting utilization           53.98 % of the core with the spare groups, 53.7 % without
=============================  ============================================================

The outline is fixed from now on (``flow/config.tcl``) and is not grown later. From
release 4.0 on it is in the derivative's limits: ``signoff/ddm64.limits.toml`` bounds
``die_area_um2`` at 3,190,000 um2 as a goal, which sign-off's goals item judges in both
revisions, as ``signoff/ddm.limits.toml`` bounds ``ddm``'s die (section 9). It is
75.84 um wider and 52.92 um taller than that of ``ddm``, 7.5 % more area. The spare
groups stand on the grid of section 12.1, 200 um apart.

14.4 Floorplan
--------------

The derivative is built by the same scripts, which find the macros and pins by query,
so the arrangement is that of section 5. The table gives the macros' places in the
first floorplan (runs/ddm64/floorplan.txt).

=====  ===========  =====================  =====================
macro  orientation  x (um)                 y (um)
=====  ===========  =====================  =====================
CT0    MX           520.16 to 1304.64      0.00 to 191.34
CT1    MX           1324.64 to 2109.12     0.00 to 191.34
CT2    R0           520.16 to 1304.64      1320.66 to 1512.00
CT3    R0           1324.64 to 2109.12     1320.66 to 1512.00
BIN0   MX           1324.64 to 2109.12     489.66 to 681.00
BIN1   R0           1324.64 to 2109.12     831.00 to 1022.34
=====  ===========  =====================  =====================

CT0 and CT1 lie flush with the south edge, pins facing north, and CT2 and CT3 flush with
the north edge, pins facing south. BIN0 and BIN1 face each other across a channel of
150 um at the east edge, where the stream's pins sit. The west band, up to the west
edges of CT0 and CT2, is 520 um wide (444 um in ``ddm``) and holds the input stage,
the NCO and the array, lags 0 to 31 in the southern half and 32 to 63 in the northern
half. Each dump chain now ends 32 lags away from its column of corner-turn macros. The
pins stand on the same edges as in ``ddm``, with ``clk`` at the south-west corner.

Left to itself, the placer arranged the eight lag groups in a ring and pulled lags 32
to 39 into the south, towards the east corner-turn column. The floorplan therefore
fences the two halves of the array during global placement (``ddm_array_halves``):
lags 0 to 31 below the middle of the core and lags 32 to 63 above it, from 40 um off
the west edge to 250 um east of the corner-turn columns, with a notch of 150 um under
the APB pins. A region is closed to every other cell, so the strip and the notch keep
room for the input stage, the reset synchronizers, the test-port buffers and the
register file, and the regions are removed after global placement, before the clock
tree and any repair buffer. The table gives the mean places of the groups at placement
(runs/records/ddm64_base.rst).

=========  ======================  ==========================
lags       south half (x, y um)    lags       north half
=========  ======================  ==========================
0 to 7     603, 564                32 to 39   581, 906
8 to 15    484, 237                40 to 47   561, 1187
16 to 23   177, 228                48 to 55   180, 1225
24 to 31   243, 599                56 to 63   233, 902
=========  ======================  ==========================

The power grid is that of section 6 over the larger die: 28 TopMetal1 straps of each
net (27 in ``ddm``), and Metal5 straps of each net over each macro's VDD! band
(runs/ddm64/pdn.txt). The feed points of the drop analysis are generated for this
layout (DR-24).

14.5 Clocking and budgets
-------------------------

Clocks, resets and scan are those of section 4. The ``clk`` tree has a trunk of three
``sg13g2_buf_16`` from the pin towards the middle of the die (runs/ddm64/cts_trunk.txt)
and a tree below it. The larger outline lengthens the paths to the far macros and the
S2 to S3 and S3 to S4 broadcasts across 64 lags, to which no stage may be added. Both
are read at placement, before routing, and again on the routed layout.

The budgets of section 7 are unchanged, and every interface budget counts from the
edge at its clock's pin (DR-11). The netlist is synthesized and placed timing repaired
with the margin that reaches 8.146 ns, as for ``ddm``, and each base layout reports its
ECO exposure (DR-8).

The table below gives the figures of the routed layout of ddm64_base, as the flow
measures them at the slow corner (runs/ddm64/10_route_timing.txt,
runs/ddm64/10_route_clocks.txt, runs/ddm64/10_route.txt, runs/ddm64/9_groute.txt).
Sign-off's figures are in the README and runs/records/ddm64_signoff.rst.

=====================================  ======================================================
figure                                 routed layout of ddm64_base
=====================================  ======================================================
setup slack at 8.4268 ns               +0.435 ns (``m_axis_tready`` into the stream's output
                                       registers, behind the hold chain of its short branch)
setup slack at the ECO period          +0.154 ns; ECO exposure 0 ends, against an allowance
                                       of 2,039 instances (4 % of 50,987)
designed paths at the ECO period       SRAM read +0.882 ns, S2 to S3 broadcast +3.987 ns,
                                       S3 to S4 broadcast +4.553 ns, accumulate loop
                                       +1.638 ns
hold slack                             +0.057 ns
``clk`` insertion delay / skew         2.035 ns / 0.400 ns, 9,172 sinks; capture registers
                                       0.176 to 0.248 ns after their macro
``pclk`` insertion delay / skew        1.109 ns / 0.064 ns, 314 sinks
global route                           0 gcell edges over capacity
detailed route                         0 routing markers, 0 antenna violations
instances                              50,987
=====================================  ======================================================

14.6 Build
----------

One define, ``DDM_LAGS64``, sets the top's ``LAGS`` to 64 in ``rtl/ddm.v``, since the
bench instantiates ``ddm`` and cannot override its parameters. Without the define the
RTL gives the netlists of ``ddm`` unchanged (``make check-synth-sha256``, section
13.1). The top module stays ``ddm``, so both products carry the cell name ``ddm`` and
the same pinout (:doc:`integration`, section 13).

``design_ddm64.json`` names the RTL with the defines ``DDM_LAGS64`` and ``DDM_M1`` and
the twelve 64-lag bench runs (``+test=l64_*``), whose cases the model writes under their
own names in tests/cases/. Among them are the sustained workload that prints the drain
figure and gives the activity for power, runs that reach lag 63 and the last
corner-turn and bin words, the full-scale and saturation cases, a sub-block of 4,096
and the overrun case of section 14.1.

The same flow scripts build the derivative when make is given the product:
``make PRODUCT=ddm64`` runs every stage into ``build/ddm64/`` and writes its reports
into ``runs/ddm64/``, and ``make PRODUCT=ddm64 eco`` runs the ECO rounds of ddm64_eco.
The flow's settings that depend on the product (the outline above) stand in
``flow/config.tcl``.

15. Stepping m2: errata E1 and E2 fixed by metal only
======================================================

Stepping m2 fixes errata E1 and E2 (doc/integration.rst, section 14) in the metal layers
alone, on top of stepping m1's function, in both products (doc/interface.rst, section
9). The eight released revisions stay as released and buildable, and m2 adds five.

==============  ======================================  ==========  ====================================
revision        start database                          ``clk``     sign-off configuration, name
==============  ======================================  ==========  ====================================
base_m2         ``build/ddm/base_m1/final.odb``         8.4268 ns   ``signoff/ddm_base_m2.toml``,
                                                                    ``ddm-base-m2``
eco_m2          ``build/ddm/eco_m1/final.odb``          8.1459 ns   ``signoff/ddm_eco_m2.toml``,
                                                                    ``ddm-eco-m2``
fast_m2         ``build/ddm/fast_m1/final.odb``         7.6368 ns   ``signoff/ddm_fast_m2.toml``,
                                                                    ``ddm-fast-m2``
ddm64_base_m2   ``build/ddm64/base/final.odb``          8.4268 ns   ``signoff/ddm64_base_m2.toml``,
                                                                    ``ddm64-base-m2``
ddm64_eco_m2    ``build/ddm64/eco/final.odb``           8.1459 ns   ``signoff/ddm64_eco_m2.toml``,
                                                                    ``ddm64-eco-m2``
==============  ======================================  ==========  ====================================

15.1 RTL and reference netlists
-------------------------------

One define, ``DDM_M2``, selects the stepping and implies ``DDM_M1``. Its lines stand in
``rtl/ddm_apb.v``, ``rtl/ddm_cdc.v``, ``rtl/ddm_ctm.v`` and ``rtl/ddm.v``, and the
earlier steppings' lines stand unchanged in their ``else`` branches. Without it the RTL
gives the three released netlists, each held to its release by its sha256: the first
stepping's ``build/ddm/1_synth.v`` (release 2.0), the m1 reference
``build/ddm_m1/1_synth.v`` (release 3.0) and the derivative's ``build/ddm64/1_synth.v``
(release 4.0). With it, the same synthesis script and settings give the m2 reference
netlists ``build/ddm_m2/1_synth.v`` (``design_m2.json``) and ``build/ddm64_m2/1_synth.v``
(``design_ddm64_m2.json``, with ``DDM_LAGS64``). Each m2 design file names its bench
runs (doc/verification.rst).

15.2 Spare budget
-----------------

The fix is written for the spare cells that the start databases hold. The difference
between the m1 and m2 reference netlists was found by simulating both
(``flow/eco/m2_diff.tcl``, ``make m2-diff-REV``). No register is added or removed, so
the change needs no flip-flop in either domain. These points change their function:

==============================================  ========  =============================================
point                                           domain    cause
==============================================  ========  =============================================
``pslverr`` (port)                              ``pclk``  E2: the term ``psel & penable & ~acc_q``
every APB write enable (``wr_ok``, clock gates  ``pclk``  E2: ``err`` gains ``want_cmd_q & ~clk_up``
of the shadows, CTRL enables, command request)
``u_apb.prdata_q[0]``                           ``pclk``  ID version 0x03
the clears of ``u_cdc.u_clk_up.stage1`` and     ``pclk``  E2 at the fall of ``rst_n``:
``stage2``                                                ``rst_pclk_n & rst_clk_n`` (release 6.1)
``u_ctm.ab_lag[5:0]``                           ``clk``   E1: ``lag_rd - ab_back``
==============================================  ========  =============================================

Resynthesized, the difference is 48 cells in ``ddm`` (17 on ``clk``, 29 on ``pclk``, 2
at the port) and 47 in ``ddm64`` (release 6.1's reference netlists). Mapped by hand onto the spare classes, with nets of
equal function that the start already has taken where a query finds them, it needs the
cells of the table below. The table sets that need against the free spares of the start
databases, counted by the metal-only mode's rule. ``ddm``'s three m1 databases hold the
same set, and ``ddm64``'s eco rounds changed no spare, so one column serves each
product.

==========  ===================  ==========================  ==========================
class       needed, E1 / E2      free in ``ddm`` (clk,       free in ``ddm64`` (clk,
                                 pclk)                       pclk)
==========  ===================  ==========================  ==========================
sdfrbp_1    0 / 0                40, 1 (``spare_43_ff``)     40, 3
inv_2       3 / 2 to 4           84, 2                       90, 6
nand2_1     6 / 1 to 2           85, 4                       90, 6
nor2_1      9 / 0 to 1           85, 3                       90, 6
a21oi_1     3 / 1 to 2           41, 0                       45, 3
o21ai_1     3 / 0                43, 2                       45, 3
mux2_1      1 / 0                43, 1                       45, 3
buf_4       0 to 2 / 0           43, 2                       45, 3
==========  ===================  ==========================  ==========================

E2 is made of gates alone: two cells put ``cmd_pending | ~clk_up`` on the ``err`` gate's
CMD_PENDING input, two to four put the new term in front of the ``pslverr`` output, and
one ``nand2_1`` and one ``inv_2`` clear ``clk_up``'s synchronizer with the ``clk`` reset
as well (release 6.1).
In ``ddm`` the ID version returns to the start's own ``prdata_q[0]`` net, which frees
two of m1's cells; ``ddm64`` takes three cells for it. E1's six-bit conditional
decrement takes 25 gates from the ``clk`` groups nearest ``u_ctm``'s ``ab_lag``
registers, about five groups, since each group has one ``a21oi_1``, one ``o21ai_1`` and
two ``nor2_1``. Spare gates hold no state, so a gate of a ``clk`` group may serve the
``pclk`` side, as in stepping m1. No class is short in any start, so reach, not count,
bounds the change.

15.3 The change
---------------

``flow/eco/m2_change.tcl`` (doc/eco.rst, section 13) runs in the metal-only mode of
doc/eco.rst section 10 on each start database, with the rules of stepping m1: used
spares and pairing listed, taps on the APB inputs after their input and hold buffers,
hold cured by spare buffers or inverter pairs, antennas by metal jumpers, changed nets
on Metal1 to Metal5. ``pslverr``'s new path from ``psel`` and ``penable`` has 4 ns
between the APB's input and output delays (8 ns each of 20 ns), and its hold is read at
the fast corner.

15.4 What shows it
------------------

* bench runs of both m2 design files with the E1 abandonments, each map bit-exact with
  the model, and the reset length check with the E2 cases on both m2 RTLs, no erratum
  excepted; the same cases on the m1 RTL fail as the errata state (``make
  errata-e1-m1 errata-e2-m1``);
* coverage and mutants on both m2 RTLs;
* per revision, as in stepping m1 (section 13.3): the whole sign-off with the release
  bars, ``[frozen]`` keeping ``base_layers``, ``pins``, ``outline`` and ``clock_tree``
  against its start, equivalence with the m2 reference netlist, the own equivalence
  with the pairing list, the placed-design check with the used-spares list, scan flush,
  four-state reset, clocks, reset trees, views, the mask check (equal below Metal1 to its
  start, listing the metal and via layers that differ) and the timing check (``clk``
  within 2 % of its start, the changed ``pclk`` paths within the APB budgets).

16. Stepping lp: a low-power base of stepping m2
================================================

Stepping lp is a new base of ``ddm`` with stepping m2's function, the same at every
port in every cycle, and less power at the workload. Clock gates take the place of
holds, and the layout is made afresh in base_m2's outline and pins. ID reads 0xDD4D3003
and the errata table is stepping m2's, because software sees no difference. The lp
revisions are told apart by their views and sums. The thirteen released revisions stay
as released and buildable, and stepping lp adds the two of the table below.

========  ===============================  =========  =============================  ================
revision  start                            ``clk``    sign-off configuration, name   power goal
========  ===============================  =========  =============================  ================
base_lp   new layout from the lp RTL in    8.4268 ns  ``signoff/ddm_base_lp.toml``,  at most 42.93 mW
          base_m2's outline and pins                  ``ddm-base-lp``
eco_lp    timing ECO rounds on the routed  8.1459 ns  ``signoff/ddm_eco_lp.toml``,   at most 44.40 mW
          database of base_lp                         ``ddm-eco-lp``
========  ===============================  =========  =============================  ================

Every target of section 1 holds. Power at the workload must also be at least 10 %
below stepping m2's at the same clock in the release 5.0 run (0.9 x 47.70 mW and
0.9 x 49.33 mW), held as a ``[[goal]]`` on ``power_mw`` in each configuration. The
workload, its cases and the testbench stay as released. The savings below are estimates
made before the RTL, and the measured results are in doc/eco.rst and the README.

16.1 Power report
-----------------

``flow/power_report.py`` (``make report-power-REV``) writes runs/power/REV.txt from
sign-off's per-instance power (``power/instances.tsv``) and the layout's DEF. It counts
every instance in one class (a flip-flop is gated when its clock comes through a clock
gate) and one unit (the top-level instance in its name), and gives the array's registers
by lag and bit and the quiet ungated flip-flops. The table gives both m2 revisions by
class (runs/power/base_m2.txt, runs/power/eco_m2.txt).

================================  =======  ============  ===========
class                               cells  base_m2 (mW)  eco_m2 (mW)
================================  =======  ============  ===========
flip-flops, ungated                 4,063        23.087       23.873
flip-flops, gated                   4,075         6.982        7.222
clock tree buffers and inverters    1,382        10.225       10.572
clock gates                            26         0.050        0.052
logic                              22,489         3.775        3.905
other buffers and inverters         9,437         1.741        1.801
hold cells                            430         0.060        0.062
SRAMs                                   6         1.766        1.827
leakage of all cells                              0.013        0.013
total                             137,745        47.700       49.326
================================  =======  ============  ===========

Ungated flip-flops draw almost half of the total, nearly all of it internal power at
the clock pin (21.75 of 23.09 mW in base_m2), and the clock tree a fifth. By unit,
base_m2's array (``u_array``) draws 20.68 mW, ``u_fft`` 5.45, ``u_ctrl`` 2.04,
``u_ctm`` 1.95, ``u_nci`` 1.86 and ``u_cdc`` 0.81 mW. A gate stops both its flip-flops'
clock power and the tree's leaves below it, so every lever gates registers that hold
their value.

16.2 RTL
--------

One define, ``DDM_LP``, selects the stepping and implies ``DDM_M2`` (the block at the
top of ``rtl/ddm_ctm.v``, ``ddm_cdc.v``, ``ddm_apb.v`` and ``ddm.v``). ``design_lp.json``
names it and the twelve bench runs of ``design_m2.json``. Without it the five released
reference netlists keep their sha256 (tests/cases/synth_sha256/): the first stepping's
(release 2.0), m1's (release 3.0), ``ddm64``'s (release 4.0) and both m2 netlists
(release 5.0). With it, synthesis gives the lp reference ``build/ddm_lp/1_synth.v``.

Every change keeps each register's next state in every cycle. A ``ddm_clock_gate`` with
the register's enable, and its test enable from ``scan_en``, takes the place of a hold.
``make check-equiv-lp-m2`` proves the lp reference equal to the m2 reference
``build/ddm_m2/1_synth.v`` register to register, with clock gates taken as enables. Its
negative copies must fail (DR-41): ``negative-equiv-lp-m2`` drops ``first`` from the
upper bits' enable and ``negative-equiv-lp-m2-borrow`` drops the sign term.

Lag accumulators (``rtl/ddm_lag.v``). Section 3 of the base_m2 report gives each
lag's ``acc_i`` and ``acc_q`` as 16 ungated flip-flops at 5.44 uW each, 87.0 uW a
register, 8.35 mW for the 1,536 accumulator flip-flops of the 48 lags. Bits 8 to 15
switch 0.07 to 0.10 uW at their outputs against 0.6 to 0.9 uW for bits 2 to 5, yet take
every clock edge. Bits 15:8 of each accumulator are therefore clocked through a gate of
their own (``u_upper_gate_i``, ``u_upper_gate_q``): 96 gates for 768 flip-flops, eight
a gate, within the fanout limit of 8. The enable is ``first | (c8 ^ p[6])``, where
``c8`` is the carry out of the 8-bit sum of bits 7:0 and the sign-extended product, and
``p[6]`` is the product's sign, so that a negative product enables on a borrow. The product
is 7 bits wide, so an overflow always comes with a carry or borrow out of bits 7:0 and
needs no term of its own (DR-42). Bits 7:0, the product registers ``p_i`` and ``p_q``
and the broadcast's latency stay as they are. The enable comes from the registered
product and the lower bits, so the accumulation stays a one-cycle loop (1.36 ns of slack
at 8.1459 ns in the base's exposure record, runs/eco_exposure.txt). The saving is estimated at about 3 uW a
flip-flop net of the gate, 2.3 to 2.8 mW with the tree's leaves.

Control and the other units. The table gives the groups that load under an enable and
hold for many cycles, from the RTL read against the workload: each gate, its registers
(``act_seq/freq`` is ``act_seq`` and ``act_freq``), the enable's share of the workload's
cycles (estimated), the group's power in base_m2 and the estimated saving.

======  ==================  ============================  ===  =========================  =======  ======  ======
unit    gate                registers                     ffs  enable                      cycles  uW now  saving
======  ==================  ============================  ===  =========================  =======  ======  ======
u_ctrl  u_cg_act            act_seq/freq/phase/sublen/    114  take                       0.006 %   597.7    ~567
                            nint/pshift
u_ctrl  u_cg_desc           desc_first/last,               78  first_wr                   0.019 %   377.7    ~356
                            desc_map/seq/pshift[0..1]
u_ctrl  u_cg_period         intg, map, per_l1, per_n1,     62  epoch_now | end_int        0.021 %   309.8    ~292
                            run_bank
u_ctrl  u_cg_job            job_read/bank/first/last/      43  ~run_clear & (start_ld |   0.021 %   208.3    ~195
                            stop/acc_sat/map/seq/pshift        start_bank | start_stop)
u_ctrl  u_cg_lost           ld_first/last/acc/map/seq/     40  lost                             0   203.6    ~191
                            pshift
u_ctrl  u_cg_sub            sub, wr_sub, wr_bank           11  epoch_now | end_sub         0.61 %    44.0     ~39
u_ctm   u_cg_frame          fft_in_tag, fr_valid, fr_hi,   21  job_start |                 1.12 %    94.4     ~86
                            init_cnt, lag_fd, tail_sent        (slot_go & new_frame)
u_ctm   u_cg_read           lag_rd, ab_lag, ab_valid,      14  job_start | abandon_now |   0.93 %    65.4     ~59
                            rd_done                            (rd_any & j_rd == 15)
u_ctm   u_cg_word           j_rd                            4  job_start |                 14.6 %    21.2     ~14
                                                               (rd_any & ~abandon_now)
u_ctm   u_cg_fc             fc                              5  pipe_en                       34 %    26.4     ~12
u_nci   u_cg_held           held_map, held_seq, held_st    36  end_done & job_last &      0.011 %   179.9    ~169
                                                               ~job_stop
u_nci   u_cg_pend           pend_addr, pend_pair           11  pend_set                         0    56.9     ~52
u_nci   u_cg_pass           pass_lag, pass_m               10  (tail_in & ab_valid &        1.6 %    49.9     ~44
                                                               (job_first | job_stop))
                                                               | pass_go
u_nci   u_cg_ftag           ftag_lag, ftag_ok               7  pipe_en & pw_start          1.06 %    31.4     ~27
u_nci   u_cg_fcnt           fcnt                            5  pipe_en                       34 %    27.0     ~13
u_cdc   u_cfg_rx.u_cg_hold  u_cfg_rx.hold                 114  capture                    0.006 %   582.3    ~551
u_cdc   u_ev_tx.u_cg_hold   u_ev_tx.hold                    6  start                      0.013 %    29.7     ~26
u_cdc   u_ev_rx.u_cg_hold   u_ev_rx.hold (on pclk)          6  capture                     0.03 %    12.3     ~10
u_cdc   u_cmd_rx.u_cg_hold  u_cmd_rx.hold                   2  capture                    0.004 %     8.2      ~5
total   19 gates                                          589                                       2,926  ~2,710
======  ==================  ============================  ===  =========================  =======  ======  ======

Registers loaded in every cycle with no hold stay ungated, since gating them would
need a new enable register: the corner-turn capture registers ``cap[0..3]`` (256
flip-flops, 1.11 mW), the NCI's ``cap0`` and ``cap1`` (0.62 mW), the data and address
registers and the pipelines. So do ``u_ctrl``'s ``cnt`` (changing in 78 % of cycles),
groups of fewer than four flip-flops or of mixed enables, and every synchronizer. The
FFT's 1,544 flip-flops (5.45 mW) and the dump registers are already gated.

Flow settings. Every lp setting is chosen by revision in ``flow/config.tcl`` through
``ddm_stepping`` (``make STEPPING=lp``, which builds in build/ddm_lp), and no setting of
the released revisions changes (DR-38). The lp settings are:

* each clock gate is placed at the centre of its registers after global placement
  (``ddm_gates_by_registers``), so that only the ungated tree runs to the gate;
* the tree builder builds each gated group below its gate, as a net of its own;
* the partial blockage west of the bin macros is at 10 % density (20 %, section 12.4),
  because the first lp layouts left one gcell edge one track over at BIN1's corners.

The tree's clustering (8, the fanout limit) and trunk (three ``sg13g2_buf_16`` from the
``clk`` pin) stay, since about nine tenths of the tree's power is the switching of sink
pins and wire and the internal power of leaf buffers, which a gate stops and clustering
barely changes. Timing buffers (1.74 mW in 9,437 cells) and hold cells (0.06 mW) are
not levers. Downsizing after routing is allowed only where setup slack stays at least 0
at 8.1459 ns with the flow's margin and hold keeps 0.1 ns at both corners (DR-39), and
is estimated at a few tenths of a mW at most.

Together the levers are estimated at about 5 to 6 mW off base_m2's 47.70 mW (2.3 to
2.8 mW from the accumulators, about 2.7 mW from the 19 gates, a few tenths from
downsizing), so base_lp is expected near 42 mW. An ECO revision draws about 1.034 times
its base at the faster clock (eco_m2 against base_m2), so eco_lp is expected near
43.4 mW. base_lp aims below its bound, since at 42.93 mW eco_lp would reach 44.39 mW
before any repair cell (DR-43).

16.3 Layout
-----------

base_lp keeps base_m2's outline and pins (``[frozen]`` ``pins`` and ``outline`` against
``build/ddm/base_m2/final.def``). The macros stand where section 5 places them, the
spare groups on the grid of section 12.1, and the starting utilization is 54 %, since
the lp netlist is about the size of m2's. The ``clk`` tree meets 2.7 ns insertion and 0.6 ns
skew, and every gate's enable meets setup and hold at both corners (sign-off's slack
check times the enable pins as clock-gating checks). The ECO exposure report runs on
base_lp (runs/lp/eco_exposure.txt).

16.4 eco_lp
-----------

eco_lp is made from base_lp's routed database by timing ECO rounds under the late
change's rules, as eco is made from base (doc/eco.rst): logic, pins, macros and clock
tree frozen, no new flip-flop, at most 4 % of instances added, resized or moved, and
each round proved equivalent and signed off.

16.5 What shows it
------------------

* power reports of base_m2, eco_m2, base_lp and eco_lp with their before-and-after
  table (``make report-power-compare``, runs/power/compare.txt);
* the whole sign-off of both lp revisions with the release bars and the power goal;
* the own checks of a base for base_lp and of an ECO revision for eco_lp;
* views with their sums, and the thirteen released revisions' sums unchanged;
* ``make check-equiv-lp-m2`` with its two negative copies;
* the bench runs of ``design_lp.json``, coverage and mutants on the lp RTL;
* CI with the lp function set in place of ``ddm``'s m2 set (DR-40), while ``make
  signoff`` keeps the m2 set.

Each release signs off all fifteen revisions from one ``make signoff RELEASE=1``.
