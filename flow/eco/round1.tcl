# ECO round 1: the routed base database at the ECO period of 8.1459 ns (122.76 MHz).
#   laypnr -exit flow/eco/round1.tcl
#   (DDM_BUILD as in the flow; DDM_ECO_START, default build/ddm/base/final.odb;
#    DDM_ECO_PARASITICS, default build/eco_probe/parasitics, the folder of sign-off's
#    SPEF files of the start database timed at the ECO period: make eco-probe)
# The round reads the base database with sign-off's parasitics and the functional SDC
# at 8.1459 ns, and changes only what sign-off at that period would fail:
#   - ports that reach logic with no buffer in between get one (electrical check);
#   - setup under 0.05 ns at the slow corner is repaired by sizing and buffering;
#   - hold under 0.02 ns at either corner is repaired by delay cells on the ends that
#     miss it.
# The clock tree and the registers are dont_touch; only new and resized cells are
# placed, every other instance stays where it is. The changed nets are routed again.
# Writes build/ddm/eco/round1.odb and .def (also as final.odb and final.def, the newest
# ECO database) and the report build/ddm/eco/round1.txt. The round fails, and writes no
# database, if more than 4 % of the base's instances would change or a check of the
# layout fails. doc/eco.rst gives the procedure and each round's results.
source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] eco.tcl]

set round 1
set start_odb [file join $ddm_build base final.odb]
if {[info exists ::env(DDM_ECO_START)]} {
  set start_odb [file normalize $::env(DDM_ECO_START)]
}
set spef_dir [file join $ddm_root build eco_probe parasitics]
if {[info exists ::env(DDM_ECO_PARASITICS)]} {
  set spef_dir [file normalize $::env(DDM_ECO_PARASITICS)]
}
set report [file join $ddm_build eco round$round.txt]

# 1. The start database at the ECO period, with sign-off's parasitics.
eco_load $start_odb $spef_dir
set block [ddm_block]
foreach {layer share} $ddm_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set before [eco_slacks]
ddm_step "eco: round $round before: [eco_slack_text $before]"
set worst_setup_before [eco_worst_paths max 5]
set worst_hold_before [eco_worst_paths min 5]

# 2. The start of the count.
set start [eco_snapshot]
set start_count [dict size $start]

# 3 to 5. The edits, inside one incremental global route: the port buffers, then what
# stays is marked, then the timing repair. Unchanged cells that the repair shifted go
# back to their places.
global_route -start_incremental
set port_buffers [eco_buffer_ports]
set frozen [eco_freeze_clock_tree]
set repairs [eco_repair]
set shifted [eco_restore_places $start]
set edited [eco_changes $start]
eco_check_allowance $edited $start_count "round $round after the edits"

# 6 to 8. Where the round changed something: placement of the changed cells around the
# held ones, the count once they are placed, routing of the touched nets and fill.
# Otherwise the layout stays as it was read. The layout's checks run in either case.
if {[eco_share $edited $start_count] > 0 || [llength $shifted]} {
  eco_place $start
  set changes [eco_changes $start]
  eco_check_allowance $changes $start_count "round $round after placement"
  set touched [eco_touched_nets $changes $shifted]
  set route_result [eco_route $touched]
  set filled 1
} else {
  set changes $edited
  set touched {}
  set route_result [dict create antennas 0 diodes 0 rounds 0]
  set filled 0
  global_route -end_incremental
  ddm_step "eco: round $round changed nothing: no placement, routing or fill"
}
set finish [eco_finish $filled]
set failures [dict get $finish failures]

# The report (timing after the round: the round's own extraction, an estimate; the
# figure that counts is sign-off's).
set text "ECO round $round of ddm at the ECO period of $eco_period ns\n"
append text "start database: [eco_relative $start_odb]\n"
append text "parasitics: sign-off's extraction of the start database, [eco_relative $spef_dir]\n\n"
append text "Timing of the start database with those parasitics:\n  [eco_slack_text $before]\n"
append text "  worst setup paths (slow corner):\n$worst_setup_before\n"
append text "  worst hold paths (both corners):\n$worst_hold_before\n\n"
append text "Held: [llength [dict get $frozen cells]] clock tree cells, [llength [dict get $frozen nets]] clock nets and [dict get $frozen registers] registers (dont_touch)"
if {$filled} {
  append text "; every unchanged instance LOCKED during placement, [llength $shifted] put back in its place after the repair.\n\n"
} else {
  append text ".\nNo placement, routing or fill: the layout stays as it was read.\n\n"
}
append text "Edits:\n"
append text "  port buffers: [llength $port_buffers][expr {[llength $port_buffers] ? " ([join $port_buffers {, }])" : ""}]\n"
append text "  timing repair: [expr {[llength $repairs] ? [join $repairs { and }] : "none (setup and hold above their margins of $eco_setup_margin and $eco_hold_margin ns)"}]\n\n"
append text "Changes against the start:\n  [eco_change_text $changes $start_count]\n"
foreach kind {added resized moved removed} {
  set names [dict get $changes $kind]
  if {[llength $names]} {
    append text "  $kind: [join [lrange $names 0 49] {, }][expr {[llength $names] > 50 ? " and [expr {[llength $names] - 50}] more" : ""}]\n"
  }
}
append text "\nRouting: [dict size $touched] nets routed again; [dict get $route_result diodes] diodes added; "
append text "[dict get $finish markers] routing markers, [dict get $finish faults] wiring faults, [dict get $finish antennas] antenna violations\n"

foreach failure $failures {
  puts "eco: FAIL $failure"
}
if {[llength $failures]} {
  append text "\nFAIL: [join $failures {; }]\n"
  ddm_write_file $report $text
  error "eco: round $round: [llength $failures] failures"
}

# 9. The database, before any extraction, which would drop the router's patches.
eco_save $round $start_odb

set_extraction_rules_file $ddm_rcx_rules
extract_parasitics -ext_model_file $ddm_rcx_rules -for_timing
set after [eco_slacks]
append text "\nTiming after the round, wires extracted by the round with the kit's rules (an estimate):\n  [eco_slack_text $after]\n"
append text "  worst setup paths (slow corner):\n[eco_worst_paths max 5]\n"
append text "  worst hold paths (both corners):\n[eco_worst_paths min 5]\n"
ddm_write_file $report $text
puts $text
