# -----------------------------------------------------------------------------
# constraints/ddm_func.sdc: timing constraints of the functional mode
# -----------------------------------------------------------------------------

# clk period from DDM_CLK_PERIOD
set ddm_clk_period 8.4268
if {[info exists ::env(DDM_CLK_PERIOD)]} {
  set ddm_clk_period $::env(DDM_CLK_PERIOD)
}
set ddm_pclk_period 20.0

# mean arrival helper
source /opt/signoff/sdc.tcl

# clocks and uncertainty
create_clock -name clk -period $ddm_clk_period [get_ports clk]
create_clock -name pclk -period $ddm_pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation, 5 %
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Case analysis: the chip holds scan shift off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Case analysis: test_mode is 0 outside test, so each reset passes its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# sample and replica buses
set fe_ports [get_ports {fe_i[*] fe_q[*] cr_code[*]}]
set_input_delay -clock clk -max 4.1 $fe_ports
set_input_delay -clock clk -min 0.0 $fe_ports

# AXI4-Stream master
set axis_in [get_ports m_axis_tready]
set axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay -clock clk -max 3.3 $axis_in
set_input_delay -clock clk -min 0.0 $axis_in
set_output_delay -clock clk -max 3.3 $axis_out
set_output_delay -clock clk -min 0.0 $axis_out

# APB slave and interrupt
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_input_delay -clock pclk -max 8.0 $apb_in
set_input_delay -clock pclk -min 0.0 $apb_in
set_output_delay -clock pclk -max 8.0 $apb_out
set_output_delay -clock pclk -min 0.0 $apb_out

# test ports, from mean arrival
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

# Asynchronous reset: rst_n loads only u_rst_clk and changes at any phase; 4.0 ns,
# half the sample period, keeps the synchronizer beside its pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4.0
# u_rst_clk takes the release of rst_n at any phase: no hold check.
set_false_path -hold -from [get_ports rst_n]
# Asynchronous reset: presetn loads only u_rst_pclk, bounded as rst_n.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 4.0
# u_rst_pclk takes the release of presetn at any phase: no hold check.
set_false_path -hold -from [get_ports presetn]

# Crossings, bounded start point by start point and never cut as clock groups
# (doc/crossings.rst, section 7).

# pclk to clk
# The 3-cycle check needs the pclk reset copy at u_pclk_up within 4.0 ns.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_rst_pclk.stage2*}] -to [get_cells {u_cdc.u_pclk_up.stage1*}]
# pclk reset copy into u_pclk_up, and through the resets of u_apb.ap_* into u_cfg_rx: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_rst_pclk.stage2*}] -to [get_clocks clk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_rst_pclk.stage2*}] -to [get_clocks clk]
# Command request into the synchronizer u_cmd_rx.u_req_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_cmd_tx.req_q*}] -to [get_clocks clk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_cdc.u_cmd_tx.req_q*}] -to [get_clocks clk]
# Command code, held while its request is 1: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.cmd_code*}] -to [get_clocks clk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_cdc.cmd_code*}] -to [get_clocks clk]
# Bundle request into the synchronizer u_cfg_rx.u_req_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_cfg_tx.req_q*}] -to [get_clocks clk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_cdc.u_cfg_tx.req_q*}] -to [get_clocks clk]
# Applied bundle, held while its request is 1: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_apb.ap_*}] -to [get_clocks clk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_apb.ap_*}] -to [get_clocks clk]
# Event acknowledge into the synchronizer u_ev_tx.u_tx.u_ack_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_ev_rx.ack_q*}] -to [get_clocks clk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_cdc.u_ev_rx.ack_q*}] -to [get_clocks clk]

# clk to pclk
# clk reset copy into u_clk_up, and through the resets of clk registers into the pclk synchronizers: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_rst_clk.stage2*}] -to [get_clocks pclk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_rst_clk.stage2*}] -to [get_clocks pclk]
# Command acknowledge into the synchronizer u_cmd_tx.u_ack_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_cmd_rx.ack_q*}] -to [get_clocks pclk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_cdc.u_cmd_rx.ack_q*}] -to [get_clocks pclk]
# Bundle acknowledge into the synchronizer u_cfg_tx.u_ack_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_cfg_rx.ack_q*}] -to [get_clocks pclk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_cdc.u_cfg_rx.ack_q*}] -to [get_clocks pclk]
# Event request into the synchronizer u_ev_rx.u_req_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_ev_tx.u_tx.req_q*}] -to [get_clocks pclk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_cdc.u_ev_tx.u_tx.req_q*}] -to [get_clocks pclk]
# Event vector, held while its request is 1: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.u_ev_tx.hold*}] -to [get_clocks pclk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_cdc.u_ev_tx.hold*}] -to [get_clocks pclk]
# Reload request into the synchronizer u_reload_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_cdc.reload*}] -to [get_clocks pclk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_cdc.reload*}] -to [get_clocks pclk]
# Running level into the synchronizer u_running_sync: 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_ctrl.running*}] -to [get_clocks pclk]
# Asynchronous clocks: hold has no meaning.
set_false_path -hold -from [get_cells {u_ctrl.running*}] -to [get_clocks pclk]
