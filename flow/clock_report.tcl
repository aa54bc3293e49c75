# -----------------------------------------------------------------------------
# flow/clock_report.tcl: clock insertion delay and skew per corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

# Limits of the specification (doc/plan.rst, section 1), typed in: the check does not
# take them from the flow's settings, which it is there to judge.
set limit_latency 2.7
set limit_skew 0.6

set report_dir $::env(DDM_REPORTS)
if {[info exists ::env(DDM_DATABASE)]} {
  set database [file normalize $::env(DDM_DATABASE)]
  set checkpoint [file rootname $database]
  if {[string first "[file normalize $ddm_build]/" $database] == 0} {
    set checkpoint [string range $checkpoint [string length "[file normalize $ddm_build]/"] end]
  }
} else {
  set checkpoint $::env(DDM_CHECKPOINT)
  set database [file join $ddm_build $checkpoint.odb]
}
set corner [expr {[info exists ::env(DDM_CORNER)] ? $::env(DDM_CORNER) : "slow"}]
set report [expr {[info exists ::env(DDM_REPORT)] ? $::env(DDM_REPORT) : [file join $report_dir ${checkpoint}_clocks.txt]}]
set result [expr {[info exists ::env(DDM_RESULT)] ? $::env(DDM_RESULT) : ""}]
set label [expr {[info exists ::env(DDM_LABEL)] ? $::env(DDM_LABEL) : "clocks"}]
set corner_names [dict create slow "slow (1.08 V, 125 C)" typ "typical (1.2 V, 25 C)" fast "fast (1.32 V, -40 C)"]
if {![dict exists $corner_names $corner]} {
  error "clock_report: no corner $corner (slow, typ or fast)"
}
if {![file isfile $database]} {
  error "clock_report: no database $database"
}

ddm_load $database 1 [list $corner]
set wires [ddm_parasitics]
set block [ddm_block]

# read-data capture registers: {flop wrapper}
set capture [dict create]
dict for {wrapper macro} [ddm_sram_macros] {
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict set capture [[$load getInst] getName] $wrapper
      }
    }
  }
}

proc ddm_group {clock_name name is_macro} {
  global capture
  if {$clock_name eq "pclk"} {
    return APB
  }
  set wrapper ""
  if {$is_macro} {
    regexp {^(CT[0-3]|BIN[01])} $name -> wrapper
  } elseif {[dict exists $capture $name]} {
    set wrapper [dict get $capture $name]
  }
  if {[string match CT* $wrapper]} {
    return "corner-turn pins"
  }
  if {[string match BIN* $wrapper]} {
    return "bin pins"
  }
  foreach {pattern group} {
    {^u_(input|nco|wipe)[./]} "input stage"
    {^u_array[./]} "array"
    {^u_(fft|power)[./]} "FFT"
    {^u_axis[./]} "stream"
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return "control"
}

# sinks: {clock group instance latency}
set sinks {}
set failures {}
if {$result ne "" && ![string match "wires extracted*" $wires]} {
  lappend failures "$checkpoint is not routed: the check needs extracted wires"
}
foreach clock_name {clk pclk} {
  set clock [get_clocks $clock_name]
  if {![ddm_has_tree $clock_name] || ![get_property $clock is_propagated]} {
    lappend failures "$clock_name has no clock tree: its port drives the sinks straight"
    continue
  }
  foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} {
      error "clock_report: no instance $name"
    }
    if {[string match sg13g2_*lgcp_* [[$db_inst getMaster] getName]]} {
      # A clock gate is no sink: the gating check times its latch.
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      lappend failures "$clock_name does not reach [get_full_name $pin]"
      continue
    }
    # database name, without the timer's escapes
    set name [$db_inst getName]
    set group [ddm_group $clock_name $name [[$db_inst getMaster] isBlock]]
    lappend sinks [list $clock_name $group $name $arrival]
  }
}

# Every flip-flop and SRAM of the database is a sink of clk or pclk.
set expected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[ddm_is_flop $master] || [$master getName] eq $ddm_sram_master} {
    incr expected
  }
}
if {[llength $sinks] != $expected} {
  lappend failures [format "%d sinks of clk and pclk measured, but the database holds %d flip-flops and SRAMs" \
    [llength $sinks] $expected]
}
set measured {}

set text "Clock trees of $checkpoint at the [dict get $corner_names $corner] corner, $wires;\n"
append text "late arrival of the rising edge at each sink, 5 % derates included, from the clock's port;\n"
append text "insertion delay: the latest arrival of a clock's sinks; skew: its latest less its earliest arrival.\n"
if {$corner eq "slow"} {
  append text [format "limits at this corner: insertion %.2f ns, skew %.2f ns (targets %.2f and %.2f ns)\n\n" \
    $limit_latency $limit_skew $ddm_cts_target_latency $ddm_cts_target_skew]
} else {
  append text "the limits bind at the slow corner; this corner is reported for the chip's integration\n\n"
}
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
  append text [format "  %-20s %6s %8s %8s %8s\n" group sinks min mean max]
  foreach group {"input stage" "array" "corner-turn pins" "FFT" "bin pins" "stream" "control" "APB"} {
    if {![dict exists $groups $group]} {
      continue
    }
    set values [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append text [format "  %-20s %6d %8.3f %8.3f %8.3f\n" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  append text "\n"
  set sram_pins [llength [lsearch -all -regexp [lmap sink $own {lindex $sink 2}] {^(CT[0-3]|BIN[01])[./]u_macro$}]]
  lappend measured [format "%s %d sinks (%d SRAM clock pins) insertion %.3f ns skew %.3f ns" $clock_name [llength $own] $sram_pins $high $skew]
  if {$corner eq "slow" && $high > $limit_latency} {
    lappend failures [format "%s insertion delay %.3f ns is over %.2f ns" $clock_name $high $limit_latency]
  }
  if {$corner eq "slow" && $skew > $limit_skew} {
    lappend failures [format "%s skew %.3f ns is over %.2f ns" $clock_name $skew $limit_skew]
  }
}

# SRAMs against their capture registers
if {[llength $sinks]} {
  append text "SRAM clock pins and their read-data capture registers:\n"
  append text [format "  %-5s %8s %14s %18s\n" macro "macro" "earliest reg" "reg less macro"]
  dict for {wrapper macro} [ddm_sram_macros] {
    set macro_latency ""
    set earliest ""
    foreach sink $sinks {
      lassign $sink clock_name group name latency
      if {$name eq [$macro getName]} {
        set macro_latency $latency
      } elseif {[dict exists $capture $name] && [dict get $capture $name] eq $wrapper} {
        if {$earliest eq "" || $latency < $earliest} {
          set earliest $latency
        }
      }
    }
    if {$macro_latency eq "" || $earliest eq ""} {
      lappend failures "$wrapper: no latency for the macro or its capture registers"
      continue
    }
    set later [expr {$earliest - $macro_latency}]
    append text [format "  %-5s %8.3f %14.3f %18.3f\n" $wrapper $macro_latency $earliest $later]
    if {$corner eq "slow" && $later < 0} {
      lappend failures [format "%s: a capture register is clocked %.3f ns before the macro" $wrapper [expr {-$later}]]
    }
  }
  append text "\n"
}

foreach failure $failures {
  append text "FAIL $failure\n"
}
if {![llength $failures]} {
  if {$corner eq "slow"} {
    append text "PASS every clock within its insertion and skew limits, no capture register before its macro\n"
  } else {
    append text "PASS every clock has a tree that reaches its sinks\n"
  }
}
append text "\n"
puts $text
ddm_write_file $report $text
if {$result ne ""} {
  set figures "[join $measured {; }] at the $corner corner (limits $limit_latency ns, $limit_skew ns)"
  if {[llength $failures]} {
    set line "FAIL $label: [join $failures {; }]"
  } else {
    set line "PASS $label: $figures"
  }
  ddm_write_file $result "$line\n$text"
}
if {[llength $failures]} {
  exit 1
}
