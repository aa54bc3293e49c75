# Ledbury-DDM

Ledbury-DDM is the delay-Doppler map correlator of a spaceborne GNSS reflectometry
receiver, implemented in IHP SG13G2. It takes one 2-bit I/Q sample and one code
replica chip a cycle from the nadir front end, wipes off the carrier with a 32-bit
NCO, correlates 48 code lags (accumulate-and-dump over sub-blocks of 128 to 4,096
samples), turns the dumps through a ping-pong corner-turn memory, forms 32 Doppler
bins per lag with a streaming 32-point FFT, accumulates their power noncoherently
into 32-bit bins, and streams each map on a 64-bit AXI4-Stream master. An APB
register file on its own clock sets the NCO, the sub-block length and the integration
count. Six 512 x 64 SRAMs hold the corner turn (four) and the bins (two).

![placement](runs/placement.png)

The picture is the placement of the trial netlist (run `make flow`, commit named below).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| sample clock (base) | 118.668 MHz (8.4268 ns) | placed worst setup slack +0.924 ns (estimated wires, ideal clocks) | `make flow`, runs/6_place_timing.txt |
| sample clock (eco) | 122.76 MHz (8.1459 ns) | designed paths positive at 8.1459 ns after placement (SRAM read +0.775 ns) | runs/6_place_timing.txt |
| ECO exposure (DR-8) | at most 4 % of instances | 0 endpoints under 0.281 ns after placement | runs/6_place_timing.txt |
| clock insertion / skew | 2.7 ns / 0.6 ns | trial tree 2.100 ns / 0.319 ns (slow corner) | runs/7_cts_clocks.txt |
| utilization at the floorplan | 54 % at 1.4:1 | 53.9 %, die 2035.20 x 1459.08 um (1.395:1) | runs/floorplan.txt |
| size | about 32,000 placed cells | 36,990 synthesized, 42,251 placed instances at LAGS = 48 | runs/synth_summary.txt, runs/6_place_timing.txt |
| drain of an integration | 2,150 cycles at most | 1,585 cycles (LAGS = 48) | `make test-bench`, run workload |
| static IR drop | 3 % per rail | not yet measured | open |

Figures are from commit 8f57eec.

## What is closed and what is open

Closed:
- The RTL of every unit at full size, with unit tests; the block bench (11 runs)
  passes bit for bit against the model (`make test-bench`), and sign-off's design,
  bench and coverage checks pass.
- Constraints by mode; sign-off's early checks (lock, sdc, constrained, exceptions)
  pass in both modes for base and eco on the trial tree.
- The flow through placement and a trial clock tree.

Open (signoff/pending lists each item with its reason):
- Routing, GDS and the whole sign-off; the ECO revision.
- Mutants: 23 of 30 caught in the last run (the bar is 26).

## Layout of the repository

| path | content |
|---|---|
| rtl/ | Verilog, one module per file; top `ddm` |
| tb/ | the block bench (SystemVerilog for Verilator) |
| model/ | bit-exact Python model and the case generator |
| tests/ | model tests, unit tests, cases (tests/cases) |
| constraints/ | SDC by mode: func, shift |
| flow/ | the flow's Tcl, one script per stage |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification (plan.rst), interface, units, FFT, crossings, verification, reviews |
| runs/ | short excerpts of reports and pictures |

## Tools and commands

The project needs the machine's EDA tools: `signoff` (the project's sign-off),
gatesyn, laypnr, openroad, eqcheck, Verilator, Python 3 with numpy and pytest, and the
IHP SG13G2 kit under `$PDK_ROOT` (/opt/pdk). `build/` must be a link to a folder under
/var/cache.

- Test command: `make test` (model tests, unit tests, bench, early sign-off checks,
  sign-off's function checks). CI runs `.ci/run`, which installs what it uses and
  calls it.
- `make` builds every flow result from the committed files; `make STAGE` stops at a
  stage.
