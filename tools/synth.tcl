# -----------------------------------------------------------------------------
# tools/synth.tcl: synthesis of ddm to the slow corner's cells
# -----------------------------------------------------------------------------

set ddm_flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $ddm_flow config.tcl]
source [file join $ddm_flow unit_counts.tcl]
# RTL files and, for a design file with defines, the defines: one a line each
lassign $argv file_list netlist define_list
set report_dir $::env(DDM_REPORTS)
set detail_dir [file join $ddm_build reports]
file mkdir $report_dir $detail_dir

set channel [open $file_list r]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel

set_thread_count $ddm_threads

# Libraries: standard cells first (they set the units), SRAM last
read_liberty -dont_use $ddm_synth_dont_use {*}$ddm_lib_slow
read_lef $ddm_tech_lef $ddm_cell_lef $ddm_sram_lef

# Registers pair by name with the RTL's, and none is joined or dropped for being
# constant or equal to another: sign-off's register match follows the RTL, and the S3
# broadcast copies (*_bc, one set per group of 8 lags) must stay apart to split the
# broadcast load across the correlator array. Registers store the RTL's value, never
# its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Units kept as modules, optimised across their borders: every cell of the flat
# netlist names its unit.
set_keep_hierarchy -all -across

# Tie cells: one per constant output port; placement shares them among nearby
# inputs (flow/ties.tcl).
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set define_args {}
if {$define_list ne ""} {
  set channel [open $define_list r]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} {
      lappend define_args -define $name=1
    }
  }
  close $channel
  puts "synth: defines [join $define_args { }]"
}

read_rtl -top ddm -ignore_assertions {*}$define_args {*}$rtl_files
read_sdc -read_dir /opt/signoff $ddm_sdc_func

# ECO margin: every clk path is built for the ECO period while the constraints stay
# the base's, so the setup uncertainty of clk grows by the difference of the periods.
set_clock_uncertainty -setup [expr {0.25 + $ddm_eco_margin}] [get_clocks clk]

# Instantiated clock gates kept
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize
report_results
report_results > $detail_dir/synth_summary.txt
# Summary for runs/: the report without the tool's own lines
set channel [open $detail_dir/synth_summary.txt r]
set lines {}
foreach line [split [string trimright [read $channel] \n] \n] {
  if {[regexp {^#|FLOW-[0-9]+|^cpu |^peak memory } $line]} {
    continue
  }
  lappend lines $line
}
close $channel
set channel [open $report_dir/synth_summary.txt w]
puts $channel "Synthesis of ddm, slow corner, ideal clocks, wires by fanout, before any repair"
puts $channel [join $lines \n]
close $channel
report_cell_usage > $detail_dir/synth_cells.txt
report_checks -path_count 50 -format end > $detail_dir/synth_ends.txt
report_estimate > $detail_dir/synth_estimate.txt
write_netlist -flat -paths $netlist
ddm_unit_counts $netlist $report_dir/synth_cells_by_unit.txt
