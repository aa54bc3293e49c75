# Clock insertion delay and skew at the slow corner, from a checkpoint with a clock tree.
#   laypnr -exit flow/clock_report.tcl   (DDM_CHECKPOINT, DDM_REPORTS from the environment)
# For each clock, every sink is measured: each register's clock pin and, for clk, the
# six SRAM clock pins. The latency of a sink is the late arrival of the rising clock
# edge at its pin (slow corner, late derate included), counted from the edge at the
# clock's port. Sinks are grouped by the clock gate they sit behind ("free" for none)
# and the SRAM clock pins form a group of their own. Insertion delay is the largest
# latency of a clock, skew the largest less the smallest.
# Limits: 2.7 ns insertion and 0.6 ns skew (the plan's targets are 2.4 and 0.4 ns).
# The run fails (exit 1) where a limit is missed, where a clock has no tree (ideal
# clocks) or where a clock reaches no sink.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
set checkpoint $::env(DDM_CHECKPOINT)
set limit_latency $ddm_limit_latency
set limit_skew $ddm_limit_skew

ddm_load [file join $ddm_build $checkpoint.odb] 1
estimate_parasitics -placement

# The clock gate behind which a clock pin sits: traced back through buffers and
# inverters of the tree; "free" where the trace reaches the port first.
proc ddm_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return [$inst getName]
    }
    if {![regexp {^sg13g2_(buf|inv)} $master]} {
      return "after $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  return free
}

# Each sink: {clock group name latency}.
set sinks {}
set failures {}
foreach clock_name {clk pclk} {
  set clock [get_clocks $clock_name]
  if {![get_property $clock is_propagated]} {
    lappend failures "$clock_name has no clock tree (ideal clock)"
    continue
  }
  set pins [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins]
  foreach pin $pins {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set db_inst [[ddm_block] findInst $name]
    if {$db_inst eq "NULL"} {
      error "clock_report: no instance $name"
    }
    set master [[$db_inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      # A clock gate is no sink: its latches are timed by the gating check.
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      lappend failures "$clock_name does not reach [get_full_name $pin]"
      continue
    }
    set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
    if {[[$db_inst getMaster] isBlock]} {
      set group "SRAM clock pins"
    } else {
      set group [ddm_gate_of $iterm]
    }
    lappend sinks [list $clock_name $group [get_full_name $pin] $arrival]
  }
}

set text "Clock tree of $checkpoint at the slow corner (1.08 V, 125 C), late arrival of the rising edge, derates included.\n"
append text [format "limits: insertion %.2f ns, skew %.2f ns (targets %.2f and %.2f ns)\n\n" \
  $limit_latency $limit_skew $ddm_cts_target_latency $ddm_cts_target_skew]
foreach clock_name {clk pclk} {
  set own [lsearch -all -inline -index 0 $sinks $clock_name]
  if {![llength $own]} {
    lappend failures "$clock_name reaches no sink"
    continue
  }
  set groups [dict create]
  foreach sink $own {
    dict lappend groups [lindex $sink 1] [lindex $sink 3]
  }
  set all [lmap sink $own {lindex $sink 3}]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {$high - $low}]
  append text [format "%s: %d sinks, insertion %.3f ns, skew %.3f ns (earliest %.3f ns)\n" \
    $clock_name [llength $own] $high $skew $low]
  append text [format "  %-44s %6s %8s %8s %8s\n" group sinks min mean max]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append text [format "  %-44s %6d %8.3f %8.3f %8.3f\n" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  append text "\n"
  if {$high > $limit_latency} {
    lappend failures [format "%s insertion delay %.3f ns is over %.2f ns" $clock_name $high $limit_latency]
  }
  if {$skew > $limit_skew} {
    lappend failures [format "%s skew %.3f ns is over %.2f ns" $clock_name $skew $limit_skew]
  }
}

foreach failure $failures {
  append text "FAIL $failure\n"
}
if {![llength $failures]} {
  append text "PASS every clock within its insertion and skew limits\n"
}
puts $text
ddm_write_file [file join $report_dir ${checkpoint}_clocks.txt] $text
if {[llength $failures]} {
  exit 1
}
