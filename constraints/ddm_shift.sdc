# Scan shift mode of ddm (sign-off mode "shift").
#
# Both clocks run at 25 MHz (40 ns) from the tester; scan_en and test_mode are 1, so
# every flip-flop takes its scan input and every reset passes straight from its pin
# (the reset synchronizers are bypassed). Chains 0 to 7 run on clk, chain 8 on pclk.
# Every port has a quarter of the shift period, counted from the mean clock arrival.

set ddm_shift_period 40.0
set ddm_port_budget [expr {0.25 * $ddm_shift_period}]

source /opt/signoff/sdc.tcl

# Clocks.
create_clock -name clk -period $ddm_shift_period [get_ports clk]
create_clock -name pclk -period $ddm_shift_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation: 5 % early and late on cells and nets, clock and data paths.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Case analysis. This is true because the tester holds scan_en at 1 for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# This is true because the tester holds test_mode at 1 in every test mode, so the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads of the neighbouring blocks, on every port, clocks included.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Every port but the clocks and the asynchronous resets: a quarter of the period of
# its clock, from the mean arrival. The APB side and chain 8 are on pclk, the rest on clk.
set clk_in [get_ports {fe_i[*] fe_q[*] cr_code[*] m_axis_tready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set pclk_in [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[8]}]
set pclk_out [get_ports {prdata[*] pready pslverr irq scan_out[8]}]
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$clk_outside -max $ddm_port_budget $clk_in
set_input_delay {*}$clk_outside -min 0.0 $clk_in
set_output_delay {*}$clk_outside -max $ddm_port_budget $clk_out
set_output_delay {*}$clk_outside -min 0.0 $clk_out
set_input_delay {*}$pclk_outside -max $ddm_port_budget $pclk_in
set_input_delay {*}$pclk_outside -min 0.0 $pclk_in
set_output_delay {*}$pclk_outside -max $ddm_port_budget $pclk_out
set_output_delay {*}$pclk_outside -min 0.0 $pclk_out

# Asynchronous reset inputs. This is true because the tester changes rst_n and presetn
# only while the clocks are stopped; in this mode they reach every flip-flop's reset pin
# through the synchronizer bypass, so their delay is bounded to a quarter of the period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $ddm_port_budget
# This is true because rst_n does not change while clk runs: hold has no meaning.
set_false_path -hold -from [get_ports rst_n]
# This is true for presetn as for rst_n, on the pclk side.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $ddm_port_budget
# This is true because presetn does not change while pclk runs: hold has no meaning.
set_false_path -hold -from [get_ports presetn]

# Crossings between the asynchronous clocks (doc/crossings.rst). Every path between clk
# and pclk starts at one of the registers below and ends at a ddm_sync first stage or at
# a hold register that a synchronized request enables; any other path between the two
# clocks would be a design error, so the clocks are bounded start point by start point
# and never cut as groups. Held data settle within one clk period, two destination
# edges before the capture: each start point is bounded to 8.0 ns, as in the functional
# mode, and its hold check, which has no meaning between asynchronous clocks, is removed.

# The reset copies u_rst_pclk.stage2 and u_rst_clk.stage2 start no crossing here: in
# this mode test_mode passes the raw resets round the reset synchronizers, so their
# bounds belong to the functional mode alone.

# pclk to clk.
# This is true because the command request enters the synchronizer u_cmd_rx.u_req_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_cmd_tx.req_q*}] -to [get_clocks clk]
# This is true because the capture on clk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_cdc.u_cmd_tx.req_q*}] -to [get_clocks clk]
# This is true because the command code is held while its request is 1 and captured after the synchronized request: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.cmd_code*}] -to [get_clocks clk]
# This is true because the capture on clk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_cdc.cmd_code*}] -to [get_clocks clk]
# This is true because the bundle request enters the synchronizer u_cfg_rx.u_req_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_cfg_tx.req_q*}] -to [get_clocks clk]
# This is true because the capture on clk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_cdc.u_cfg_tx.req_q*}] -to [get_clocks clk]
# This is true because the applied bundle is held while its request is 1 and captured after the synchronized request: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_apb.ap_*}] -to [get_clocks clk]
# This is true because the capture on clk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_apb.ap_*}] -to [get_clocks clk]
# This is true because the event acknowledge enters the synchronizer u_ev_tx.u_tx.u_ack_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_ev_rx.ack_q*}] -to [get_clocks clk]
# This is true because the capture on clk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_cdc.u_ev_rx.ack_q*}] -to [get_clocks clk]

# clk to pclk.
# This is true because the command acknowledge enters the synchronizer u_cmd_tx.u_ack_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_cmd_rx.ack_q*}] -to [get_clocks pclk]
# This is true because the capture on pclk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_cdc.u_cmd_rx.ack_q*}] -to [get_clocks pclk]
# This is true because the bundle acknowledge enters the synchronizer u_cfg_tx.u_ack_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_cfg_rx.ack_q*}] -to [get_clocks pclk]
# This is true because the capture on pclk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_cdc.u_cfg_rx.ack_q*}] -to [get_clocks pclk]
# This is true because the event request enters the synchronizer u_ev_rx.u_req_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_ev_tx.u_tx.req_q*}] -to [get_clocks pclk]
# This is true because the capture on pclk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_cdc.u_ev_tx.u_tx.req_q*}] -to [get_clocks pclk]
# This is true because the event vector is held while its request is 1 and captured after the synchronized request: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_ev_tx.hold*}] -to [get_clocks pclk]
# This is true because the capture on pclk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_cdc.u_ev_tx.hold*}] -to [get_clocks pclk]
# This is true because the reload request enters the synchronizer u_reload_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.reload*}] -to [get_clocks pclk]
# This is true because the capture on pclk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_cdc.reload*}] -to [get_clocks pclk]
# This is true because the running level enters the synchronizer u_running_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_ctrl.running*}] -to [get_clocks pclk]
# This is true because the capture on pclk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_ctrl.running*}] -to [get_clocks pclk]
