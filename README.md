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

Every figure below comes from the release run: `make signoff RECORD=1` on a clean
checkout of commit e6f63b4 (runs/signoff_summary.txt, runs/signoff_base.txt,
runs/signoff_eco.txt, runs/signoff_fast.txt, runs/reset_trees.txt,
runs/records/signoff_release_1_1.rst). Sign-off means the machine's `signoff` command;
"own check" means the project's own scripts that `make signoff` runs as well
(doc/signoff.rst).

| target | limit | base (118.668 MHz) | eco (122.76 MHz) | fast (130.944 MHz) | source |
|---|---|---|---|---|---|
| sample clock, slow corner with OCV | 8.4268 / 8.1459 / 7.6368 ns | setup slack +0.576 ns | +0.295 ns | +0.282 ns (an SRAM read path) | sign-off slack |
| hold, slow and fast corners | 50 ps uncertainty | +0.032 ns (fast corner) | +0.032 ns | +0.056 ns | sign-off slack |
| APB clock | 50 MHz, asynchronous | met | met | met | sign-off slack, constrained |
| scan shift | 25 MHz, both clocks | met | met | met | sign-off slack (mode shift) |
| port budgets | 4.1 / 3.3 / 8 ns from the clock pin | held | held | held | sign-off sdc |
| pclk reset through the clear of `u_apb.ap_*` into `u_cfg_rx.hold` | 8.0 ns bound (doc/crossings.rst, section 7) | +4.840 ns (slow), +6.772 ns (fast) | the same | the same | sign-off slack, functional mode |
| clock insertion / skew, every clk and pclk sink incl. SRAM pins | 2.7 ns / 0.6 ns | clk 1.989 / 0.524 ns; pclk 0.792 / 0.044 ns | the same tree | the same tree | own check check-clocks |
| reset release (recovery / removal) | met at every corner | clk reset +2.452 / +0.439 ns; pclk reset +16.757 / +0.407 ns | clk +2.171 / +0.439 ns | clk +1.662 / +0.439 ns | sign-off slack; figures of make report-resets |
| starting utilization, outline | 54 % at about 1.4:1 | 53.9 %, die 2033.28 x 1459.08 um (1.394:1), fixed since the RTL freeze; 60.0 % after routing | same die | same die | own check check-floorplan |
| static IR drop | 3 % per rail | 0.062 % (0.75 mV) | 0.064 % (0.77 mV) | 0.069 % (0.82 mV) | sign-off ir |
| layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | held | held | held | sign-off routing, own check check-placed |
| size | about 32,000 cells (estimate); corrected plan 31,665 synthesized at LAGS = 48 (doc/plan.rst, section 10) | 36,663 synthesized, 43,002 placed | 43,002 placed | 43,006 placed | sign-off size, placement |
| drain of an integration | at most 2,150 cycles | 1,585 cycles | 1,585 cycles | 1,585 cycles | sign-off goals |
| ECO changes | at most 4 % of instances; no new flip-flop; logic, pins, macros, tree frozen | | 0 added, resized, moved or removed (0 %); one net routed again | 4 added, 0 resized, 0 moved, 0 removed (0.0093 %); 5 rewired; 12 nets routed again | sign-off frozen, goals |
| ECO rounds proved equivalent | to the synthesized netlist and the RTL | | round 1: equivalent | round 1: equivalent | equivalence stage of each round |
| ECO exposure (DR-8) | within the 4 % allowance | at 8.1459 ns: 0 ends, 0 cells; at 7.6368 ns: 1 end, 21 cells (1.2 % of 1,720) | | | runs/eco_exposure.txt, runs/fast_exposure.txt |
| function | the bench against the bit-exact model | 12 runs pass; coverage and mutants above their bars | same | same | sign-off bench, coverage, mutants |
| own checks | scan flush, four-state reset, clocks, floorplan, placed design, equivalence | all pass | all pass | all pass | runs/signoff_summary.txt |

Power at the workload: 47.1 mW (base), 48.7 mW (eco), 52.0 mW (fast), sign-off power.

## What is closed and what is open

Closed:
- RTL of every unit at full size (doc/units.rst), frozen at 096c4c1 with one later change
  that a failing check asked for (doc/plan.rst, section 9); unit tests; the block bench
  (12 runs) passes bit for bit against the model, in the four-state simulator and in
  Verilator; coverage and mutants meet their bars (29 of 30 and 19 of 20 caught; the
  two survivors are proved equivalent in doc/verification.rst, section 11).
- The three revisions signed off by one `make signoff` from a clean checkout, with every
  own check passing and shown failing on a bad input (doc/signoff.rst, doc/checks.rst).
- The speed grade: fast round 1 moved the base's hold chain in front of
  `u_axis.m_axis_tvalid` to the one branch that needs it and buffered two long nets of
  weak NCO power gates; 4 instances added of the 1,720 allowed, proved equivalent
  (doc/eco.rst, section 7; runs/records/fast_round1.rst).
- The path from the `pclk` reset through the clear of `u_apb.ap_*` into
  `u_cfg_rx.hold` is timed in sign-off's functional mode in all three revisions
  (constraints/ddm_func_resets.sdc, doc/crossings.rst, section 7).
- Hand-off views of the three revisions (`make views`): GDS, LEF abstract that obstructs
  Metal1 to Metal5 and TopMetal1 apart from the supply pins, Liberty per corner,
  netlist, SPEF, SDC by mode (doc/integration.rst). LEF, Liberty, netlist and SDC are
  committed in views/, with the checksums of GDS and SPEF, and sign-off's rebuilt check
  compares them with a fresh build.
- Run records of every run that decided the design (runs/index.rst).

Open, and weak points:
- Size: 43,002 placed cells (43,006 in fast) against the estimate of about 32,000, at
  the smallest allowed LAGS (48). The corrected plan at 48 lags is 31,665 synthesized
  cells; the netlist has 36,663 (the array, FFT and control units are larger than
  planned), and placement adds the clock tree, scan enable tree, tie cells, timing and
  hold buffers (doc/plan.rst, section 10; runs/records/cell_growth.rst).
- Reset distribution: the synchronized `clk` reset reaches its 807 reset pins through
  chains of 5 to 26 repeaters, not a tree; at the slow corner the latest pin is released
  4.94 ns after the synchronizer's output and the release spreads 4.07 ns. The design
  repair cut the flow's built tree into repeaters and the setup repairs sized them down.
  Recovery is met with +1.66 ns in the fast revision. A rebuilt tree needs a new base
  layout, which the ECO rules exclude (doc/plan.rst, section 11.1; runs/reset_trees.txt).
- The fast grade's ceiling: its worst paths are the SRAM read paths (+0.282 ns at
  7.6368 ns); with the macros and the clock tree frozen, no grade of this block closes
  below about 7.35 ns (doc/eco.rst, section 7.6).
- Thin hold margins: +0.032 ns at the fast corner in base and eco, on the paths from the
  port `m_axis_tready` to the `m_axis_tdata` registers (runs/records/hold_paths.rst); the
  flow's own extraction reads +0.096 ns there, since sign-off scales the wire
  capacitance by 0.88 at the fast corner (runs/records/setup_gap.rst). Fast round 1's
  hold repair added two buffers there (+0.056 ns).
- Clock skew over every clk sink, SRAM clock pins included, is 0.524 ns (limit 0.6 ns,
  flow aim 0.4 ns): the bin macros' clock pins are clocked early, by design no later
  than their capture registers.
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
- CI runs `make test` (about 7 minutes); the whole sign-offs run in `make signoff`
  (74 minutes in the release run), not in CI.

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
  scan_swap, pdn, scan_stitch, place, cts, repair, groute, route, stream).
- `make eco`, `make fast`: the ECO rounds of each revision on the routed base
  (build/ddm/eco, build/ddm/fast).
- `make signoff`: the three revisions built, signed off and checked (doc/signoff.rst);
  74 minutes in the release run.
- `make report-resets`: the reset distribution of each routed revision
  (runs/reset_trees.txt), after its sign-off.
- `make views`: the hand-off views of the three revisions in build/views/REVISION.
- `make views-commit`: the same, then copies the committed views into views/REVISION;
  run it and commit views/ whenever a layout changes.
