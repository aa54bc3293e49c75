# Stage 9: global route, timing repair on the global routes, antenna repair.
#   laypnr -exit flow/global_route.tcl   (DDM_REPORTS from the environment)
# Signals route on Metal2 to Metal5 (clocks on Metal3 to Metal5); Metal1 carries only
# the cells' pins and rails, TopMetal1 the supply straps, TopMetal2 nothing. The layer
# adjustments leave room for the detailed router where pins crowd the lower layers:
# 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5 are held back.
# The route must end with no gcell edge over its capacity: the stage fails otherwise and
# names the crowded edges. The wires are then estimated from the global routes with the
# kit's extraction rules, and timing is repaired where it falls short of the margins of
# stage 8: setup to the ECO period, hold at both corners. Repaired cells are placed
# again and their nets routed anew (incremental global route). Last, the antenna rules
# are checked on the global routes and repaired with the kit's diode, sg13g2_antennanp.
# The guides go to build/ddm/9_groute.guide for the detailed router.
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

# Edges over capacity in the congestion report: {edges tracks text}.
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

# Wires from the global routes, priced with the kit's extraction rules.
set_extraction_rules_file $ddm_rcx_rules
estimate_parasitics -global_routing
ddm_slacks "on the global routes"

# Repair where a margin is missed: the new and resized cells are placed again, and
# their nets routed anew.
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

# Antennas on the global routes: diodes where a bridge on a higher layer cannot cure.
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
