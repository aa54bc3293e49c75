# -----------------------------------------------------------------------------
# flow/eco/m2_diff.tcl: stepping m2's difference against a start's spares
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal.tcl]
source [file join [file dirname [info script]] m1_logic.tcl]
source [file join [file dirname [info script]] m2_query.tcl]

foreach name {DDM_M2_M1_NETLIST DDM_M2_NETLIST DDM_M2_START DDM_REPORT} {
  if {![info exists ::env($name)]} {
    error "m2: $name is not set (mk/m2.mk sets it)"
  }
}
set m1_sim_bits $m2_sim_bits

# Where the define DDM_M2 may change the logic: the APB's registers, clock gates and
# pslverr (E2, ID version), the clears of clk_up's synchronizer (E2 at the fall of
# rst_n) and the split lag's register (E1). The step fails on a difference elsewhere,
# or if one of the four sites shows none.
set m2_allowed {{u_apb.*} {port pslverr} {u_cdc.u_clk_up.stage*/RESET_B} {u_ctm.ab_lag\[*\]/D}}
set m2_sites {{port pslverr} {u_apb.prdata_q\[0\]/D} {u_cdc.u_clk_up.stage*/RESET_B} {u_ctm.ab_lag\[*\]/D}}

ddm_read_views
read_db [file normalize $::env(DDM_M2_START)]
set started [clock seconds]

# Difference of the reference netlists, by simulation
set m1 [m1_read_verilog $::env(DDM_M2_M1_NETLIST)]
set m2 [m1_read_verilog $::env(DDM_M2_NETLIST)]
set m1_values [m1_simulate $m1]
set m2_values [m1_simulate $m2]
set found [m1_compare $m1 $m1_values $m2 $m2_values]
set differ [dict get $found differ]
set new [m1_point_cells [dict get $found only_b]]
set gone [m1_point_cells [dict get $found only_a]]

# Domain of a compare point: the clock of its register or clock gate in the start
proc m2_point_domain {point} {
  if {[string match {port *} $point]} {
    return port
  }
  set inst [m2_cell [string range $point 0 [expr {[string last / $point] - 1}]]]
  return [m2_inst_domain $inst]
}
set domains [dict create]
foreach point $differ {
  dict set domains $point [m2_point_domain $point]
}

# Cells of the m2 netlist in the cones of the differing points whose function no net of
# the m1 netlist has, with the domains that they feed
set mask [m1_mask]
set words [dict create]
dict for {net word} $m1_values {
  dict set words $word 1
}
set driver [dict create]
foreach cell [dict get $m2 cells] {
  foreach {pin net compiled} [lindex $cell 3] {
    dict set driver $net $cell
  }
}
set needed [dict create]
foreach point $differ {
  set stack [list [dict get $m2 points $point]]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net] || ![dict exists $driver $net]} {
      continue
    }
    dict set seen $net 1
    set word [dict get $m2_values $net]
    if {[dict exists $words $word] || [dict exists $words [expr {$mask ^ $word}]]} {
      continue
    }
    set cell [dict get $driver $net]
    dict set needed [lindex $cell 0] master [lindex $cell 1]
    dict lappend needed [lindex $cell 0] domains [dict get $domains $point]
    foreach {pin input} [lindex $cell 2] {
      lappend stack $input
    }
  }
}
set needed_counts [dict create]
dict for {inst entry} $needed {
  set domain [join [lsort -unique [dict get $entry domains]] +]
  m2_count needed_counts [dict get $entry master] $domain
}

# Registers of one netlist alone, by domain (a new register needs a spare flip-flop)
set new_domains {}
foreach register $new {
  lappend new_domains "$register (no cell in the start)"
}

# Free spares of the start
set spare_counts [m2_free_spare_counts]
set groups [m2_spare_groups]
set group_domains [dict create]
dict for {group entry} $groups {
  dict incr group_domains [dict get $entry domain]
}

set failures {}
foreach point $differ {
  set ok 0
  foreach pattern $m2_allowed {
    if {[string match $pattern $point]} {
      set ok 1
    }
  }
  if {!$ok} {
    lappend failures "$point differs, outside the sites of the change"
  }
}
foreach pattern $m2_sites {
  if {![llength [lsearch -all -inline -glob $differ $pattern]]} {
    lappend failures "no difference at [string map {\\ {}} $pattern]"
  }
}
if {[llength $new] || [llength $gone]} {
  lappend failures "registers of one netlist alone: [join [concat $new $gone] {, }]"
}

set text "Difference of stepping m2 against stepping m1, by simulation ($m1_sim_bits random vectors a point, the same on the same leaves), and the free spares of the start\n"
append text "m1 reference: $::env(DDM_M2_M1_NETLIST)\nm2 reference: $::env(DDM_M2_NETLIST)\nstart: [eco_relative [file normalize $::env(DDM_M2_START)]]\n"
append text "compare points: [dict size [dict get $m1 points]] and [dict size [dict get $m2 points]]; equal [dict get $found equal]\n\n"
append text "Compare points that differ ([llength $differ]), with the clock of their register or clock gate:\n"
foreach point $differ {
  append text [format "  %-40s %s\n" $point [dict get $domains $point]]
}
append text "Registers of one netlist alone: [expr {[llength [concat $new $gone]] ? [join [concat $new $gone] {, }] : "none (no flip-flop needed)"}]\n\n"
append text "Synthesized difference: cells of the m2 netlist in the cones of those points whose function no net of the m1 netlist has ([dict size $needed]), by master and the domain they feed:\n"
set needed_domains {}
dict for {master by_domain} $needed_counts {
  lappend needed_domains {*}[dict keys $by_domain]
}
append text "[join [m2_count_lines $needed_counts [lsort -unique $needed_domains]] \n]\n\n"
append text "Spare groups of the start: [dict size $groups] ([join [lmap {domain count} $group_domains {format "%d on %s" $count $domain}] {, }])\n"
append text "Free spares of the start by master and the domain of their group's flip-flop:\n"
append text "[join [m2_count_lines $spare_counts [lsort [dict keys $group_domains]]] \n]\n"
append text "time: [expr {[clock seconds] - $started}] s\n"
if {[llength $failures]} {
  append text "FAIL m2 difference: [join $failures {; }]\n"
} else {
  append text "PASS m2 difference: the APB (E2, ID version), the clears of clk_up's synchronizer (E2 at the fall of rst_n) and the split lag's register (E1) alone, no new register\n"
}
ddm_write_file $::env(DDM_REPORT) $text
puts $text
if {[llength $failures]} {
  error "m2: [join $failures {; }]"
}
