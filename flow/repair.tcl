# -----------------------------------------------------------------------------
# flow/repair.tcl: timing repair behind the clock tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 7_cts.odb] 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ddm_block]

proc ddm_slacks {label} {
  ddm_step [format "repair: %s: setup %.3f ns, hold %.3f ns (worst of both corners), setup TNS %.3f ns" \
    $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}
ddm_slacks "before repair"

ddm_step "repair: slew, load and fanout"
repair_design

# Setup to the ECO period: the ECO may change at most 4 % of the instances, so the
# base must already reach it.
ddm_step "repair: setup to a margin of [format %.4f $ddm_eco_margin] ns"
repair_timing -setup -setup_margin $ddm_eco_margin
ddm_slacks "after setup repair"

# Hold at both corners: delay cells on the sample, replica and APB inputs (hold from
# 0 ns at the pin, behind the tree) and the SRAM inputs (0.85 to 1.05 ns of hold)
ddm_step "repair: hold to a margin of $ddm_hold_margin ns at both corners"
repair_timing -hold -hold_margin $ddm_hold_margin
ddm_slacks "after hold repair"

ddm_step "repair: detailed placement"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Setup again where hold repair took the margin
if {[worst_slack -max] < $ddm_eco_margin} {
  ddm_step "repair: setup again"
  repair_timing -setup -setup_margin $ddm_eco_margin
  repair_timing -hold -hold_margin $ddm_hold_margin
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
ddm_slacks "after repair"

# Tree checks: limits at the slow corner, capture registers no earlier than their macro
proc ddm_latency {pin} {
  # Late rising arrival, slow corner
  return [get_property $pin arrival_max_rise]
}
set failures {}
foreach clock_name {clk pclk} {
  set values {}
  foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [ddm_latency $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  set high [tcl::mathfunc::max {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  ddm_step [format "repair: %s insertion %.3f ns, skew %.3f ns over %d sinks" $clock_name $high [expr {$high - $low}] [llength $values]]
  if {$high > $ddm_limit_latency} {
    lappend failures [format "%s insertion %.3f ns over %.2f ns" $clock_name $high $ddm_limit_latency]
  }
  if {$high - $low > $ddm_limit_skew} {
    lappend failures [format "%s skew %.3f ns over %.2f ns" $clock_name [expr {$high - $low}] $ddm_limit_skew]
  }
}
set earliest_margin ""
dict for {wrapper macro} [ddm_sram_macros] {
  set macro_clock [get_pins [$macro getName]/A_CLK]
  set macro_arrival [ddm_latency $macro_clock]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set flop [$load getInst]
      if {![ddm_is_flop [$flop getMaster]]} {
        lappend failures "[$iterm getName] reaches [$flop getName], which is no register"
        continue
      }
      set arrival [ddm_latency [get_pins [$flop getName]/CLK]]
      set margin [expr {$arrival - $macro_arrival}]
      if {$earliest_margin eq "" || $margin < $earliest_margin} {
        set earliest_margin $margin
      }
      if {$margin < 0} {
        lappend failures [format "%s is clocked %.3f ns before its macro %s" [$flop getName] [expr {-$margin}] $wrapper]
      }
    }
  }
}
ddm_step [format "repair: SRAM capture registers clocked at least %.3f ns after their macro" $earliest_margin]

foreach failure $failures {
  puts "repair: FAIL $failure"
}
if {[llength $failures]} {
  error "repair: [llength $failures] failures"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
ddm_save 8_repair
