# -----------------------------------------------------------------------------
# tools/unit/synth_fft.tcl: trial synthesis of ddm_fft or ddm_power
# -----------------------------------------------------------------------------

# ddm_fft or ddm_power, output folder, period in ns
set top [lindex $argv 0]
set out [lindex $argv 1]
set synth_period 6.0
if {[llength $argv] > 2} {
  set synth_period [lindex $argv 2]
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set pdk_root /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
  set pdk_root $::env(PDK_ROOT)
}
set pdk [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_stdcell]

set rtl_files [list $root/rtl/ddm_clock_gate.v $root/rtl/ddm_power.v]
foreach f [glob $root/rtl/ddm_fft*.v] {
  lappend rtl_files $f
}

file mkdir $out
set_thread_count 4
read_liberty $pdk/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $pdk/lef/sg13g2_tech.lef
set_design_rules -same_polarity
read_rtl -top $top $rtl_files
link_design $top

# Constraints: clk at 8.146 ns; setup uncertainty 0.25 ns plus 0.3 ns for the scan
# flip-flops' setup (counts the plain flip-flop's setup twice); 5 % late derate.
set sdc [open $out/$top.sdc w]
puts $sdc "create_clock -name clk -period 8.146 \[get_ports clk\]"
puts $sdc "set_clock_uncertainty -setup 0.55 \[get_clocks clk\]"
puts $sdc "set_timing_derate -late 1.05"
puts $sdc "set_input_delay 1.0 -clock clk \[delete_from_list \[all_inputs\] \[get_ports clk\]\]"
puts $sdc "set_output_delay 1.0 -clock clk \[all_outputs\]"
close $sdc
read_sdc $out/$top.sdc

synthesize -period $synth_period
write_netlist $out/$top.v
report_cell_usage
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins]
report_checks
