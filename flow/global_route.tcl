# -----------------------------------------------------------------------------
# flow/global_route.tcl: global route, repair on its wires, antennas
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 8_repair.odb] 1
set_propagated_clock [all_clocks]
set block [ddm_block]

foreach {layer share} $ddm_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file mkdir [file join $ddm_build reports]
set congestion [file join $ddm_build reports 9_groute_congestion.rpt]
file delete -force $congestion

# Edges over capacity: {edges tracks text}. The stage fails on any.
proc ddm_overflow {path} {
  set edges 0
  set tracks 0
  set text ""
  if {![file exists $path]} {
    return [list 0 0 ""]
  }
  set channel [open $path r]
  set kind ""
  set comment ""
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (.*)$} $line -> kind]} {
      continue
    }
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
      incr edges
      incr tracks [expr {$usage - $capacity}]
      set comment "capacity $capacity, usage $usage"
      continue
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      append text [format "  %-22s x %7.1f .. %7.1f  y %7.1f .. %7.1f  %s\n" $kind $x0 $x1 $y0 $y1 $comment]
    }
  }
  close $channel
  return [list $edges $tracks $text]
}

proc ddm_slacks {label} {
  ddm_step [format "global_route: %s: setup %.3f ns, hold %.3f ns (worst of both corners), setup TNS %.3f ns" \
    $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}

ddm_step "global_route: route"
global_route -congestion_report_file $congestion -allow_congestion
lassign [ddm_overflow $congestion] edges tracks places
if {$edges} {
  puts "global_route: gcell edges over capacity:\n$places"
  error "global_route: $edges gcell edges over capacity, $tracks tracks short"
}
ddm_step "global_route: no gcell edge over capacity"

# Wires from the global routes
set_extraction_rules_file $ddm_rcx_rules
estimate_parasitics -global_routing
ddm_slacks "on the global routes"

# Repair where a margin is missed, then incremental route
set repaired 0
if {[worst_slack -max] < $ddm_eco_margin || [worst_slack -min] < $ddm_hold_margin} {
  set repaired 1
  global_route -start_incremental
  if {[worst_slack -max] < $ddm_eco_margin} {
    ddm_step "global_route: setup repair to a margin of [format %.4f $ddm_eco_margin] ns"
    repair_timing -setup -setup_margin $ddm_eco_margin
  }
  if {[worst_slack -min] < $ddm_hold_margin} {
    ddm_step "global_route: hold repair to a margin of $ddm_hold_margin ns"
    repair_timing -hold -hold_margin $ddm_hold_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
  ddm_slacks "after repair on the global routes"
}

# Antenna repair with diodes
ddm_step "global_route: antenna check and repair"
set before [check_antennas]
set diodes 0
if {$before > 0} {
  global_route -start_incremental
  set diodes [llength [repair_antennas sg13g2_antennanp]]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
}
set after [check_antennas]

lassign [ddm_overflow $congestion] edges tracks places
if {$edges} {
  puts "global_route: gcell edges over capacity:\n$places"
  error "global_route: $edges gcell edges over capacity after the repairs, $tracks tracks short"
}
ddm_slacks "final"

set text "Global route (stage 9), layer adjustments [join $ddm_layer_adjustments { }].\n"
append text "gcell edges over capacity: $edges\n"
append text [format "timing repaired on the global routes: %s\n" [expr {$repaired ? "yes" : "no"}]]
append text [format "antenna violations on the global routes: %d before repair, %d after; diodes added: %d\n" $before $after $diodes]
append text [format "worst setup slack %.3f ns (slow corner), worst hold slack %.3f ns (both corners), on the global routes\n" \
  [worst_slack -max] [worst_slack -min]]
ddm_write_file [file join $report_dir 9_groute.txt] $text
puts $text

write_guides [file join $ddm_build 9_groute.guide]
ddm_save 9_groute
