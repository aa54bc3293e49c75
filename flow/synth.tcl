# Stage 1: synthesis of ddm with gatesyn.
#   gatesyn flow/synth.tcl FILE_LIST NETLIST   (DDM_REPORTS from the environment)
# FILE_LIST holds the RTL files of design.json, one a line. The netlist is mapped to the
# slow corner's cells, with the SRAM's slow Liberty read last, and the wires estimated
# from the technology LEF. The units stay apart as modules while they are built (logic
# is still optimised across their borders) so that every cell of the flat netlist
# names its unit; runs/ gets the cell count of each unit.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] unit_counts.tcl]
lassign $argv file_list netlist
set report_dir $::env(DDM_REPORTS)
set detail_dir [file join $ddm_build reports]
file mkdir $report_dir $detail_dir

set channel [open $file_list r]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel

set_thread_count $ddm_threads

# Libraries: the standard cells first (they set the units), the SRAM last.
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
# Each module stays a unit of its own, with logic optimised across the borders, so that
# the flat netlist's cell names begin with their unit's instance path.
set_keep_hierarchy -all -across

# Ties: each constant output port gets its own tie cell; placement gives every tied
# input its own one beside it (repair_tie_fanout).
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top ddm -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $ddm_sdc_func

# ECO margin: every clk path is built for the ECO period, while the constraints stay the
# base's. The setup uncertainty on clk grows by the difference of the two periods.
set_clock_uncertainty -setup [expr {0.25 + $ddm_eco_margin}] [get_clocks clk]

# The RTL's clock gates (ddm_clock_gate, sg13g2_slgcp_1) stay as instantiated.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize
report_results
report_results > $report_dir/synth_summary.txt
report_cell_usage > $detail_dir/synth_cells.txt
report_checks -path_count 50 -format end > $detail_dir/synth_ends.txt
report_estimate > $detail_dir/synth_estimate.txt
write_netlist -flat -paths $netlist
ddm_unit_counts $netlist $report_dir/synth_cells_by_unit.txt
