# Ledbury-DDM

Ledbury-DDM is the delay-Doppler map correlator of a spaceborne GNSS reflectometry
receiver, in IHP SG13G2. Each `clk` cycle it takes a 2-bit I/Q sample and a code chip,
wipes off the carrier with a 32-bit NCO, correlates the code lags over sub-blocks of 128
to 4,096 samples, turns the dumps through a corner-turn memory, forms 32 Doppler bins per
lag with a 32-point FFT, sums their power into 32-bit bins and streams each map on a
64-bit AXI4-Stream master; an APB register file on `pclk` sets it up. Six 512 x 64 SRAMs
hold the corner turn and the bins. Two products come from one RTL: `ddm` (48 lags) in
six revisions, base at 118.668 MHz, eco at 122.76 MHz and fast at 130.944 MHz, each also
as stepping m1 (a metal-only change: CTRL bit 12 `IE_BINSAT`); and `ddm64` (64 lags,
stepping m1's function, its own outline), base and eco. Release 4.0 ships all eight.

<img src="runs/layout.png" alt="routed layout of ddm base" width="400">

The picture is `ddm`'s routed base (runs/layout.png): the correlator array in the west,
the corner-turn SRAMs on the south and north edges, the bin SRAMs on the east edge.

## Targets and measured results

Every figure comes from the release 4.0 run: `make signoff RELEASE=1` on a clean clone
of commit b30ba9c, 93 of 93 results passed in 114 minutes,
SIGNOFF PASS in all eight revisions with the release bars (runs/signoff_summary.txt,
runs/signoff_REV.txt, doc/release.rst); later commits change only documents and run
records. Slack is at the slow corner with OCV, hold at
the worst corner; "own" marks the project's own checks, the rest is sign-off's.

`ddm`, 48 lags: die 2033.28 x 1459.08 um, 54.21 % starting utilization.

| target (limit) | base | eco | fast | base_m1 | eco_m1 | fast_m1 |
|---|---|---|---|---|---|---|
| `clk` period (8.4268 / 8.1459 / 7.6368 ns) | 8.4268 | 8.1459 | 7.6368 | 8.4268 | 8.1459 | 7.6368 |
| setup slack (>= 0) | +0.902 | +0.621 | +0.315 | +0.902 | +0.621 | +0.315 |
| hold slack, 50 ps uncertainty (>= 0) | +0.047 | +0.047 | +0.047 | +0.015 | +0.015 | +0.015 |
| `clk` insertion / skew (2.7 / 0.6 ns; own) | 1.826 / 0.415 | same | same | same | same | same |
| IR drop (3 % a rail) | 0.061 % | 0.063 % | 0.067 % | 0.061 % | 0.063 % | 0.067 % |
| power at the workload | 47.70 mW | 49.32 mW | 52.60 mW | 47.70 mW | 49.32 mW | 52.60 mW |
| placed cells (about 32,000, estimate) | 43,466 | 43,466 | 43,468 | 43,466 | 43,466 | 43,468 |
| drain of an integration (2,150 cycles) | 1,585 | 1,585 | 1,585 | 1,585 | 1,585 | 1,585 |
| ECO changes (4 % of instances) | - | 0 | 0.0207 % | no cell | no cell | no cell |
| views: rebuilt equal; own 25 checks | pass | pass | pass | pass | pass | pass |

`ddm64`, 64 lags: die 2109.12 x 1512.00 um (3,188,989 um2, goal at most 3,190,000),
53.98 % starting utilization.

| target (limit) | ddm64_base | ddm64_eco |
|---|---|---|
| `clk` period (8.4268 / 8.1459 ns) | 8.4268 | 8.1459 |
| setup slack (>= 0) | +0.482 | +0.201 |
| hold slack, 50 ps uncertainty (>= 0) | +0.048 | +0.048 |
| `clk` insertion / skew (2.7 / 0.6 ns; own) | 2.035 / 0.400 | same |
| IR drop (3 % a rail) | 0.069 % | 0.071 % |
| power at the 64-lag workload | 60.66 mW | 62.73 mW |
| placed cells (about 32,000, estimate) | 50,981 | 50,981 |
| drain of an integration (2,150 cycles) | 2,097 | 2,097 |
| ECO changes (4 % of instances) | - | 0 |
| views: rebuilt equal; own 25 checks | pass | pass |

Both products pass the bench's twelve runs bit for bit against the model, coverage
(99.79 % of lines in m1 and ddm64) and mutants (29 of 30, 19 of 20; the survivors are
proved equivalent), scan, reset, clock and equivalence checks; doc/release.rst gives
every figure, with the port budgets, reset trees, spares and views.

## What is closed and what is open

Closed (details in the document named):
- RTL, model and bench of both products at full size (doc/units.rst, doc/verification.rst).
- Eight revisions signed off with the release bars from a clean clone (doc/release.rst, section 2).
- Timing ECO rounds and the metal-only stepping m1 (doc/eco.rst, sections 6, 7 and 11).
- The 64-lag derivative with its outline in the locked limits (doc/plan.rst, section 14).
- Hand-off views of all eight, built and compared by checksum, no netlist committed (doc/integration.rst, section 11).
- Errata stated for the chip integrator (doc/integration.rst, section 14).

Open (reasons in doc/release.rst, section 8):
- Erratum E1: a lag before the split lag on an abandoned drain can hold neither map (doc/interface.rst, section 3).
- Erratum E2: the APB completes transfers while `presetn` is low and just after either reset (doc/interface.rst, section 6.1).
- Stepping m1 and the bench's 64-lag run stand under a define and a run name, not as patches in eco/ (doc/plan.rst, section 13).
- Size above the estimate: 43,466 and 50,981 placed cells against about 32,000 (doc/plan.rst, sections 10 and 14.2).
- Thin margins: fast +0.315 ns at `m_axis_tvalid`, ddm64_eco +0.201 ns at `m_axis_tready` (doc/eco.rst, sections 7.7 and 12).
- Thin hold: +0.047 ns at an SRAM input, +0.015 ns on the m1 `pclk` path (runs/records/setup_gap.rst, doc/eco.rst, section 11.5).
- The reset length check runs on the RTL only (doc/interface.rst, section 6).
- CI's flow to the clock tree does not fail on an unconnected supply; sign-off's grid check in `make signoff` does (doc/release.rst, section 8).

## Test, build and sign-off

- Test command: `make test` (model, unit tests, bench, function, early layout and
  equivalence checks of both products; doc/verification.rst). CI runs `.ci/run`, which
  installs what it uses, builds in a new empty folder under /var/cache and calls
  `make test`: 925 s in a clean dry run of commit b30ba9c with an empty HOME.
- Build: `build/` must be a link to a folder under /var/cache. `make` builds `ddm`'s
  base from RTL to GDS; `make eco`, `make fast`, `make m1` the other revisions;
  `make PRODUCT=ddm64 flow` and `make PRODUCT=ddm64 eco` the derivative; `make views`
  the hand-off views in build/views/REV.
- Sign-off: `make signoff RELEASE=1` builds all eight revisions and their views, runs the
  eight whole sign-offs one at a time with the release bars, every own check with its
  negative test, and writes build/signoff_summary.txt (doc/signoff.rst).

## Tools

The project needs the machine's `signoff` command (its sign-off), the design tools for
synthesis, place and route, simulation and equivalence named with their versions and
steps in tools/README.rst, OpenROAD, OpenSTA, Yosys, KLayout, Verilator, Python 3 with
numpy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT` (flow platforms under
`$FLOW_HOME`).

## Repository

rtl/ (Verilog, top `ddm`), tb/ (bench), model/ (bit-exact model, case generator),
tests/ (model tests, cases, layout and reset checks), constraints/ (SDC by mode),
flow/ (layout scripts, ECO rounds in flow/eco), mk/ (make parts), tools/ (design tool
commands), signoff/ (configurations, locked limits, feed points, open items), doc/
(specification, interface, checks, integration, release), runs/ (run records in
runs/index.rst, report excerpts, pictures), views/ (committed hand-off views).
