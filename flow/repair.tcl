# Stage 8: timing repair behind the clock tree.
#   laypnr -exit flow/repair.tcl   (DDM_REPORTS from the environment)
# With the tree built, the clocks are propagated and the constraints are read again, so
# that the port budgets that count from the mean arrival (the test ports) follow the
# tree. Then, with the slow and the fast corner loaded:
#   repair of slew, load and fanout that the tree's wires have moved;
#   setup repair with a margin that makes every clk path meet the ECO period of
#     8.1459 ns while the constraints stay the base's (the ECO may change no more
#     than 4 % of the instances, so the base must already reach it);
#   hold repair with a margin at both corners: the sample and replica inputs (hold from
#     0 ns at the clk pin, behind about 1.2 ns of tree at the fast corner), the APB
#     inputs and the SRAM inputs (0.85 to 1.05 ns of hold at the slow corner) get
#     delay cells;
#   detailed placement of the new cells.
# The tree is then checked as the plan asks: insertion delay and skew of clk and pclk at
# the slow corner within the limits, and no SRAM read-data capture register clocked
# earlier than its macro.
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

ddm_step "repair: setup to a margin of [format %.4f $ddm_eco_margin] ns"
repair_timing -setup -setup_margin $ddm_eco_margin
ddm_slacks "after setup repair"

ddm_step "repair: hold to a margin of $ddm_hold_margin ns at both corners"
repair_timing -hold -hold_margin $ddm_hold_margin
ddm_slacks "after hold repair"

ddm_step "repair: detailed placement"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold repair may have taken setup slack: a second setup pass keeps the margin, and a
# last hold pass mends what that pass took.
if {[worst_slack -max] < $ddm_eco_margin} {
  ddm_step "repair: setup again"
  repair_timing -setup -setup_margin $ddm_eco_margin
  repair_timing -hold -hold_margin $ddm_hold_margin
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
ddm_slacks "after repair"

# ---------------------------------------------------------------------------------
# The tree, as the plan asks: limits at the slow corner, capture registers no earlier
# than their macro.
# ---------------------------------------------------------------------------------
proc ddm_latency {pin} {
  # Late arrival of the rising edge at a clock pin, slow corner.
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
