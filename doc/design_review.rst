.. ---------------------------------------------------------------------------
.. doc/design_review.rst: findings of both reviews of the plan
.. ---------------------------------------------------------------------------

=========================================
Ledbury-DDM: review findings of the plan
=========================================

1. Scope
========

Two reviews of the plan against the block's requirements, by reading. The first gave
the findings DR-1 to DR-11: ordinary operation, limits, errors and mode changes, and
the budgets. The second gave four cases, items 1 to 4, at the meeting points of
overrun, map labels and the resets of the two domains; doc/verification.rst calls them
cases A to D. A third review, of the second base with spare cells (doc/plan.rst,
section 12), gave DR-12 to DR-16, a fourth, of stepping m1 (doc/plan.rst, section
13), gave DR-17 to DR-20, and a fifth, of the 64-lag derivative ``ddm64`` (doc/plan.rst,
section 14), gave DR-21 to DR-25. The reading for release 4.0 gave DR-26 to DR-31, that
of stepping m2 (doc/plan.rst, section 15) DR-32 to DR-36 with DR-37 from its release
run, and that of stepping lp (doc/plan.rst, section 16) DR-38 to DR-43 (section 10).
Every fix is in the plan (doc/plan.rst), the design or the flow; no requirement was
eased.

2. Severity
===========

Each finding has one of three grades:

* high: wrong maps, a hang, or a missed exit criterion in ordinary operation;
* medium: wrong data or a lost event only after a reset of one domain, an overrun or
  another rare event, or a target missed without harm to the function;
* low: a gap in the checks or in the hand-off, with no wrong data and no target missed.

3. Findings and their coverage
==============================

The table gives, for each finding, the failing case, its grade, the fix, and the test
or run that covers it. Bench runs are the ``+test=`` runs of design.json with their
cases in tests/cases/; "base sign-off" is the whole sign-off of the base at commit
bd2d2d6 (runs/signoff_base.txt), in which all 11 bench runs pass.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - id
     - failing case
     - grade
     - fix
     - test or run that covers it
   * - DR-1
     - The drain used the live configuration and period state, one integration late:
       a power shift changed in period p scaled map p's last integration wrongly, and
       every map held the previous period's last integration.
     - high
     - A descriptor per corner-turn bank (power shift, first and last of period, map
       number, configuration sequence number, accumulator clamp); the drain uses only
       it (``ddm_ctrl``, ``ddm_ctm``, ``ddm_nci``).
     - bench ``dr1_config`` (power shift and integration count changed between
       periods, bin for bin against the model); base sign-off.
   * - DR-2
     - The first map after start was read from unwritten memory, and the last map
       before stop was never sent.
     - high
     - Map-held flag cleared by reset and start; the first period writes without
       streaming; a stop ends with a pass that streams the held map before idle.
     - bench ``dr2_startstop``; base sign-off.
   * - DR-3
     - A stall on ``m_axis_tready`` could hang the block with a receiver that waits
       for TVALID.
     - high
     - TVALID is FIFO not empty; TREADY only pops the FIFO; a registered almost-full
       flag stalls the drain (``ddm_axis``).
     - bench ``dr3_tready``; stream assertions in every bench run; base sign-off.
   * - DR-4
     - A settings change written as several registers could straddle a period
       boundary and give a valid-marked map of near zeros.
     - medium
     - Shadow registers and APPLY; one bundle by four-phase request and acknowledge,
       taken at the next period start; its sequence number in the descriptor and in
       the status beat.
     - bench ``dr4_apply``; base sign-off.
   * - DR-5
     - Doppler bins would have streamed in bit-reversed order within each lag.
     - high
     - Corner-turn words hold sub-blocks s and s+16 and are read in bit-reversed
       address order, so the FFT's output and the stream are in natural order.
     - bench ``dr5_tone``; tests/test_model_doppler.py; base sign-off.
   * - DR-6
     - A reset of one domain broke the toggle crossings: idle with enable 1 after
       ``rst_n`` alone, false events after ``presetn`` alone.
     - medium
     - Four-phase crossings; each half cleared synchronously from the other reset's
       synchronized copy; the applied set reloaded when the ``clk`` side leaves reset
       (doc/crossings.rst).
     - bench ``dr6_resets``; tests/unit/apb; base sign-off.
   * - DR-7
     - An overrun broke the single-port rule of the corner-turn macros and had no
       recovery.
     - medium
     - Dump writes win; the drain abandons the bank; OVERRUN and ``irq``; the frame
       is completed by a pass; the next bank is drained normally.
     - bench ``dr7_overrun``; the ``ddm_sram`` assertion in every bench run; base
       sign-off.
   * - DR-8
     - The ECO's 4 % allowance was not protected: about 840 endpoints would have
       failed at 8.146 ns.
     - high
     - Synthesis and placement repair with a setup margin that reaches 8.146 ns; an
       exposure report on every base layout.
     - runs/6_place_timing.txt and runs/10_route_timing.txt (0 endpoints under
       0.281 ns); runs/records/eco_round1.rst (0 instances changed).
   * - DR-9
     - Upright bin macros could not be powered (Metal4 stripes parallel to the Metal5
       straps) or reached (pins under a Metal3 obstruction).
     - high
     - No macro rotated; BIN0 and BIN1 a mirrored pair facing a horizontal channel;
       Metal5 straps of each net over each macro's VDD! band.
     - runs/pdn.txt; base sign-off grid, macros and ir (drop 0.066 %);
       runs/records/routing.rst (no overflow, 0 markers).
   * - DR-10
     - The cell estimate was low: about 37,000 to 40,000 placed cells at 64 lags
       against about 32,000.
     - medium
     - Radix-2-squared FFT with one general multiplier; w and 3w once per broadcast
       copy; count at the first synthesis, then ``LAGS`` within 48 to 64.
     - runs/records/lags_choice.rst (``LAGS`` = 48); doc/plan.rst section 10. The
       target is not met: 44,285 placed cells at the smallest allowed ``LAGS``.
   * - DR-11
     - AXI budgets counted from the mean register arrival loosened the outputs by the
       insertion delay.
     - high
     - Every interface budget counts from its clock's pin edge (locked,
       ``against = "pin"``).
     - base sign-off sdc and slack on the ports.
   * - item 1
     - Overrun in a period's first integration: lags not yet replaced would keep map
       p's bins, and map p+1 would contain them unmarked.
     - medium
     - The pass that completes map p's frame writes zero into every bin that the
       abandoned integration had not replaced; the overrun mark goes with map p+1.
     - bench ``dr7_overrun`` (NINT 3, abandon at a split lag; each lag of the next map
       compared with and without the lost integration; both status beats).
   * - item 2
     - Labels of a streamed map taken from the bank being drained would give map p the
       number and configuration of period p+1.
     - high
     - A held-map record (map number, configuration sequence number, status) copied
       when a period's last bank is drained or abandoned; every frame labelled from it.
     - bench ``dr1_config`` (a CFG_SEQ per period, every status beat checked,
       including the stop pass's).
   * - item 3
     - A ``clk``-only reset would reload the shadow registers, a set never applied.
     - medium
     - The ``pclk`` side keeps an applied copy, loaded only by APPLY; every bundle,
       the reload included, is sent from it.
     - bench ``dr6_resets`` (a shadow written without APPLY before ``rst_n``);
       tests/unit/apb.
   * - item 4
     - An asynchronous clear of one half of a crossing could give a false command or
       a torn bundle in the running domain.
     - medium
     - Synchronous clear from a synchronized copy of the other reset; four-phase
       requests; a capture acted on only if that copy stays inactive for three cycles.
     - bench ``dr6_resets`` and tests/unit/apb for the protocol; the uneven fall of
       the cleared flip-flops is not simulated (RTL simulation clears them together)
       and rests on the structure, which sign-off's crossings check reads.

4. Smaller corrections
======================

Two budget figures of the plan were corrected by the first review, without a
finding of their own. The SRAM read path has about 0.65 ns of slack at 8.146 ns, not
1.0 ns, so its capture registers are clocked no earlier than their macro
(runs/10_route_clocks.txt checks it). SRAM input hold of 0.85 to 1.05 ns at the slow
corner needs delay cells on about 840 macro inputs (runs/records/hold_repair.rst).

5. Findings on the second base
==============================

The third review read the plan of the second base (spare cells, held reset trees,
metal-only changes, committed views). Its findings are in the flow and the project's
checks; the table names the run or test that shows each fix. "Release 2.0 run" is the
clean ``make signoff`` of the release (runs/records/signoff_release_2_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - id
     - failing case
     - grade
     - fix
     - test or run that covers it
   * - DR-12
     - Spare inputs on the shared tie cells stopped the place stage: the shared-tie
       stage refuses an inverter on a tie net and takes a buffer on one for a constant
       buffer, and every group holds inverters and a buffer.
     - high
     - Spares have tie cells of their own (``spare_tie_*``, at most 8 loads);
       ``flow/ties.tcl`` leaves ``spare_*`` ties and their loads alone.
     - the place stage of the second base (runs/cell_growth.txt: 630 spare cells from
       the spare stage to routing); ``make check-placed`` (every cell of the 45 groups,
       logic inputs on the group's ties, outputs open) and its negative test.
   * - DR-13
     - The project's own equivalence check refused the spare flip-flops (no partner in
       the synthesized netlist, read only by the next scan input), so the clock-tree
       equivalence and every round's equivalence would fail.
     - high
     - The check accepts registers that nothing reads in functional mode only under
       the name ``spare_*`` (tools/equiv/spares.py), and its pass line counts them.
     - ``make equiv-cts`` and each round's equivalence stage pass with 45 spare
       registers; ``make negative-equiv`` fails a spare flip-flop read by a
       functional gate, a spare gate wired into a functional net and an unread
       register not named ``spare_*``.
   * - DR-14
     - Committed views under sign-off's rebuilt check had nothing to compare with:
       nothing in ``make signoff`` built the views.
     - medium
     - ``make signoff`` builds the base, the rounds and the views before the whole
       sign-offs; ``make views-commit`` renews the committed views (views/) whenever
       a layout changes.
     - sign-off's rebuilt check in all three revisions of the release 2.0 run.
   * - DR-15
     - All spare flip-flops on ``clk`` with their resets tied off could not become a
       status bit of the ``pclk`` register file, nor hold a known value after reset.
     - medium
     - Spare flip-flops in the APB area on ``pclk`` (2 of 45), the others on ungated
       ``clk`` leaves; each sink of its tree from the tree's build, ``RESET_B`` on its
       domain's reset tree, D tied low, stitched into its domain's chains.
     - clock checks, scan flush and four-state reset check of each revision, which
       include the spare flip-flops; the reset report (850 ``clk`` and 302 ``pclk``
       reset pins); the metal-only trial.
   * - DR-16
     - The metal-only trial aimed at paths with no long net: the fast grade's worst
       paths are SRAM reads into capture registers beside the pins.
     - medium
     - The trial buffers a net longer than 150 um of a weak driver on a path under
       0.25 ns at 7.6368 ns, away from the SRAM read nets, from the second base's
       routed database.
     - ``make trial`` (runs/records/metal_trial.rst): the path's slack before and
       after, and the trial's sign-off (frozen with ``base_layers``, ``pins``,
       ``outline``, ``clock_tree`` and ``logic``; slack; electrical; routing;
       antenna) and equivalence.

6. Findings on stepping m1
==========================

A fourth review read the plan of stepping m1 (:doc:`plan`, section 13): one functional
change, CTRL bit 12 ``IE_BINSAT`` and ID version 0x02, made in the metal layers alone
on the base, eco and fast revisions with the spare cells of section 5. Its findings are
in the project's checks, the sign-off configurations and the metal-only mode; the
table names the run or test that shows each fix. "Release 3.0 run" is the clean ``make
signoff`` of the release (runs/records/signoff_release_3_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - id
     - failing case
     - grade
     - fix
     - test or run that covers it
   * - DR-17
     - The own equivalence could not pair the used spare flip-flop: on base_m1 the
       spare's Q feeds the ``prdata_q[12]`` and ``irq_q`` cones, so the spare proof
       counts reads and fails, and the netlist check pairs registers by name, leaving
       ``spare_G_ff`` and the m1 register one-sided; a metal-only change cannot rename
       the instance.
     - high
     - Each m1 revision gives a pairing list (the used spare = the m1 register),
       written by the change script; only listed spares are exempt from the unread
       rule and are paired by the list.
     - ``make check-equiv-m1-REV`` on base_m1, eco_m1 and fast_m1: 44 spare registers
       unread, 1 paired by list (``spare_44_ff`` = ``u_apb.ie_binsat``), equivalent to
       build/ddm_m1/1_synth.v and the m1 RTL; ``make negative-equiv-m1-unlisted`` (an
       unlisted spare read fails) and ``make negative-equiv-m1-golden`` (base_m1
       against the first stepping's netlist fails); release 3.0 run.
   * - DR-18
     - The placed-design check would fail on every m1 revision: it requires every
       spare's logic inputs and D on its group's ties and every output open, which
       the used spares no longer are.
     - medium
     - The change script writes its list of used spares; the check holds the
       tie-and-open rule for every other spare and requires the used ones to be
       exactly the listed ones.
     - ``make check-placed-m1-REV`` on the three m1 revisions (the 13 spare cells of
       ``m1_spares.txt`` used as listed, every other spare tied and open);
       ``make negative-placed-m1`` (an unlisted spare off its tie and a listed spare
       still tied both fail); release 3.0 run.
   * - DR-19
     - Sign-off could not be pointed at the m1 reference netlist or design file:
       ``signoff/common.toml`` fixed ``design`` and ``[files] synth`` for all
       revisions, and an included file cannot be overridden.
     - high
     - ``design`` and ``synth`` stand in each revision's own configuration, the first
       stepping's three keeping design.json and build/ddm/1_synth.v; the m1
       configurations name design_m1.json and build/ddm_m1/1_synth.v.
     - ``signoff validate`` on all six configurations; the whole sign-offs of the six
       revisions in the release 3.0 run, the first stepping's with their record
       check unchanged.
   * - DR-20
     - The metal-only mode never counted a spare flip-flop as free: every spare
       flip-flop's Q drives the next scan data pin and its CLK, RESET_B, SCE and SCD
       are connected, while the mode wanted every input tied and no output on a net.
     - medium
     - A flip-flop is free when D is on its tie and Q reaches only the next scan data
       pin; taking it moves D alone, and the mode checks afterwards that CLK,
       RESET_B, SCE, SCD and the scan link are unchanged.
     - ``make m1-base``, ``m1-eco``, ``m1-fast``: the change takes the ``pclk`` spare
       ``spare_44_ff`` and its report finds all 45 spare flip-flops with their start's
       CLK, RESET_B, SCE and SCD nets and scan link; ``make negative-m1-scd`` (the
       used spare's SCD moved) is refused with no database written; scan flush of the
       m1 revisions (9 of 9 chains).

7. Findings on the derivative ddm64
===================================

A fifth review read the plan of the derivative ``ddm64`` (:doc:`plan`, section 14):
stepping m1's function with 64 lags, laid out afresh in its own outline beside ``ddm``.
It worked cases through the testbench, the design files, the sign-off configurations,
the address maps, the bin unit's overrun pass, the floorplan and CI. Its findings are in
the testbench, the interface, CI, the sign-off configurations and the integration
notes; the table names the run or test that shows each fix.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - id
     - failing case
     - grade
     - fix
     - test or run that covers it
   * - DR-21
     - No derivative run could print the drain figure. The bench printed ``FIGURE
       drain_cycles`` only in the run named ``workload``, whose case is the 48-lag one,
       so neither derivative sign-off got ``bench_drain_cycles`` and the locked drain
       goal failed; renaming the 64-lag case would have taken the figure from ``ddm``.
     - high
     - The bench's one change: its 64-lag workload run prints the figure as well.
     - bench run ``l64_workload`` prints the figure; ``bench_drain_cycles`` of the
       ddm64-base and ddm64-eco sign-offs at most 2,150; ``ddm``'s six revisions keep
       their figure.
   * - DR-22
     - At 64 lags one lost integration can cost the next map too. With one integration
       a period and a sub-block of 128, a lost integration is followed by the read-only
       pass of the held map (2,048 cycles from lag 0) and the next bank's drain (about
       2,100 cycles), while that bank is rewritten 4,096 cycles after the loss, so the
       next map is flagged although the receiver kept up. At 48 lags about 1,000 cycles
       are left over.
     - high
     - None in the RTL, which ``ddm`` shares and which needs the stream stalled beyond
       its allowed slack for the case; the interface states the case and the shortest
       sub-block at which one loss costs one map.
     - doc/interface.rst, section 8.1; bench run ``l64_overrun`` (one integration a
       period, one lost integration at a sub-block on each side of the bound, each
       map's flag as the interface states).
   * - DR-23
     - CI would not check the derivative as it checks ``ddm``: with only its design,
       bench and early check, its coverage and mutants, its flow through global
       placement with the equivalence proof, and the floorplan and scan script were
       left out.
     - low
     - CI runs all of these for ``ddm64`` as well, within the 20-minute aim.
     - a clean dry run of ``.ci/run`` with an empty HOME; its time is in the README.
   * - DR-24
     - The drop analysis's feed points were ``ddm``'s: ``signoff/common.toml`` held them
       at ``ddm``'s TopMetal1 straps (x from 59.08 to 2,024.68 um), an included file
       cannot be overridden, and the derivative's die is wider, so its eastmost straps
       would have had no feed point.
     - low
     - The feed points are generated for each level (``make power-sources``) into its
       own file, ``signoff/ddm_supply.toml`` and ``signoff/ddm64_supply.toml`` (420
       points a net over ``ddm64``'s 28 straps of each net), which each level's
       configurations include.
     - sign-off ir of ddm64-base and ddm64-eco with a feed point over every strap;
       ``ddm``'s six revisions unchanged.
   * - DR-25
     - Two different layouts carry the cell name ``ddm``: the netlist, LEF macro,
       Liberty cell and GDS top cell of the derivative are ``ddm`` too, with another
       footprint and other pin positions, so a library that held both would clash.
     - low
     - None in the name, which the RTL's top module and the testbench fix; the
       integration notes say that the products share the cell name and pinout and
       differ in outline and in the ID's lag byte, so a chip library holds one of
       them; each product's views stand in folders of their own
       (``views/ddm64_base/``, ``views/ddm64_eco/``).
     - doc/integration.rst, section 13; the views check of each derivative revision
       reads the outline in its LEF (check ``outline``).

Checked and held on reading: the corner-turn and bin address maps reach lag 63 and word
511; each dump chain is 32 lags long; ID 0xDD4D4002 and frames of 1,025 beats; the
largest 64-lag case fits the bench's arrays; the drain of about 2,100 cycles against the
limit of 2,150; an outline near 2,109 x 1,513 um and about 50,800 placed cells against
the ceiling of 64,000.

8. Findings for release 4.0
===========================

A reading of commit ce29d0e, the derivative's first signed-off state, looked at what a
release of both products needs beyond the layouts: the locked limits, the committed
views, CI, the kit paths, the README and the errata. Its findings are in the lock, the
views, CI, the flow's configuration and the documents; the last row was found while
the layouts were rebuilt for it. No layout changes in the release.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - id
     - failing case
     - grade
     - fix
     - test or run that covers it
   * - DR-26
     - The derivative's die area was fixed in ``flow/config.tcl`` but bounded by no
       locked limit, so a later outline could grow unseen.
     - medium
     - The lock holds ``die_area_um2`` at most 3,190,000 um2 as a goal of ``ddm64``;
       the copy is taken in.
     - sign-off's lock and goals items in ddm64-base and ddm64-eco of the release run.
   * - DR-27
     - views/ held eight routed netlists (about 69 MB of 84 MB), against the
       requirements' list of what is not committed.
     - medium
     - The netlist is built by ``make views`` and stands in ``sha256.txt`` beside the
       GDS and SPEF sums; the views' ``sums`` check holds that file to the built files.
     - sign-off's rebuilt check in all eight revisions; views negative cases
       ``netlist_changed`` and ``sums_no_netlist``.
   * - DR-28
     - CI linked build/ to one fixed folder, so a second run started from the first
       one's results, and a failed package install was ignored.
     - medium
     - Each CI run builds in a new empty folder under /var/cache; an install that fails
       fails the run.
     - a clean dry run of ``.ci/run`` with an empty HOME; a run with an install that
       fails exits with its status.
   * - DR-29
     - ``flow/config.tcl`` named the kit's and the flow platforms' folders literally,
       while the bench and sign-off took ``PDK_ROOT`` and ``FLOW_HOME``; the committed
       sign-off excerpts and reset reports named folders of one machine.
     - low
     - The flow takes both from the environment with the same defaults; the excerpts
       and the reset reports name files relative to the project.
     - all eight layouts rebuilt with the same GDS sha256; synthesis and floorplan
       with the kit behind other paths gave the same netlist and DEF; a model test of
       the excerpt's paths.
   * - DR-30
     - The two defects of the frozen RTL found by the derivative's bench work stood in
       the interface alone, not as errata for the chip's integrator.
     - medium
     - doc/integration.rst, section 14, gives errata E1 and E2 with condition, what the
       ports and the map show, how software recognizes each and what it does.
     - none: no RTL change in the release; the bench keeps its stalls away from E1's
       phase, and the reset length check holds the block to E2's recovery times.
   * - DR-31
     - A rerun ECO round, m1 change or trial deleted its downstream results
       (equivalence, round sign-off, stream) while make had already read their dates,
       so a round whose output did not change left its sign-off without an
       equivalence result ("input round1.equiv is missing").
     - low
     - The rules leave the downstream results in place; their content stamps decide
       whether they run again.
     - ``make PRODUCT=ddm64 build/ddm64/eco/final.gds`` after the flow's configuration
       changed: the round, its equivalence and sign-off ran and the GDS kept its sum.

9. Findings on stepping m2
==========================

A reading of the stepping's plan against the requirements and the released design (the
APB, crossing, synchronizer and corner-turn RTL, the interface's sections on
abandonment, registers and resets, the errata, the spare inventory and the sign-off
configurations) gave DR-32 to DR-36, and the first clean release run DR-37. Each fix
stands in the stepping as built.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - id
     - failing case
     - grade
     - fix
     - test or run that covers it
   * - DR-32
     - A wait-state window after ``presetn`` needs two ``pclk`` state bits on the
       ``pclk`` reset tree, and ``ddm``'s m1 databases hold one free ``pclk`` spare
       flip-flop (``spare_43_ff``).
     - serious
     - No wait states: E2's fix is made of gates alone (refusal by ``pslverr``), and
       RUNNING's two-edge rebuild after ``presetn`` is a stated limit
       (doc/interface.rst, section 9.2, limit 1).
     - the m1 to m2 netlist difference counted by class and domain (doc/plan.rst,
       section 15.2); a STATUS read set up at each edge after ``presetn`` rises in the
       reset length check of both m2 products.
   * - DR-33
     - A START or STOP whose access phase ends at the first or second ``pclk`` edge
       after ``rst_n`` falls is accepted with PSLVERR 0 and lost, since ``clk_up`` reads
       1 for two more ``pclk`` edges.
     - serious
     - Closed in release 6.1: the ``clk`` reset also clears ``clk_up``'s synchronizer, in
       the m2 revisions by a spare ``nand2_1`` and ``inv_2`` in the metal layers
       (doc/eco.rst, section 13.2), so the command is refused from the first edge after
       the fall (doc/interface.rst, section 9.2).
     - the E2 check's eight cases at the fall and its sweep, the reset length check with
       START and STOP ending in every cycle from three before ``rst_n`` falls to the end
       of its recovery, on both m2 products; the E2 negative test with the clear cut.
   * - DR-34
     - A sign-off ``[[allow]]`` entry that m2 leaves matching nothing fails the
       structure check of every m2 revision, and an included file cannot be
       overridden.
     - serious
     - ``pready`` stays tied to 1, so its entry still matches; every entry of
       ``signoff/common.toml`` was checked against the m2 netlists, and one that m2
       left idle would move into the configurations that need it.
     - ``signoff validate`` on all thirteen configurations; the structure check in the
       whole sign-off of every revision of the release run.
   * - DR-35
     - Holding ``pready`` low while ``presetn`` is low would hang the system bus where
       software drives ``presetn`` from a register bit, and other slaves behind the
       bridge with it.
     - serious
     - ``pready`` stays 1; a transfer whose setup phase falls while the register block
       is in reset completes with ``pslverr`` 1 and no effect.
     - a reset length case holding ``presetn`` low for more than 1 us with a transfer
       started inside it, completing with ``pslverr`` 1, on both m2 products.
   * - DR-36
     - The corner-turn read runs one word ahead of the feed, so a fix keyed on the read
       position (split = read lag - 1) gives lag 63 at lag 0 in a 6-bit field, and
       cases on a lag's second word test nothing new.
     - serious
     - The split lag follows the feed (doc/interface.rst, section 9.1): the read lag
       less one only from the read of a lag's word 15 to the slot that takes it, and
       never at lag 0.
     - bench runs of both m2 design files with abandonments during lag 0's prefetch,
       on the slot cycle of word 15, on the cycle after it, mid-lag and in the last
       lag, for a period's first and a later integration, each map bit-exact with the
       model.
   * - DR-37
     - The m2 rules stamped the reference netlists' content before making them, so
       ``make m2`` stopped in an empty build folder ("input build/ddm_m2/1_synth.v is
       missing"); the first clean release run met it, since every earlier build had
       the netlists already.
     - serious
     - The difference's and the change's stamps name both reference netlists as
       prerequisites (commit 7e3aa7c).
     - the release 5.0 run from an empty build folder, which made all five m2
       layouts with the GDS sums of the committed views.

10. Findings on stepping lp
===========================

A reading of the stepping's plan (doc/plan.rst, section 16) against the requirements and
the released design (the plan, the lag and array RTL, the FFT, corner-turn and NCI RTL,
the flow's clock-tree and configuration scripts, the ECO exposure record, the sign-off
configurations and the cell library) gave DR-38 to DR-43. Each fix stands in the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - id
     - failing case
     - grade
     - fix
     - test or run that covers it
   * - DR-38
     - The tree's trunk cell and buffer list (``flow/cts.tcl``) and the hold margin
       (``flow/config.tcl``) serve every revision of both products. Changed for lp, they
       would lay out base, eco, fast, the m1 and m2 revisions and ``ddm64`` anew in
       ``make signoff``, so all thirteen would fail their views' rebuilt checks or,
       with the views renewed, replace layouts that release 5.0 kept byte for byte.
     - serious
     - Every lp setting is chosen by revision in ``flow/config.tcl`` under
       ``ddm_stepping`` (``make STEPPING=lp``), and the released revisions' settings
       stay as they are.
     - the views checks of the release run, with the GDS, netlist and SPEF sums of the
       thirteen released revisions unchanged.
   * - DR-39
     - Downsizing after routing against the base period would push cones below the
       0.2809 ns that eco's repairs keep at the base period, with ``base_m2``'s hold at
       +0.0075 ns. Each such cone is a change that ``eco_lp`` must undo with the tree
       and registers frozen, for little power, since logic draws 3.8 mW and hold cells
       0.06 mW.
     - serious
     - Downsizing only where setup slack stays at least 0 at 8.1459 ns with the flow's
       margin and hold keeps 0.1 ns at both corners. Hold cells are not a lever.
     - the ECO exposure report on ``base_lp`` (runs/lp/eco_exposure.txt); ``eco_lp``'s
       change count and its hold at both corners in its sign-off.
   * - DR-40
     - CI's clean dry run takes 1,105 s of its 1,200 s aim, and each product's
       function set (bench, coverage, mutants) costs more than 100 s. An lp set beside
       ``ddm``'s m2 set, with lp's early flow and proof, would take CI over its aim.
     - serious
     - CI runs the lp function set in place of ``ddm``'s m2 set. Both m2 reference
       netlists stay held by sha256, and the lp-to-m2 equivalence shows that the lp RTL
       has m2's function. ``make signoff`` keeps the m2 set.
     - a clean dry run of ``.ci/run`` with an empty HOME, its time in the README.
   * - DR-41
     - A negative test that ties an enable to a constant proves little. Tied to 1 the
       netlist stays equivalent, and tied to 0 it fails at once.
     - minor
     - Each negative copy drops one term of the upper bits' enable, the fault that the
       proof exists to catch.
     - ``make negative-equiv-lp-m2`` (drops ``first``) and ``make
       negative-equiv-lp-m2-borrow`` (drops the sign term), the proof failing on each.
   * - DR-42
     - A saturation term in the upper bits' enable adds a cone and a mutant for
       nothing. With the split at bit 8 and a 7-bit product, an overflow always comes
       with a carry or borrow out of bits 7:0, and the clamp leaves the upper bits as
       they were.
     - minor
     - The plan states the split (bits 15:8 gated) and the enable, ``first`` or a carry
       or borrow out of bits 7:0.
     - ``make check-equiv-lp-m2``, register to register against the m2 reference
       netlist.
   * - DR-43
     - At eco's power ratio to its base (1.034), ``base_lp`` at its bound of 42.93 mW
       gives ``eco_lp`` 44.39 mW at 8.1459 ns against 44.40 mW, before any repair cell.
     - minor
     - ``base_lp`` aims below its bound (about 42 mW) with room for ``eco_lp``'s
       repairs, and both bounds stay.
     - the ``power_mw`` goals of both lp sign-offs.

Held on reading: the accumulation loop keeps 1.36 ns of slack at 8.1459 ns in the base's
exposure record, so the new enables, taken from the registered product and the lower
bits, do not put it at risk. Holding the upper bits when no carry, borrow or ``first``
occurs is an arithmetic identity, so register-to-register equivalence with clock gates
taken as enables can prove the change.
