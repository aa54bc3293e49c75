# Sign-off limits of the 64-lag derivative of the delay-Doppler map correlator
# (level ddm64), from its requirements: IHP SG13G2, sample clock 118.668 MHz,
# APB clock 50 MHz, scan shift at 25 MHz, about 32,000 placed cells estimated at
# 64 lags, static IR drop at most 3 %, signals on Metal1 to Metal5, supply up to
# TopMetal1. The targets are those of level ddm.
# Corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C;
# the kit's only fast view of the SRAM is fast_1p32V_m55C.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the 32,000 estimated at 64 lags, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                # static drop per supply net, as a share of the supply

[routing]
top_layer = "Metal5"           # signals route on Metal1 to Metal5
top_supply_layer = "TopMetal1" # the grid uses Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks. The first entry that matches binds, so each is tied to its mode.
[[timing.clock]]
name = "clk"                   # sample clock, 116 x 1.023 MHz = 118.668 MHz
modes = ["func"]
period_ns = 8.4268
uncertainty_ns = [0.05, 0.25]  # hold, setup

[[timing.clock]]
name = "pclk"                  # APB clock, 50 MHz, asynchronous to clk
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"                     # scan shift at 25 MHz, on every clock
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets. Interface budgets count from the edge at the clock pin, as the
# chip integrator sees the block. Named entries come before the catch-all ones.
[[timing.port]]
name = ["fe_*", "cr_*"]        # sample and replica buses: 4.1 ns, counted from the clock pin at the south-west corner
modes = ["func"]
input_ns = [0.0, 4.1]
against = "pin"

[[timing.port]]
name = ["m_axis_*"]            # AXI4-Stream master: 3.3 ns in and out, counted from the clock pin
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
against = "pin"

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"]   # APB and its interrupt: 8 ns on pclk, counted from its pin
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["scan_*", "test_mode"] # test ports, where functional mode times them at all
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"                     # every port in scan shift: a quarter of the 40 ns period
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"                     # drivers and loads of the neighbouring blocks, clocks included
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: the FFT drains an integration in about 2,100 cycles, from the
# first corner-turn read to the last bin write ('FIGURE drain_cycles N').
[[goal]]
figure = "bench_drain_cycles"
max = 2150

# Outline, fixed from the first synthesis: 54 % starting utilization in a rectangle of
# about 1.4:1 gives 2109.12 x 1512.00 um (3,188,989 um2) at LAGS = 64. No later change grows it.
[[goal]]
figure = "die_area_um2"
max = 3190000
