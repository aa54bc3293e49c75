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

![layout](runs/layout.png)

The picture is the routed base layout (`make`, runs/layout.png): the correlator array
in the west band, the corner-turn macros CT0 to CT3 on the south and north edges, the
bin macros BIN0 and BIN1 facing each other across the stream channel on the east edge.

## Targets and measured results

Base revision: whole sign-off `make signoff` (SIGNOFF PASS ddm-base, runs/signoff_base.txt);
eco revision: whole sign-off `make signoff-eco` (runs/signoff_eco.txt); both recorded in
runs/signoff.csv; the project's own reports in runs/. Figures from commit bd2d2d6 (base)
and eb01fff (eco, the same layout).

| target | limit | measured (base) | source |
|---|---|---|---|
| sample clock, base | 118.668 MHz (8.4268 ns), slow corner with OCV | setup slack +0.496 ns | sign-off slack |
| hold, slow and fast corners | 0.05 ns uncertainty | hold slack +0.045 ns (fast corner) | sign-off slack |
| APB clock | 50 MHz, asynchronous | met (all modes and corners) | sign-off slack, constrained |
| scan shift | 25 MHz, both clocks | met | sign-off slack (mode shift) |
| port budgets | 4.1 / 3.3 / 8 ns from the clock pin | held as locked | sign-off sdc |
| clock insertion / skew | 2.7 ns / 0.6 ns | 2.106 ns / 0.440 ns (slow corner, all sinks incl. SRAM pins) | runs/10_route_clocks.txt |
| starting utilization | 54 % at about 1.4:1 | 53.9 %, die 2033.28 x 1459.08 um (1.394:1); 60.4 % after routing | runs/layout.txt |
| static IR drop | 3 % per rail | 0.066 % (0.79 mV) | sign-off ir |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held | sign-off routing |
| size | about 32,000 placed cells | 44,285 placed cells at LAGS = 48 (the smallest allowed) | runs/layout.txt, runs/lags_choice.txt |
| drain of an integration | 2,150 cycles at most | 1,585 cycles | sign-off goals (bench_drain_cycles) |
| ECO exposure (DR-8) | at most 4 % of instances | 0 endpoints under 0.281 ns | runs/10_route_timing.txt |
| sample clock, eco | 122.76 MHz (8.1459 ns), all other targets unchanged | setup slack +0.215 ns, hold +0.045 ns; whole sign-off of the eco variant | runs/signoff_eco.txt |
| ECO changes | at most 4 % of instances, no new flip-flop, frozen logic, pins, macros, tree | 0 instances added, resized or moved (round 1); equivalent to the frozen netlist and the RTL | doc/eco.rst, sign-off frozen and goals |

Power at the workload: 48.1 mW (sign-off power).

## What is closed and what is open

Closed:
- The RTL of every unit at full size, frozen at commit 096c4c1 (doc/plan.rst, section 9),
  with unit tests; the block bench (11 runs) passes bit for bit against the model;
  coverage and mutants meet their bars.
- The base revision at 118.668 MHz: routed to GDS; the whole sign-off passes in both
  modes (func, shift) at every corner.
- The eco revision at 122.76 MHz: one scripted ECO round on the routed base
  (flow/eco/round1.tcl) found no failing path, because the base was built with a margin
  to 8.146 ns (DR-8); it changed no instance, is proved equivalent, and the whole
  sign-off of the eco variant passes. Its GDS is the base's layout.
- Equivalence stage, scan flush test and the hand-off views of both revisions
  (`make equiv`, `make test-scan`, `make views`).

Open, and weak points:
- Size: 44,285 placed cells against the estimate of about 32,000, at the smallest
  allowed LAGS (48); runs/lags_choice.txt.
- Thin margins: hold +0.045 ns at the fast corner; clock skew 0.440 ns by the project's
  report (limit 0.6 ns, flow aim 0.4 ns).
- CI runs `make test` (model, units, bench, early and function checks); the whole
  sign-offs (about 25 minutes each, mostly DRC) are run with `make signoff` and
  `make signoff-eco` and recorded in runs/signoff.csv, not in CI.
- The LEF abstract leaves TopMetal1 open between the supply straps; the chip must not
  route on TopMetal1 over the block (doc/integration.rst).
- Mutants that survive (listed with their reasons in doc/verification.rst), and no
  bench run shows that FFT_SAT stays clear when software clears it during a stall.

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

- Test command: `make test` (model tests, unit tests, bench, sign-off's early checks of
  both SDCs for base and eco, sign-off's design, bench, coverage and mutants checks;
  about 7 minutes). CI runs `.ci/run`, which installs what it uses and calls it.
- `make` builds every flow result of the base from the committed files (synthesis to
  GDS, about a minute at 8 threads); `make STAGE` stops at a stage (synth, floorplan,
  scan_swap, pdn, scan_stitch, place, cts, repair, groute, route, stream).
- `make signoff`: the whole sign-off of the base (about 25 minutes, most of it DRC).
- `make eco`: the ECO rounds on the routed base (build/ddm/eco); `make signoff-eco`: the
  whole sign-off of the eco revision.
- `make equiv`: the equivalence stage (eqcheck) of the routed netlist against the
  synthesized netlist and the RTL; `make test-scan`: the scan flush test.
- `make views`: the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC)
  in build/views/VARIANT.
