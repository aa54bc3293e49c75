# Ledbury-DDM

Ledbury-DDM is the delay-Doppler map correlator of a spaceborne GNSS reflectometry
receiver, implemented in IHP SG13G2. It takes one 2-bit I/Q sample and one code
replica chip a cycle from the nadir front end, wipes off the carrier with a 32-bit
NCO, correlates 48 code lags (accumulate-and-dump over sub-blocks of 128 to 4,096
samples), turns the dumps through a ping-pong corner-turn memory, forms 32 Doppler
bins per lag with a streaming 32-point FFT, accumulates their power noncoherently
into 32-bit bins, and streams each map on a 64-bit AXI4-Stream master. An APB
register file on its own clock sets the NCO, the sub-block length and the integration
count. Six 512 x 64 SRAMs hold the corner turn (four) and the bins (two). Six
revisions are delivered: base at 118.668 MHz, eco at 122.76 MHz and the speed grade
fast at 130.944 MHz, the last two made from the routed base by timing ECO rounds; and
stepping m1 of each (base_m1, eco_m1, fast_m1), one functional change (CTRL bit 12
`IE_BINSAT`, ID version 0x02) made in the metal layers alone with the base's spare
cells. Beside it stands the derivative `ddm64`, the full 64-lag map in its own outline
(doc/plan.rst, section 14): `ddm64_base` at 118.668 MHz and `ddm64_eco` at 122.76 MHz.

<img src="runs/layout.png" alt="routed base layout" width="480">

The picture is the routed base layout (runs/layout.png): the correlator array in the
west band, the corner-turn macros CT0 to CT3 on the south and north edges, the bin
macros BIN0 and BIN1 facing each other across the stream channel on the east edge.

## Targets and measured results

Release 3.0 adds stepping m1 (doc/plan.rst, section 13; doc/interface.rst, section 7)
beside the first stepping's three revisions, and raises the fast grade's margin by a
second ECO round (doc/eco.rst, section 7.7). Base and eco keep release 2.0's layouts,
views and figures; fast keeps release 2.0's base layers and adds round 2's seven gate
sizes. Every 3.0 figure below comes from the release 3.0 run: `make signoff RELEASE=1`
on a clean checkout of commit 377eb2c, whole sign-offs of all six revisions with the
release bars, 67 of 67 results passed in 111 minutes
(runs/records/signoff_release_3_0.rst, runs/signoff_summary.txt, runs/signoff_REV.txt,
runs/reset_trees.txt); the whole sign-offs with `--record` of the same layouts before it
gave the same figures (runs/records/fast_round2.rst, runs/records/stepping_m1.rst). The
figure in brackets is release 2.0's
(commit da597a9, runs/records/signoff_release_2_0.rst), the last release before m1.
Sign-off means the machine's `signoff` command; "own check" means the project's own
scripts that `make signoff` runs as well (doc/signoff.rst).

### First stepping: base, eco, fast

| target | limit | base (118.668 MHz) | eco (122.76 MHz) | fast (130.944 MHz) | source |
|---|---|---|---|---|---|
| sample clock, slow corner with OCV | 8.4268 / 8.1459 / 7.6368 ns | setup slack +0.902 ns (+0.902) | +0.621 ns (+0.621) | +0.315 ns (+0.112) | sign-off slack |
| hold, slow and fast corners | 50 ps uncertainty | +0.047 ns at the fast corner (+0.047) | +0.047 ns (+0.047) | +0.047 ns (+0.047) | sign-off slack |
| APB clock | 50 MHz, asynchronous | met (met) | met (met) | met (met) | sign-off slack, constrained |
| scan shift | 25 MHz, both clocks | met (met) | met (met) | met (met) | sign-off slack (mode shift) |
| port budgets | 4.1 / 3.3 / 8 ns from the clock pin | held (held) | held (held) | held (held) | sign-off sdc |
| pclk reset through the clear of `u_apb.ap_*` into `u_cfg_rx.hold` | 8.0 ns bound (doc/crossings.rst, section 7) | +5.648 ns slow, +7.086 ns fast (the same) | the same | the same | sign-off slack, functional mode |
| clock insertion / skew, every clk and pclk sink incl. SRAM pins | 2.7 ns / 0.6 ns | clk 1.826 / 0.415 ns; pclk 0.777 / 0.065 ns (the same) | the same tree | the same tree | own check check-clocks |
| reset trees: cells to a pin, latest release after the synchronizer (slow) | at most 6 cells, 3.0 ns | clk reset 4 cells, 2.242 ns; pclk reset 3 cells, 1.049 ns (the same) | the same trees | the same trees | runs/reset_trees.txt (make report-resets) |
| reset release: recovery / removal | met at every corner; recovery not below release 1.1's | clk reset +5.211 / +0.457 ns (the same) | +4.930 / +0.457 ns (the same) | +4.420 / +0.455 ns (+4.421 / +0.457) | sign-off slack; make report-resets |
| starting utilization, outline | 54 % at about 1.4:1 | 54.21 % with the spares, die 2033.28 x 1459.08 um (1.394:1), fixed since the RTL freeze; 60.3 % after routing | same die | same die | own check check-floorplan |
| static IR drop | 3 % per rail | 0.061 % (0.061 %) | 0.063 % (0.063 %) | 0.067 % (0.067 %) | sign-off ir |
| layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | held | held | held | sign-off routing, own check check-placed |
| size | about 32,000 cells (estimate); corrected plan 31,665 synthesized at LAGS = 48 (doc/plan.rst, section 10) | 36,663 synthesized, 43,466 placed incl. 630 spare cells (the same) | 43,466 | 43,468 | sign-off size, placement |
| spare cells | a group on a staggered grid, about 1 % of the cell area | 45 groups of 11 cells and 3 tie cells, 0.97 % of the placed cell area; 43 flip-flops on clk, 2 on pclk | the same | the same | own check check-placed, runs/spares.txt |
| drain of an integration | at most 2,150 cycles | 1,585 cycles | 1,585 | 1,585 | sign-off goals |
| ECO changes | at most 4 % of instances; no new flip-flop; logic, pins, macros, tree frozen | | 0 added, resized, moved or removed (the same) | 2 added, 7 resized, 0 moved or removed (0.0207 %; 2 added, 0.0046 %), 24 nets routed again | sign-off frozen, goals |
| ECO rounds proved equivalent | to the synthesized netlist and the RTL | | round 1: equivalent | rounds 1 and 2: equivalent | equivalence stage of each round |
| committed views | equal to a fresh build | rebuilt 8 of 8 | rebuilt 8 of 8 | rebuilt 8 of 8 | sign-off rebuilt |
| function | the bench against the bit-exact model | 12 runs pass; coverage and mutants above their bars | same | same | sign-off bench, coverage, mutants |

Power at the workload: 47.7 mW in base, 49.3 mW in eco, 52.6 mW in fast (the same in
release 2.0), sign-off power.

### Stepping m1: base_m1, eco_m1, fast_m1

Each m1 revision is its start's routed database with the metal-only change of
flow/eco/m1_change.tcl (doc/eco.rst, section 11): 13 spare cells of groups 33, 34, 43
and 44 rewired (`spare_44_ff`, on `pclk`, holds IE_BINSAT), 26 nets routed again, 5,650
um of wire added; no cell added, moved, resized or removed. The figure in brackets is
its start's in the release 3.0 run.

| target | limit | base_m1 (118.668 MHz) | eco_m1 (122.76 MHz) | fast_m1 (130.944 MHz) | source |
|---|---|---|---|---|---|
| sample clock setup, slow corner | as the start; within 2 % of the period of the start's | +0.902 ns (+0.902) | +0.621 ns (+0.621) | +0.315 ns (+0.315) | sign-off slack; own check check-m1-timing |
| clk hold, fast corner | within 2 % of the start's | +0.047 ns (+0.047) | +0.047 ns (+0.047) | +0.047 ns (+0.047) | own check check-m1-timing |
| worst hold, all clocks | 50 ps uncertainty | +0.015 ns, `pclk` at `u_apb.prdata_q[1]` from `paddr[7]` (+0.047) | +0.015 ns, the same path (+0.047) | +0.015 ns, the same path (+0.047) | sign-off slack |
| changed `pclk` paths | APB budgets (8 ns in and out of the pin), hold at the fast corner | setup +6.087 ns or more, hold +0.015 ns or more | the same paths | the same paths | own check check-m1-timing |
| base layers, pins, outline, clock tree | unchanged against the start | kept (frozen 4 of 4), 0 cells added, moved, resized or removed | the same | the same | sign-off frozen |
| masks below Metal1 | equal to the start's GDS | XOR empty | XOR empty | XOR empty | own check check-masks-m1 |
| equivalence | to the m1 reference netlist and RTL | sign-off equiv and rtl pass; own: 44 spares unread, `spare_44_ff` paired with `u_apb.ie_binsat` by list | the same | the same | sign-off equiv, rtl; own check check-equiv-m1 |
| function | the bench against the model's m1 cases | 12 m1 runs pass on the RTL and the routed netlist; coverage 99.79 % of lines, 99.52 % of branches; mutants 29 of 30 and 19 of 20 | same | same | sign-off bench, gatesim, coverage, mutants |
| scan, reset, clocks | as the first stepping | 9 of 9 chains; the used spare 0 after reset; clk 1.826 / 0.415 ns | the same | the same | own checks |
| static IR drop, power | 3 % per rail | 0.061 %, 47.7 mW | 0.063 %, 49.3 mW | 0.067 %, 52.6 mW | sign-off ir, power |
| committed views | equal to a fresh build | rebuilt 8 of 8 | rebuilt 8 of 8 | rebuilt 8 of 8 | sign-off rebuilt |

The RTL without the define `DDM_M1` synthesizes to release 2.0's netlist (sha256
cd5d66e3...9b26; own check check-synth-sha256, in `make test`), so the first stepping's
layouts and views stay release 2.0's.

### Derivative ddm64: ddm64_base, ddm64_eco

The derivative is stepping m1's function with `LAGS` = 64 (define `DDM_LAGS64`, ID
0xDD4D4002), laid out afresh by the same scripts (`make PRODUCT=ddm64`) in an outline
fixed from its first synthesis (runs/records/ddm64_base.rst). `ddm64_eco` is round 1 of
flow/eco/round1.tcl on the routed `ddm64_base`, which changes nothing. The table gives
the whole sign-offs with the release bars and the own checks of `make signoff RELEASE=1`
on a clean checkout of commit 5c414b2: SIGNOFF PASS in all eight revisions, 90 of 90
results passed in 123 minutes (runs/records/signoff_eight.rst, runs/signoff_summary.txt,
runs/signoff_ddm64_base.txt, runs/signoff_ddm64_eco.txt). The whole sign-offs with
`--record` at commit 2a54ff3 gave the same figures (runs/records/ddm64_signoff.rst).
`ddm`'s six revisions gave release 3.0's figures again in that run.

| target | limit | ddm64_base (118.668 MHz) | ddm64_eco (122.76 MHz) | source |
|---|---|---|---|---|
| sample clock, slow corner with OCV | 8.4268 / 8.1459 ns | setup slack +0.482 ns | +0.201 ns | sign-off slack |
| hold, slow and fast corners | 50 ps uncertainty | +0.048 ns at the fast corner | +0.048 ns | sign-off slack |
| APB clock, scan shift | 50 MHz asynchronous; 25 MHz | met | met | sign-off slack |
| port budgets | 4.1 / 3.3 / 8 ns from the clock pin | held | held | sign-off sdc |
| clock insertion / skew, every clk and pclk sink incl. SRAM pins | 2.7 ns / 0.6 ns | clk 2.035 / 0.400 ns; pclk 1.109 / 0.064 ns | the same tree | own check check-clocks |
| reset trees: cells to a pin, latest release (slow) | at most 6 cells, 3.0 ns | clk reset 4 cells, 1.996 ns; pclk reset 3 cells, 1.279 ns; recovery +5.370 ns | the same trees; recovery +5.089 ns | runs/ddm64/reset_trees.txt |
| starting utilization, outline | 54 % at about 1.4:1 | 53.98 % with the spares, die 2109.12 x 1512.00 um (3.189 mm2, 1.395:1); 60.6 % after routing | same die | own check check-floorplan |
| static IR drop | 3 % per rail | 0.069 % (VDD), 0.064 % (VSS) | 0.071 % (VDD), 0.066 % (VSS) | sign-off ir |
| size | about 32,000 cells (estimate at 64 lags); ceiling 64,000 | 43,133 synthesized, 50,981 placed incl. 672 spare cells | 50,981 | sign-off size, placement |
| spare cells | about 1 % of the cell area | 48 groups (3 on pclk), 0.89 % of the placed cell area | the same | own check check-placed |
| drain of an integration | at most 2,150 cycles | 2,097 cycles | 2,097 | sign-off goals |
| ECO changes | at most 4 % of instances; no new flip-flop; logic, pins, macros, tree frozen | | 0 added, resized, moved or removed (0.0000 %) | sign-off frozen, goals |
| function | the bench against the bit-exact model | 12 runs pass; coverage 99.79 % of lines, 99.52 % of branches; mutants 29 of 30 and 19 of 20 | same | sign-off bench, coverage, mutants |
| committed views | equal to a fresh build | rebuilt 8 of 8 (views/ddm64_base) | rebuilt 8 of 8 (views/ddm64_eco) | sign-off rebuilt |

Power at the 64-lag workload: 60.7 mW in ddm64_base, 62.7 mW in ddm64_eco, sign-off
power. Both products carry the cell name `ddm` and the same pinout; a chip library holds
one of them (doc/integration.rst, section 13).

## What is closed and what is open

Closed:
- RTL of every unit at full size (doc/units.rst), frozen at 096c4c1 with one later change
  that a failing check asked for (doc/plan.rst, section 9); unit tests; the block bench
  (12 runs) passes bit for bit against the model, in the four-state simulator and in
  Verilator; coverage and mutants meet their bars (29 of 30 and 19 of 20 caught; the
  two survivors are proved equivalent in doc/verification.rst, section 11).
- The six revisions signed off with the release bars by one `make signoff RELEASE=1`
  from a clean checkout, with every own check and every views check passing, each own
  check shown failing on a bad input (doc/signoff.rst, doc/checks.rst).
- Stepping m1 (doc/plan.rst, section 13): the define `DDM_M1` in the RTL, its
  reference netlist, the model's m1 cases and twelve bench runs (design_m1.json), and
  the metal-only change on base, eco and fast (doc/eco.rst, section 11), with the own
  equivalence by pairing list (DR-17), the placed-design check with the change's list of
  used spares (DR-18), each revision's own design file and reference netlist in its
  sign-off configuration (DR-19), the mode's rule for spare flip-flops and its refusal of
  a moved scan input (DR-20), the mask check below Metal1 and the m1 timing check
  (doc/design_review.rst, section 6). Software tells the steppings apart by ID
  (doc/integration.rst, section 12).
- Fast round 2 (doc/eco.rst, section 7.7; runs/records/fast_round2.rst): seven gate
  sizes from the paths of the ends under 0.30 ns raise the fast grade's setup slack
  from +0.112 to +0.315 ns, above release 1.1's +0.282 ns.
- Spare cells (doc/plan.rst, section 12.1): 45 groups on a staggered 200 um grid,
  fixed before placement, with tie cells of their own; their flip-flops on clock and
  reset trees of their domain and on the scan chains; the equivalence check accepts
  unread registers only under `spare_*` (DR-12, DR-13, DR-15; doc/design_review.rst,
  section 5).
- Reset trees (doc/plan.rst, sections 11.1 and 12.2): the synchronized `clk` reset
  reaches its 850 pins through 4 cells, released 2.242 ns after the synchronizer at the
  slow corner, recovery +5.211 ns in base; the repeater chains of release 1.1 are gone.
- Metal-only changes (doc/eco.rst, section 10): a scripted mode that uses spares in
  place and refuses to add, move or resize a cell (shown by `make negative-metal`); its
  trial, not delivered, put a spare `sg13g2_buf_4` on a 244 um net of a weak driver
  and passed nine sign-off checks with `base_layers`, `pins`, `outline`, `clock_tree`
  and `logic` frozen (runs/records/metal_trial.rst).
- eco and fast made again from the second base by their rounds: eco needs no change,
  fast adds two wire buffers in round 1 and seven sizes in round 2 (doc/eco.rst,
  sections 6 and 7; runs/records/rounds_2_0.rst, runs/records/fast_round2.rst).
- The path from the `pclk` reset through the clear of `u_apb.ap_*` into
  `u_cfg_rx.hold` is timed in sign-off's functional mode in all six revisions
  (constraints/ddm_func_resets.sdc, doc/crossings.rst, section 7).
- Hand-off views of the six revisions (`make views`): GDS, LEF abstract that obstructs
  Metal1 to Metal5 and TopMetal1 apart from the supply pins, Liberty per corner,
  netlist, SPEF, SDC by mode (doc/integration.rst). LEF, Liberty, netlist and SDC are
  committed in views/, with the checksums of GDS and SPEF, and sign-off's rebuilt check
  compares them with a fresh build in every revision (DR-14).
- Run records of every run that decided the design (runs/index.rst).
- The 64-lag derivative `ddm64` (doc/plan.rst, section 14): the define `DDM_LAGS64`,
  its design file with twelve bench runs (DR-21, DR-22), an outline fixed from its first
  synthesis, its layout by the same scripts with the array's halves fenced during global
  placement, its eco revision by round 1, whole sign-offs of both revisions, committed
  views, and the own checks of both with their negative tests (doc/checks.rst, section
  11). CI checks it as it checks `ddm` (DR-23); the feed points of the drop analysis
  stand in each level's file (DR-24); both products carry the cell name `ddm` (DR-25).

Open, and weak points:
- The derivative is not released: release 3.0 stays the current release, and release
  4.0 follows once the derivative's outline joins its locked limits.
- The derivative's size: 50,981 placed cells (672 spare) against the estimate of about
  32,000 at 64 lags, within the ceiling of 64,000.
- A defect of the frozen RTL, in both products: when an overrun abandons the drain just
  after the corner-turn read has moved into the next lag, the lag before the split keeps
  its valid tag with zeros in its last one or two words (doc/interface.rst, section 3;
  doc/verification.rst, section 14). The bench's stalls stay away from that phase. It
  needs a fix in a later stepping.
- After `presetn` rises, the APB completes transfers in its first two `pclk` cycles
  (PREADY 1, PSLVERR 0) while the register file is still held in reset, and a START or
  STOP just after either reset is dropped; the interface gives the recovery times
  (doc/interface.rst, section 6.1). This conflicts with the requirement that no port
  accepts a transfer while the logic behind it is in reset, and is open with the RTL
  frozen.
- The reset length check (test-reset-length) applies each reset at its minimum, alone
  and together, from random start states, in each cycle of three transfers between the
  clocks, on the RTL only; metastability, other clock periods and the netlists are not
  covered. The access in the first cycle after each reset is in the derivative's resets
  run and in that check, not in `ddm`'s bench runs.
- The stepping m1 change and the bench's DR-21 change stand in rtl/ and tb/ under a define
  and a run name, not as patches in an eco/ folder applied to a copy.
- `ddm64_eco`'s margin: +0.201 ns at 8.1459 ns, at `m_axis_tready` behind the hold chain
  of its short branch.
- Size: 43,466 placed cells (630 of them spare) against the estimate of about 32,000,
  at the smallest allowed LAGS (48). The corrected plan at 48 lags is 31,665
  synthesized cells; the netlist has 36,663 (the array, FFT and control units are
  larger than planned), and placement adds the clock tree, scan enable tree, tie cells,
  timing and hold buffers (doc/plan.rst, section 10; runs/cell_growth.txt).
- The fast grade's margin: +0.315 ns at 7.6368 ns after round 2, at `m_axis_tvalid`,
  held by the hold chain that the short branch from `m_axis_tready` needs; next come the
  `u_nci` status ends (+0.367 ns) and the SRAM read paths (+0.442 ns), so with the macros
  and the tree frozen no grade of this base closes below about 7.19 ns (doc/eco.rst,
  section 7.7).
- Thin hold margins: +0.047 ns of `clk` at the fast corner in all six revisions, at an
  SRAM data input of CT0 (sign-off scales the wire capacitance by 0.88 at the fast
  corner; runs/records/setup_gap.rst); in the m1 revisions the changed `pclk` path from
  `paddr[7]` to `u_apb.prdata_q[1]` has +0.015 ns, the worst hold of those revisions. A
  spare buffer or inverter pair in front of `spare_43_aoi` would add margin; the change
  does not use one.
- Stepping m1's same-cycle case (BIN_SAT set and cleared in one `pclk` cycle) rests on
  a cycle constant of the case generator (`MEET_BIN_SAT`), found by a probe of the
  bench; `make negative-m1-meet` fails loudly if the RTL's timing moves it
  (doc/verification.rst, section 12).
- The m1 change's own simulation of the two reference netlists (3,072 random vectors)
  finds the difference; the proof is sign-off's equivalence and the own equivalence.
- The mask check compares every layer below Metal1 and the other layers that are not
  metal; text labels are left out, and neither GDS holds fill shapes on those layers.
- Figures worse than release 1.1's, each with its cause in runs/records/base_2_0.rst,
  section 4: power +0.58 mW in base (the spare flip-flops' clock pins), pclk skew
  0.065 ns against 0.044 ns (the two spare flip-flops at the west edge of the APB area),
  hold at the typical corner and in shift mode 0.01 ns lower, wire length +1.1 %.
- The placement blockage west of the bin macros is at 20 % density: at 40 % and 30 %
  one gcell edge by BIN1's north-west corner stayed one track over with the spare groups
  in place (runs/records/base_2_0.rst, section 2); the margin there is small.
- OpenROAD's global router, reading the abstract's TopMetal1 obstruction, also takes
  away most TopMetal2 tracks over the block; the place-and-route tool that built it
  does not (doc/integration.rst, section 3.3). A chip routed with OpenROAD must give
  those tracks back.
- The paths from the `clk` reset through the clears of `clk` registers into the `pclk`
  synchronizers are not timed; doc/crossings.rst, section 7, argues that they need no
  check.
- Synthesis reads the crossing exceptions of the functional SDC before the netlist is
  flat, so their patterns match nothing there and synthesis times the crossings as
  ordinary paths (tools/README.rst, section 2.2); layout and sign-off read them as
  written.
- Sign-off's mutants check lists mutants 4 and 108 as survivors; both are proved
  equivalent in writing (doc/verification.rst, section 11), mutant 4 only with
  `test_mode` at 0. The dr7_overrun run that kills mutants 32, 91 and 96 is tuned to a
  cycle of the drain and fails loudly if the drain's timing changes.
- `rst_n` needs a low time of at least 80 ns and `presetn` 20 ns (doc/interface.rst,
  section 6; own check test-reset-length).
- In the release 3.0 run, sign-off's lock check was not applicable in the base and eco
  sign-offs: the clone had no locked files beside it when they started. A later clean
  `make signoff RELEASE=1` of cd006c4 with the lock in place passed it in all six, and
  the run of 5c414b2 passed it in all eight (runs/records/signoff_eight.rst).
- CI runs `make test`: 961 s in a clean dry run of commit 771f654 with an empty HOME
  (565 s for commit 377eb2c before the derivative's checks and the reset length check
  joined). The whole sign-offs run in `make signoff`, not in CI.

## Layout of the repository

The table lists the folders and what they hold.

| path | content |
|---|---|
| rtl/ | Verilog, one module per file; top `ddm` |
| tb/ | the block bench |
| model/ | bit-exact Python model and the case generator |
| tests/ | model tests, unit tests, cases (tests/cases), scan, reset and layout checks |
| constraints/ | SDC by mode: func, shift; the functional mode's reset-path file that sign-off adds |
| flow/ | the flow's Tcl, one script per stage, and the ECO rounds (flow/eco) |
| mk/ | the Makefile's parts: flow, eco, checks, simulations, views, sign-off |
| tools/ | the design tools' commands, versions and log excerpts (tools/README.rst) |
| signoff/ | sign-off configurations of the eight revisions, locked limits of both levels, feed points of each level, open items |
| doc/ | specification (plan.rst), interface, units, FFT, crossings, verification, review findings, integration, equivalence, checks, sign-off, ECO |
| runs/ | run records (runs/index.rst), report excerpts and pictures |
| views/ | the committed hand-off views of each revision, generated by `make views-commit` (views/README.rst) |

## Tools and commands

The project needs the machine's design tools for synthesis, place and route,
simulation and equivalence (named, with their versions and steps, in
tools/README.rst), the machine's `signoff` command (the project's sign-off), OpenROAD,
OpenSTA, Yosys, KLayout, Verilator, Python 3 with numpy and pytest, and the IHP SG13G2
kit under `$PDK_ROOT`. `build/` must be a link to a folder under /var/cache.

- Test command: `make test`. It runs the model's tests, the unit tests, the block bench,
  sign-off's early checks of the three first-stepping configurations on the clock-tree
  layout, the equivalence of that layout to the RTL, the placed-design check and its
  negative test, the check that the RTL without `DDM_M1` gives release 2.0's netlist
  and its negative test, and sign-off's design, bench, coverage and mutants checks of
  both steppings (design.json and design_m1.json); for the derivative, its function
  checks (design_ddm64.json), its flow to the clock tree with the equivalence proof, the
  placed-design check and its negative test, its early checks, and the sha256 of the m1
  reference netlist. CI runs `.ci/run`, which
  installs what it uses and calls `make test`.
- `make` builds every flow result of the base from the committed files (synthesis to
  GDS and the reports in runs/); `make STAGE` stops at a stage (synth, floorplan,
  scan_swap, pdn, spares, scan_stitch, place, cts, repair, groute, route, stream).
- `make eco`, `make fast`: the ECO rounds of each revision on the routed base
  (build/ddm/eco, build/ddm/fast).
- `make synth-m1`, `make m1`: the m1 reference netlist and the metal-only change of
  stepping m1 on base, eco and fast (build/ddm/REV_m1; doc/eco.rst, section 11).
- `make signoff`: the eight revisions built, signed off and checked (doc/signoff.rst);
  `RELEASE=1` runs the whole sign-offs with the release bars, `RECORD=1` renews
  runs/signoff.csv; 123 minutes for the eight on a clean checkout of 5c414b2.
- `make PRODUCT=ddm64 flow`, `make PRODUCT=ddm64 eco`: the derivative's layout
  (build/ddm64, reports in runs/ddm64) and its eco revision (build/ddm64/eco).
- `make trial`, `make negative-metal`: the metal-only trial (not delivered) and the
  mode's refusal (doc/eco.rst, section 10).
- `make report-resets`: the reset distribution of each routed revision
  (runs/reset_trees.txt), after its sign-off.
- `make views`: the hand-off views of the six revisions in build/views/REVISION.
- `make views-commit`: the same, then copies the committed views into views/REVISION;
  run it and commit views/ whenever a layout changes.
