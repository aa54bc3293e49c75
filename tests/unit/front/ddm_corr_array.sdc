# Constraints of the trial synthesis of ddm_corr_array alone: the sample clock at the
# ECO period, the setup uncertainty and a 5 % late derate. Synthesis maps to plain
# flip-flops; scan insertion later makes them scan flip-flops, whose setup in the
# slow library is about 0.15 ns longer. The setup uncertainty is 0.25 ns plus a full
# 0.3 ns for the scan flip-flop's setup, on top of the plain flip-flop's own setup.
# The S2 inputs come from registers of ddm_wipe and ddm_input, so they arrive after
# one clock-to-output delay; so do the synchronized reset and scan_en. The dump
# outputs go to registers of the corner-turn unit.
create_clock -name clk -period 8.146 [get_ports clk]
set_clock_uncertainty -setup 0.55 [get_clocks clk]
set_timing_derate -late 1.05
set_input_delay 0.6 -clock clk [get_ports {w_i* w_q* s1_c* s2_first s2_dump rst_n scan_en}]
set_output_delay 1.0 -clock clk [get_ports {dump_valid dump_lag* dump_a* dump_b* acc_sat}]
