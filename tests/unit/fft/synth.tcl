# Unit-level synthesis of ddm_fft or ddm_power with gatesyn, to check that the RTL
# reads and to measure its cell count and worst register-to-register path at the
# slow corner. Usage (from the repository root):
#   gatesyn tests/unit/fft/synth.tcl TOP OUT_DIR [SYNTH_PERIOD_NS]
# TOP is ddm_fft or ddm_power. The netlist is built for SYNTH_PERIOD_NS (6.0 by
# default: a margin for layout, as the flow applies) and timed against the
# constraints: clock 8.146 ns (the revision at 122.76 MHz),
# setup uncertainty 0.25 ns plus 0.3 ns for the setup time of the scan flip-flops
# that scan insertion puts in later (0.55 ns in all, which counts the plain
# flip-flop's own setup twice), 5 % late derate.
set top [lindex $argv 0]
set out [lindex $argv 1]
set synth_period 6.0
if {[llength $argv] > 2} {
  set synth_period [lindex $argv 2]
}
set root [pwd]
set pdk /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell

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
