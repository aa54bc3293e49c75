# -----------------------------------------------------------------------------
# flow/eco/round1.tcl: ECO round 1 on the routed base
# -----------------------------------------------------------------------------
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

# Start database at the ECO period, sign-off's parasitics
eco_load $start_odb $spef_dir
set block [ddm_block]
foreach {layer share} $ddm_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set before [eco_slacks]
ddm_step "eco: round $round before: [eco_slack_text $before]"
set worst_setup_before [eco_worst_paths max 5]
set worst_hold_before [eco_worst_paths min 5]

# Start of the count
set start [eco_snapshot]
set start_count [dict size $start]

# Edits inside one incremental global route
global_route -start_incremental
set port_buffers [eco_buffer_ports]
set frozen [eco_freeze_clock_tree]
set repairs [eco_repair]
set shifted [eco_restore_places $start]
set edited [eco_changes $start]
eco_check_allowance $edited $start_count "round $round after the edits"

# Placement, count, routing and fill where the round changed something
if {[eco_share $edited $start_count] > 0 || [llength $shifted]} {
  eco_place $start
  set changes [eco_changes $start]
  eco_check_allowance $changes $start_count "round $round after placement"
  set touched [eco_touched_nets $changes $shifted]
  set route_result [eco_route $touched]
  set filled 1
} else {
  set changes $edited
  set filled 0
  # A repair that kept no change may still have removed a net's wires.
  set touched [eco_touched_nets $changes {}]
  if {[dict size $touched]} {
    set route_result [eco_route $touched]
  } else {
    set route_result [dict create antennas 0 diodes 0 rounds 0]
    global_route -end_incremental
  }
  ddm_step "eco: round $round changed no instance; [dict size $touched] nets routed again"
}
set finish [eco_finish $filled]
set failures [dict get $finish failures]

# Report; the timing after the round is the round's own estimate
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
  append text ".\nNo placement or fill; [dict size $touched] nets routed again.\n\n"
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

# Database, written before any extraction, which would drop the router's patches
eco_save $round $start_odb

set_extraction_rules_file $ddm_rcx_rules
ddm_extract_for_timing $ddm_rcx_rules
set after [eco_slacks]
append text "\nTiming after the round, wires extracted by the round with the kit's rules (an estimate):\n  [eco_slack_text $after]\n"
append text "  worst setup paths (slow corner):\n[eco_worst_paths max 5]\n"
append text "  worst hold paths (both corners):\n[eco_worst_paths min 5]\n"
ddm_write_file $report $text
puts $text
