# Ledbury-DDM

Ledbury-DDM is the delay-Doppler map correlator of a spaceborne GNSS reflectometry
receiver, implemented in IHP SG13G2. It takes one 2-bit I/Q sample and one code
replica chip a cycle from the nadir front end, wipes off the carrier with a 32-bit
NCO, correlates 48 code lags (accumulate-and-dump over sub-blocks of 128 to 4,096
samples), turns the dumps through a ping-pong corner-turn memory, forms 32 Doppler
bins per lag with a streaming 32-point FFT, accumulates their power noncoherently
into 32-bit bins, and streams each map on a 64-bit AXI4-Stream master. An APB
register file on its own clock sets the NCO, the sub-block length and the integration
count. Six 512 x 64 SRAMs hold the corner turn (four) and the bins (two). Three
revisions are delivered: base at 118.668 MHz, eco at 122.76 MHz and the speed grade
fast at 130.944 MHz, the last two made from the routed base by timing ECO rounds.

<img src="runs/layout.png" alt="routed base layout" width="480">

The picture is the routed base layout (runs/layout.png): the correlator array in the
west band, the corner-turn macros CT0 to CT3 on the south and north edges, the bin
macros BIN0 and BIN1 facing each other across the stream channel on the east edge.

## Targets and measured results

Release 2.0 is the second base, laid out again from the same frozen netlist with 45
groups of spare cells and reset trees held through every repair, and the eco and fast
revisions made again from it by their rounds (doc/plan.rst, section 12). Every 2.0
figure below comes from the release 2.0 run: `make signoff RELEASE=1` on a clean
checkout of commit da597a9, whole sign-offs with the release bars
(runs/records/signoff_release_2_0.rst, runs/signoff_summary.txt, runs/signoff_base.txt,
runs/signoff_eco.txt, runs/signoff_fast.txt, runs/reset_trees.txt). The figure in
brackets is release 1.1's (commit e6f63b4, runs/records/signoff_release_1_1.rst), the
last release without spare cells. Sign-off means the machine's `signoff` command; "own
check" means the project's own scripts that `make signoff` runs as well
(doc/signoff.rst).

| target | limit | base (118.668 MHz) | eco (122.76 MHz) | fast (130.944 MHz) | source |
|---|---|---|---|---|---|
| sample clock, slow corner with OCV | 8.4268 / 8.1459 / 7.6368 ns | setup slack +0.902 ns (+0.576) | +0.621 ns (+0.295) | +0.112 ns (+0.282) | sign-off slack |
| hold, slow and fast corners | 50 ps uncertainty | +0.047 ns at the fast corner (+0.032) | +0.047 ns (+0.032) | +0.047 ns (+0.056) | sign-off slack |
| APB clock | 50 MHz, asynchronous | met (met) | met (met) | met (met) | sign-off slack, constrained |
| scan shift | 25 MHz, both clocks | met (met) | met (met) | met (met) | sign-off slack (mode shift) |
| port budgets | 4.1 / 3.3 / 8 ns from the clock pin | held (held) | held (held) | held (held) | sign-off sdc |
| pclk reset through the clear of `u_apb.ap_*` into `u_cfg_rx.hold` | 8.0 ns bound (doc/crossings.rst, section 7) | +5.648 ns slow, +7.086 ns fast (+4.840, +6.772) | the same (the same) | the same (the same) | sign-off slack, functional mode |
| clock insertion / skew, every clk and pclk sink incl. SRAM pins | 2.7 ns / 0.6 ns | clk 1.826 / 0.415 ns (1.989 / 0.524); pclk 0.777 / 0.065 ns (0.792 / 0.044) | the same tree | the same tree | own check check-clocks |
| reset trees: cells to a pin, latest release after the synchronizer (slow) | at most 6 cells, 3.0 ns | clk reset 4 cells, 2.242 ns (5 to 26 cells, 4.94 ns); pclk reset 3 cells, 1.049 ns | the same trees | the same trees | runs/reset_trees.txt (make report-resets) |
| reset release: recovery / removal | met at every corner; recovery not below 1.1's | clk reset +5.211 / +0.457 ns (+2.452 / +0.439) | +4.930 / +0.457 ns (+2.171 / +0.439) | +4.421 / +0.457 ns (+1.662 / +0.439) | sign-off slack; make report-resets |
| starting utilization, outline | 54 % at about 1.4:1 | 54.21 % with the spares (53.92 %), die 2033.28 x 1459.08 um (1.394:1), fixed since the RTL freeze; 60.3 % after routing (60.0 %) | same die | same die | own check check-floorplan |
| static IR drop | 3 % per rail | 0.061 % (0.062 %) | 0.063 % (0.064 %) | 0.067 % (0.069 %) | sign-off ir |
| layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | held (held) | held (held) | held (held) | sign-off routing, own check check-placed |
| size | about 32,000 cells (estimate); corrected plan 31,665 synthesized at LAGS = 48 (doc/plan.rst, section 10) | 36,663 synthesized, 43,466 placed incl. 630 spare cells (43,002) | 43,466 (43,002) | 43,468 (43,006) | sign-off size, placement |
| spare cells | a group on a staggered grid, about 1 % of the cell area | 45 groups of 11 cells and 3 tie cells, 0.97 % of the placed cell area; 43 flip-flops on clk, 2 on pclk | the same | the same | own check check-placed, runs/spares.txt |
| drain of an integration | at most 2,150 cycles | 1,585 cycles (1,585) | 1,585 (1,585) | 1,585 (1,585) | sign-off goals |
| ECO changes | at most 4 % of instances; no new flip-flop; logic, pins, macros, tree frozen | | 0 added, resized, moved or removed, 0 nets routed again (0; one net routed again) | 2 added, 0 resized, moved or removed (0.0046 %), 4 nets routed again (4 added, 0.0093 %) | sign-off frozen, goals |
| ECO rounds proved equivalent | to the synthesized netlist and the RTL | | round 1: equivalent, 45 spare registers read by nothing | round 1: equivalent, 45 spare registers read by nothing | equivalence stage of each round |
| ECO exposure (DR-8) | within the 4 % allowance | at 8.1459 ns: 0 ends, 0 cells (0, 0); at 7.6368 ns: 0 ends, 0 cells (1 end, 21 cells) | | | runs/eco_exposure.txt, runs/fast_exposure.txt |
| committed views | equal to a fresh build | rebuilt 8 of 8 | rebuilt 8 of 8 | rebuilt 8 of 8 | sign-off rebuilt |
| function | the bench against the bit-exact model | 12 runs pass; coverage and mutants above their bars | same | same | sign-off bench, coverage, mutants |
| own checks | scan flush, four-state reset, clocks, floorplan, placed design, equivalence, each with its negative test | all pass | all pass | all pass | runs/signoff_summary.txt |

Power at the workload: 47.7 mW (47.1) in base, 49.3 mW (48.7) in eco, 52.6 mW (52.0) in
fast, sign-off power; the 45 spare flip-flops add clock and sequential power
(runs/records/base_2_0.rst, section 4).

## What is closed and what is open

Closed:
- RTL of every unit at full size (doc/units.rst), frozen at 096c4c1 with one later change
  that a failing check asked for (doc/plan.rst, section 9); unit tests; the block bench
  (12 runs) passes bit for bit against the model, in the four-state simulator and in
  Verilator; coverage and mutants meet their bars (29 of 30 and 19 of 20 caught; the
  two survivors are proved equivalent in doc/verification.rst, section 11).
- The three revisions signed off with the release bars by one `make signoff RELEASE=1`
  from a clean checkout, with every own check passing and shown failing on a bad input
  (doc/signoff.rst, doc/checks.rst).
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
  fast adds two wire buffers (doc/eco.rst, sections 6 and 7;
  runs/records/rounds_2_0.rst).
- The path from the `pclk` reset through the clear of `u_apb.ap_*` into
  `u_cfg_rx.hold` is timed in sign-off's functional mode in all three revisions
  (constraints/ddm_func_resets.sdc, doc/crossings.rst, section 7).
- Hand-off views of the three revisions (`make views`): GDS, LEF abstract that obstructs
  Metal1 to Metal5 and TopMetal1 apart from the supply pins, Liberty per corner,
  netlist, SPEF, SDC by mode (doc/integration.rst). LEF, Liberty, netlist and SDC are
  committed in views/, with the checksums of GDS and SPEF, and sign-off's rebuilt check
  compares them with a fresh build in every revision (DR-14).
- Run records of every run that decided the design (runs/index.rst).

Open, and weak points:
- Size: 43,466 placed cells (630 of them spare) against the estimate of about 32,000,
  at the smallest allowed LAGS (48). The corrected plan at 48 lags is 31,665
  synthesized cells; the netlist has 36,663 (the array, FFT and control units are
  larger than planned), and placement adds the clock tree, scan enable tree, tie cells,
  timing and hold buffers (doc/plan.rst, section 10; runs/cell_growth.txt).
- The fast grade's margin: +0.112 ns at 7.6368 ns on the status logic of `u_nci`
  (`u_nci.s3_pair` to `u_nci.ev_bin_sat`); the SRAM read paths leave +0.442 ns, so with
  the macros and the tree frozen no grade of this base closes below about 7.19 ns
  (doc/eco.rst, section 7.4).
- Thin hold margins: +0.047 ns at the fast corner in all three revisions, at an SRAM
  data input of CT0 (sign-off scales the wire capacitance by 0.88 at the fast corner;
  runs/records/setup_gap.rst).
- Figures worse than release 1.1's, each with its cause in runs/records/base_2_0.rst,
  section 4: power +0.58 mW in base (the spare flip-flops' clock pins), pclk skew
  0.065 ns against 0.044 ns (the two spare flip-flops at the west edge of the APB area),
  hold at the typical corner and in shift mode 0.01 ns lower, wire length +1.1 %.
- A spare flip-flop that a later change uses becomes a read register, which the
  equivalence against the synthesized netlist then fails by design: such a change needs
  the netlist of its new RTL as its reference (doc/equivalence.rst).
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
- `rst_n` needs a low time of at least 80 ns (doc/integration.rst, section 6).
- The views' own checks (VIEWS PASS) run in `make signoff` but the summary does not
  count them; the rebuilt check compares the committed views.
- CI runs `make test` (about 6 minutes: 323 s in a clean dry run of commit da597a9); the whole sign-offs run in `make signoff`
  (56 minutes in the release run), not in CI.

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
| signoff/ | sign-off configurations of the three revisions, locked limits, open items |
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
  sign-off's early checks of the three configurations on the clock-tree layout, the
  equivalence of that layout to the RTL, the placed-design check and its negative test,
  and sign-off's design, bench, coverage and mutants checks. CI runs `.ci/run`, which
  installs what it uses and calls `make test`.
- `make` builds every flow result of the base from the committed files (synthesis to
  GDS and the reports in runs/); `make STAGE` stops at a stage (synth, floorplan,
  scan_swap, pdn, spares, scan_stitch, place, cts, repair, groute, route, stream).
- `make eco`, `make fast`: the ECO rounds of each revision on the routed base
  (build/ddm/eco, build/ddm/fast).
- `make signoff`: the three revisions built, signed off and checked (doc/signoff.rst);
  `RELEASE=1` runs the whole sign-offs with the release bars, `RECORD=1` renews
  runs/signoff.csv; 56 minutes in the release run.
- `make trial`, `make negative-metal`: the metal-only trial (not delivered) and the
  mode's refusal (doc/eco.rst, section 10).
- `make report-resets`: the reset distribution of each routed revision
  (runs/reset_trees.txt), after its sign-off.
- `make views`: the hand-off views of the three revisions in build/views/REVISION.
- `make views-commit`: the same, then copies the committed views into views/REVISION;
  run it and commit views/ whenever a layout changes.
