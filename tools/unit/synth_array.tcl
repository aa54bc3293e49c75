# -----------------------------------------------------------------------------
# tools/unit/synth_array.tcl: trial synthesis of ddm_corr_array
# -----------------------------------------------------------------------------

# Lag count, output folder, the lag kept apart, period
set lags [lindex $argv 0]
set out [lindex $argv 1]
set keep_lag [lindex $argv 2]
set build_period [lindex $argv 3]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell]

set_thread_count 4
read_liberty [file join $kit lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_lef -tech [file join $kit lef sg13g2_tech.lef]
read_lef -library [file join $kit lef sg13g2_stdcell.lef]
set_design_rules -same_polarity
set_reset_inputs rst_n
# The S3 broadcast copies (*_bc) and the per-group S4 flags stay one set per group.
set_keep_registers
# one level per lag: its cell count
if {$keep_lag} {
  set_keep_hierarchy ddm_lag
}
read_slang -top ddm_corr_array -G LAGS=$lags \
  [file join $repo rtl ddm_corr_array.v] \
  [file join $repo rtl ddm_lag.v] \
  [file join $repo rtl ddm_clock_gate.v]
read_sdc [file join $repo tests unit front ddm_corr_array.sdc]
# optional build period, timed at 8.146 ns
if {$build_period eq ""} {
  synthesize
} else {
  create_clock -name clk -period $build_period [get_ports clk]
  synthesize
  create_clock -name clk -period 8.146 [get_ports clk]
}
write_netlist [file join $out ddm_corr_array_lags$lags.v]
report_cell_usage
report_design_area
report_checks -path_count 5
report_checks -path_count 20 -format end
report_wns
report_estimate -path_count 2
report_tns
