# -----------------------------------------------------------------------------
# constraints/ddm_shift.sdc: timing constraints of the scan shift mode
# -----------------------------------------------------------------------------

# shift period, port budget
set ddm_shift_period 40.0
set ddm_port_budget [expr {0.25 * $ddm_shift_period}]

# mean arrival helper
source /opt/signoff/sdc.tcl

# clocks and uncertainty
create_clock -name clk -period $ddm_shift_period [get_ports clk]
create_clock -name pclk -period $ddm_shift_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation, 5 %
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Case analysis: the tester holds scan_en at 1 for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Case analysis: the tester holds test_mode at 1 in every test mode, so the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ports, from mean arrival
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

# Asynchronous reset: the tester changes rst_n only while the clocks stand, and
# it reaches every reset pin of clk through the synchronizer bypass.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $ddm_port_budget
# rst_n does not change while clk runs: hold has no meaning.
set_false_path -hold -from [get_ports rst_n]
# Asynchronous reset: presetn as rst_n, on the pclk side.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $ddm_port_budget
# presetn does not change while pclk runs: hold has no meaning.
set_false_path -hold -from [get_ports presetn]

# Crossings, bounded as in the functional mode (doc/crossings.rst, section 7).
# The reset copies start none here: test_mode bypasses the reset synchronizers.

# pclk to clk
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
