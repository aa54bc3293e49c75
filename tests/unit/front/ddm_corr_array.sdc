# -----------------------------------------------------------------------------
# tests/unit/front/ddm_corr_array.sdc: trial constraints of ddm_corr_array
# -----------------------------------------------------------------------------
create_clock -name clk -period 8.146 [get_ports clk]
# 0.25 ns uncertainty plus 0.3 ns for the scan flip-flops' longer setup,
# inserted after synthesis (counts the plain flip-flop's setup twice)
set_clock_uncertainty -setup 0.55 [get_clocks clk]
set_timing_derate -late 1.05
# inputs from registers of ddm_wipe, ddm_input and the reset synchronizer
set_input_delay 0.6 -clock clk [get_ports {w_i* w_q* s1_c* s2_first s2_dump rst_n scan_en}]
# dump outputs into registers of the corner-turn unit
set_output_delay 1.0 -clock clk [get_ports {dump_valid dump_lag* dump_a* dump_b* acc_sat}]
