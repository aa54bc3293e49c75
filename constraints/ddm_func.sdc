# Functional mode of ddm (sign-off mode "func").
#
# Two clocks: clk, the sample clock (118.668 MHz in the base revision, 122.76 MHz
# after the ECO), and pclk, the APB clock (50 MHz), asynchronous to clk.
# Every interface budget counts from the edge at its clock's pin, as the chip
# integrator sees the block: port delays name the clock itself, never the mean
# arrival at the registers. The test ports count from the mean arrival.
#
# The period of clk follows DDM_CLK_PERIOD (an environment or Tcl variable) where
# it is given: 8.4268 ns for the base revision, 8.1459 ns for the ECO revision.

set ddm_clk_period 8.4268
if {[info exists ::env(DDM_CLK_PERIOD)]} {
  set ddm_clk_period $::env(DDM_CLK_PERIOD)
}
set ddm_pclk_period 20.0

source /opt/signoff/sdc.tcl

# Clocks.
create_clock -name clk -period $ddm_clk_period [get_ports clk]
create_clock -name pclk -period $ddm_pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation: 5 % early and late on cells and nets, clock and data paths.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Case analysis. This is true because in functional mode the chip holds scan shift off and
# leaves the reset synchronizers in the reset path: scan_en = 0 and test_mode = 0.
set_case_analysis 0 [get_ports scan_en]
# This is true because test_mode is 0 outside test, so each reset passes its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads of the neighbouring blocks, on every port, clocks included.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Sample and replica buses: valid 4.1 ns after the clk pin edge, held from the edge.
set fe_ports [get_ports {fe_i[*] fe_q[*] cr_code[*]}]
set_input_delay -clock clk -max 4.1 $fe_ports
set_input_delay -clock clk -min 0.0 $fe_ports

# AXI4-Stream master: 3.3 ns in and out, counted from the clk pin edge.
set axis_in [get_ports m_axis_tready]
set axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay -clock clk -max 3.3 $axis_in
set_input_delay -clock clk -min 0.0 $axis_in
set_output_delay -clock clk -max 3.3 $axis_out
set_output_delay -clock clk -min 0.0 $axis_out

# APB slave and its interrupt: 8 ns on pclk, counted from the pclk pin edge.
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_input_delay -clock pclk -max 8.0 $apb_in
set_input_delay -clock pclk -min 0.0 $apb_in
set_output_delay -clock pclk -max 8.0 $apb_out
set_output_delay -clock pclk -min 0.0 $apb_out

# Test ports: a quarter of the period of their chain's clock, from the mean arrival.
# Chains 0 to 7 and both test controls are on clk, chain 8 on pclk.
set clk_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set pclk_test_in [get_ports {scan_in[8]}]
set pclk_test_out [get_ports {scan_out[8]}]
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$clk_outside -max [expr {0.25 * $ddm_clk_period}] $clk_test_in
set_input_delay {*}$clk_outside -min 0.0 $clk_test_in
set_output_delay {*}$clk_outside -max [expr {0.25 * $ddm_clk_period}] $clk_test_out
set_output_delay {*}$clk_outside -min 0.0 $clk_test_out
set_input_delay {*}$pclk_outside -max [expr {0.25 * $ddm_pclk_period}] $pclk_test_in
set_input_delay {*}$pclk_outside -min 0.0 $pclk_test_in
set_output_delay {*}$pclk_outside -max [expr {0.25 * $ddm_pclk_period}] $pclk_test_out
set_output_delay {*}$pclk_outside -min 0.0 $pclk_test_out

# Asynchronous reset inputs. This is true because rst_n and presetn are asserted at any
# time and released through the reset synchronizers u_rst_clk and u_rst_pclk, which
# are their only loads in this mode; their timing is bounded by a maximum delay of half
# the sample period, which keeps each synchronizer beside its pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4.0
# This is true because the synchronizer takes the release of rst_n at any phase: hold has no meaning.
set_false_path -hold -from [get_ports rst_n]
# This is true for presetn as for rst_n: u_rst_pclk synchronizes its release to pclk.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 4.0
# This is true because u_rst_pclk takes the release of presetn at any phase: hold has no meaning.
set_false_path -hold -from [get_ports presetn]

# Crossings between the asynchronous clocks (doc/crossings.rst). Every path between clk
# and pclk starts at one of the registers below and ends at a ddm_sync first stage or at
# a hold register that a synchronized request enables; any other path between the two
# clocks would be a design error, so the clocks are bounded start point by start point
# and never cut as groups. Held data settle within one clk period, two destination
# edges before the capture: each start point is bounded to 8.0 ns and its hold check,
# which has no meaning between asynchronous clocks, is removed.

# pclk to clk.
# This is true because the pclk reset copy must reach u_pclk_up before a torn capture is
# checked three clk edges later (doc/crossings.rst section 4): 4.0 ns.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_rst_pclk.stage2*}] -to [get_cells {u_cdc.u_pclk_up.stage1*}]
# This is true because the pclk reset copy enters u_cdc.u_pclk_up, and through the resets of u_apb.ap_* the bundle that u_cfg_rx captures: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_rst_pclk.stage2*}] -to [get_clocks clk]
# This is true because the capture on clk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_rst_pclk.stage2*}] -to [get_clocks clk]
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
# This is true because the clk reset copy enters u_cdc.u_clk_up, and through the resets of clk registers the pclk synchronizers: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_rst_clk.stage2*}] -to [get_clocks pclk]
# This is true because the capture on pclk does not depend on the phase of the other clock.
set_false_path -hold -from [get_cells {u_rst_clk.stage2*}] -to [get_clocks pclk]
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
