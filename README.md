# Ledbury-DDM

Ledbury-DDM is the delay-Doppler map correlator of a spaceborne GNSS reflectometry
receiver, in IHP SG13G2. Each `clk` cycle it takes a 2-bit I/Q sample and a code chip,
wipes off the carrier with a 32-bit NCO, correlates the code lags over sub-blocks of 128
to 4,096 samples, turns the dumps through a corner-turn memory, forms 32 Doppler bins per
lag with a 32-point FFT, sums their power into 32-bit bins and streams each map on a
64-bit AXI4-Stream master; an APB register file on `pclk` sets it up. Six 512 x 64 SRAMs
hold the corner turn and the bins. Two products come from one RTL: `ddm` (48 lags) at
118.668 MHz (base), 122.76 MHz (eco) and 130.944 MHz (fast), and `ddm64` (64 lags, its
own outline) at the first two. Stepping m2, made in the metal layers alone, fixes errata
E1 and E2 of the earlier steppings in both products; it is the stepping that a new chip
takes. Stepping lp, a low-power base of stepping m2 in base_m2's slot, draws 12.8 % less
power at the workload. Release 6.1 ships fifteen revisions. In the seven with stepping
m2's function (m2 and lp) the `clk` domain's reset now also clears the `pclk` side's
copy of it, so that a START or STOP is refused from the first `pclk` edge after `rst_n`
falls: the five m2 revisions take it in the metal layers, with two spare cells more, and
stepping lp is laid out again. The eight revisions of the earlier steppings are release
6.0's, unchanged.

<img src="runs/layout.png" alt="routed layout of ddm base" width="400">

The picture is `ddm`'s routed base (runs/layout.png): the correlator array in the west,
the corner-turn SRAMs on the south and north edges, the bin SRAMs on the east edge.

## Targets and measured results

Every figure comes from the release 6.1 run: `make signoff RELEASE=1` on a clean clone
of commit a4adeae, 182 of 182 results passed in 157 minutes, SIGNOFF PASS in all fifteen
revisions with the release bars (runs/signoff_summary.txt, runs/signoff_REV.txt,
doc/release.rst); later commits change only documents and run records. Slack is at the
slow corner with OCV, hold at the worst corner; "own" marks the project's own checks, the
rest is sign-off's. The tables give steppings m2 and lp, doc/release.rst all fifteen and
runs/power/ the power reports by class and unit.

`ddm`, 48 lags, steppings m2 and lp (ID 0xDD4D3003): die 2033.28 x 1459.08 um, 54.21 %
starting utilization (54.13 % in lp).

| target (limit) | base_m2 | eco_m2 | fast_m2 | base_lp | eco_lp |
|---|---|---|---|---|---|
| `clk` period (8.4268 / 8.1459 / 7.6368 ns) | 8.4268 | 8.1459 | 7.6368 | 8.4268 | 8.1459 |
| setup slack (>= 0) | +0.902 | +0.621 | +0.324 | +1.032 | +0.751 |
| hold slack, 50 ps uncertainty (>= 0) | +0.0075 | +0.0073 | +0.0074 | +0.036 | +0.036 |
| `clk` setup / hold change from the start (2 % of the period; own) | +0.000 / +0.000 | -0.001 / +0.000 | +0.009 / +0.000 | - | - |
| `pslverr` from `psel` and `penable`: setup / hold (4 ns budget; own) | +1.384 / +0.651 | +1.390 / +0.661 | +1.368 / +0.660 | - | - |
| fall of `rst_n` to `pslverr` through the clears, slow corner (window of section 9.2 less 8 ns; own report) | 6.84 | 6.87 | 6.83 | 6.58 | 6.58 |
| `clk` insertion / skew (2.7 / 0.6 ns; own) | 1.824 / 0.414 | 1.826 / 0.415 | 1.824 / 0.415 | 2.014 / 0.515 | 2.014 / 0.515 |
| IR drop (3 % a rail) | 0.061 % | 0.063 % | 0.068 % | 0.064 % | 0.066 % |
| power at the workload (goal: 10 % below m2) | 47.70 mW (-) | 49.33 mW (-) | 52.60 mW (-) | 41.59 mW (<= 42.93) | 43.01 mW (<= 44.40) |
| clock gates added; flip-flops behind them | - | - | - | 115; 1,357 | 115; 1,357 |
| instances changed by the ECO rounds (4 % of instances) | - | 0 of 43,466 | 9 of 43,468 | - | 0 of 43,849 |
| placed cells (about 32,000, estimate) | 43,466 | 43,466 | 43,468 | 43,849 | 43,849 |
| drain of an integration (2,150 cycles) | 1,585 | 1,585 | 1,585 | 1,585 | 1,585 |
| spare cells taken by the m2 change (no cell added) | 32 | 32 | 32 | - | - |
| views: rebuilt equal; own 25 checks | pass | pass | pass | pass | pass |

`ddm64`, 64 lags, stepping m2 (ID 0xDD4D4003): die 2109.12 x 1512.00 um (3,188,989 um2,
goal at most 3,190,000), 53.98 % starting utilization.

| target (limit) | ddm64_base_m2 | ddm64_eco_m2 |
|---|---|---|
| `clk` period (8.4268 / 8.1459 ns) | 8.4268 | 8.1459 |
| setup slack (>= 0) | +0.482 | +0.201 |
| hold slack, 50 ps uncertainty (>= 0) | +0.048 | +0.048 |
| `clk` setup / hold change from the start (2 % of the period; own) | +0.000 / -0.000 | +0.000 / -0.000 |
| `pslverr` from `psel` and `penable`: setup / hold (4 ns budget; own) | +2.304 / +0.287 | +2.250 / +0.303 |
| fall of `rst_n` to `pslverr` through the clears, slow corner (own report) | 6.32 | 6.52 |
| `clk` insertion / skew (2.7 / 0.6 ns; own) | 2.035 / 0.400 | 2.035 / 0.400 |
| IR drop (3 % a rail) | 0.069 % | 0.071 % |
| power at the workload | 60.67 mW | 62.74 mW |
| placed cells (about 32,000, estimate) | 50,981 | 50,981 |
| drain of an integration (2,150 cycles) | 2,097 | 2,097 |
| spare cells taken by the m2 change (no cell added) | 44 | 44 |
| views: rebuilt equal; own 25 checks | pass | pass |

Both m2 RTLs pass their twelve bench runs bit for bit against the model, the 24 E1
abandonments and the E2 cases around every reset (363 each) among them, and the reset
length check with no erratum excepted; the same cases fail on the m1 RTL exactly as the
errata state. The lp RTL passes the twelve m2 runs and is proved equal to the m2
reference netlist register to register, with clock gates as enables. Coverage is 99.79 %
of lines in m2 and 99.80 % in lp, mutants 29 of 30 in each and 19 of 20 of the control
mutants in `ddm`'s m2 and lp, every survivor proved equivalent (doc/verification.rst,
sections 16 and 17).

## What is closed and what is open

Closed (details in the document named):
- RTL, model and bench of both products at full size (doc/units.rst, doc/verification.rst).
- Fifteen revisions signed off with the release bars from a clean clone, their hand-off views compared by checksum, no netlist committed (doc/release.rst, section 2; doc/integration.rst, section 11).
- Timing ECO rounds and the metal-only steppings m1 and m2 (doc/eco.rst, sections 6, 7, 11 and 13).
- Errata E1 and E2 fixed in stepping m2 (doc/interface.rst, section 9; doc/integration.rst, section 14).
- START and STOP refused from the first `pclk` edge after `rst_n` falls in steppings m2 and lp, in both products (release 6.1; doc/interface.rst, section 9.2; doc/eco.rst, section 13.2).
- Stepping lp with both power goals met (doc/plan.rst, section 16; doc/eco.rst, section 14).
- The 64-lag derivative with its outline in the locked limits (doc/plan.rst, section 14).

Open (reasons in doc/release.rst, section 11):
- One limit of stepping m2 near a reset: RUNNING reads 0 in a STATUS read ending 4 or 5 `pclk` edges after `presetn` rises (doc/interface.rst, section 9.2).
- The window of `rst_n`'s fall: a START or STOP whose access phase ends within about 15 ns after the fall (8 ns of `pslverr`'s budget and up to 6.87 ns from `rst_n` through the clears) may still complete with PSLVERR 0 and be dropped by the reset, as a command in flight is; the E2 and reset length checks keep reset edges 0.25 ns from clock edges on the RTL and do not see it (doc/interface.rst, section 9.2; doc/crossings.rst, section 7).
- Errata E1 and E2 stay in the eight revisions of release 4.0 (doc/integration.rst, section 14).
- Steppings m1, m2 and lp stand in the RTL under defines, not as patches in eco/ (doc/plan.rst, sections 13, 15 and 16).
- Size above the estimate: 43,466, 43,849 (lp) and 50,981 placed cells against about 32,000 (doc/plan.rst, sections 10 and 14.2).
- Thin margins: fast_m2 +0.324 ns, ddm64_eco_m2 +0.201 ns of setup at the stream's handshake; hold +0.0073 ns on `ddm`'s m2 `pclk` path from `paddr[7]`, +0.036 ns on lp's scan path from `spare_9_ff` at the fast corner, +0.047 ns at an SRAM input (doc/eco.rst, sections 7.7, 12 and 13).
- The reset length and E2 checks run on the m2 RTL only; the lp RTL rests on the lp-to-m2 proof (`scan_en` and `test_mode` at 0, glitches not looked for), the unit benches cover only the released code, and the m2 E1 drain-position probe runs only in `make test-function-m2` (doc/verification.rst, sections 15 and 17.5).
- CI's margin to its 20-minute aim is thin and depends on the machine's load: a clean dry run alone took 1,171 s, one beside the release run 1,441 s, and CI's own run of release 6.0 1,390 s; and CI's flow to the clock tree does not fail on an unconnected supply (sign-off's grid check in `make signoff` does).

## Test, build and sign-off

- Test command: `make test` (model, unit tests, bench, function, E1 and E2 checks and
  their reproduction on the m1 RTL, early layout and equivalence checks of both products
  and of stepping lp; doc/verification.rst). CI runs `.ci/run`, which installs what it
  uses, builds in a new empty folder under /var/cache and calls `make test`: 1,171 s in a
  clean dry run of commit c93a2d9 alone with an empty HOME (1,441 s for the release
  commit a4adeae beside the release run), against an aim of 20 minutes (open).
- Build: `build/` must be a link to a folder under /var/cache. `make` builds `ddm`'s
  base from RTL to GDS; `make eco`, `make fast`, `make m1`, `make m2` the other
  revisions; `make STEPPING=lp flow` and `make STEPPING=lp eco` stepping lp;
  `make PRODUCT=ddm64 flow` and `make PRODUCT=ddm64 eco` the derivative; `make views`
  the hand-off views in build/views/REV.
- Sign-off: `make signoff RELEASE=1` builds all fifteen revisions and their views,
  runs the fifteen whole sign-offs with the release bars, three side by side, every own
  check with its negative test, and writes build/signoff_summary.txt (doc/signoff.rst).

## Tools

The project needs the machine's `signoff` command (its sign-off), the design tools for
synthesis, place and route, simulation and equivalence named with their versions and
steps in tools/README.rst, OpenROAD, OpenSTA, Yosys, KLayout, Verilator, Python 3 with
numpy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT` (flow platforms under
`$FLOW_HOME`).

## Repository

rtl/, tb/, model/, tests/ (checks and cases), constraints/, flow/ (layout scripts, ECO
rounds in flow/eco), mk/, tools/ (design tool commands), signoff/, doc/ (specification,
interface, checks, integration, release), runs/ (run records in runs/index.rst, excerpts,
power reports, pictures), views/ (committed hand-off views).
