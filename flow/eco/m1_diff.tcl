# -----------------------------------------------------------------------------
# flow/eco/m1_diff.tcl: registers whose function stepping m1 changes
# -----------------------------------------------------------------------------
# Pre-step of stepping m1's change (doc/eco.rst, section 11). Reads the first
# stepping's reference netlist (build/ddm/1_synth.v) and stepping m1's
# (build/ddm_m1/1_synth.v), simulates both with the same random words on the same
# leaves (flow/eco/m1_logic.tcl) and lists the compare points whose words differ and
# the registers that one netlist alone has. The change script edits exactly these; the
# step fails unless they are the D inputs of u_apb.prdata_q[0], prdata_q[1],
# prdata_q[12] and u_apb.irq_q, and the new register u_apb.ie_binsat, the difference
# that the RTL's define DDM_M1 makes (doc/interface.rst, section 6).
# From the environment: DDM_M1_BASE_NETLIST, DDM_M1_NETLIST, DDM_REPORT.
source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] m1_logic.tcl]

foreach name {DDM_M1_BASE_NETLIST DDM_M1_NETLIST DDM_REPORT} {
  if {![info exists ::env($name)]} {
    error "m1: $name is not set (mk/m1.mk sets it)"
  }
}
# The difference that the change implements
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
