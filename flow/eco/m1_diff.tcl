# -----------------------------------------------------------------------------
# flow/eco/m1_diff.tcl: registers whose function stepping m1 changes
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] m1_logic.tcl]

# Both reference netlists and the report, from make
foreach name {DDM_M1_BASE_NETLIST DDM_M1_NETLIST DDM_REPORT} {
  if {![info exists ::env($name)]} {
    error "m1: $name is not set (mk/m1.mk sets it)"
  }
}
# The difference that the change implements, the define DDM_M1's: the step fails on any
# other, since the change script edits exactly these
set m1_expected_differ {u_apb.irq_q/D {u_apb.prdata_q[0]/D} {u_apb.prdata_q[12]/D} {u_apb.prdata_q[1]/D}}
set m1_expected_new {u_apb.ie_binsat}

ddm_read_views
set started [clock seconds]
set base [m1_read_verilog $::env(DDM_M1_BASE_NETLIST)]
set m1 [m1_read_verilog $::env(DDM_M1_NETLIST)]
ddm_step "m1: read [llength [dict get $base cells]] and [llength [dict get $m1 cells]] combinational cells, [dict size [dict get $base points]] and [dict size [dict get $m1 points]] compare points"
set base_values [m1_simulate $base]
set m1_values [m1_simulate $m1]
set found [m1_compare $base $base_values $m1 $m1_values]
set differ [dict get $found differ]
set new [m1_point_cells [dict get $found only_b]]
set gone [m1_point_cells [dict get $found only_a]]

set text "Registers whose function stepping m1 changes, by simulation ($m1_sim_bits random vectors a point, the same on the same leaves)\n"
append text "first stepping: $::env(DDM_M1_BASE_NETLIST)\nstepping m1: $::env(DDM_M1_NETLIST)\n"
append text "compare points (register D and RESET_B, clock-gate enables, macro inputs, output ports): [dict size [dict get $base points]] and [dict size [dict get $m1 points]]; equal [dict get $found equal]\n"
append text "differ: [join $differ {, }]\n"
append text "in stepping m1 alone: [join $new {, }]\n"
append text "in the first stepping alone: [join $gone {, }]\n"
set failures {}
if {[lsort $differ] ne [lsort $m1_expected_differ]} {
  lappend failures "the differing points are not [join $m1_expected_differ {, }]"
}
if {$new ne $m1_expected_new || [llength $gone]} {
  lappend failures "the registers of one netlist alone are not the new $m1_expected_new"
}
append text "time: [expr {[clock seconds] - $started}] s\n"
if {[llength $failures]} {
  append text "FAIL m1 difference: [join $failures {; }]\n"
} else {
  append text "PASS m1 difference: exactly the four changed D functions and the new register that the change implements\n"
}
ddm_write_file $::env(DDM_REPORT) $text
puts $text
if {[llength $failures]} {
  error "m1: [join $failures {; }]"
}
