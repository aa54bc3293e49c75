# -----------------------------------------------------------------------------
# flow/eco/eco.tcl: procedures shared by the ECO rounds
# -----------------------------------------------------------------------------
# Sourced by flow/eco/roundN.tcl after flow/config.tcl and flow/common.tcl; the
# procedure is in doc/eco.rst.

# Revision of the rounds: eco (122.76 MHz) or fast (130.944 MHz), each with its sign-off
# configuration, whose clk_period is the period of the rounds, and its build folder.
set eco_revision eco
if {[info exists ::env(DDM_ECO_REVISION)]} {
  set eco_revision $::env(DDM_ECO_REVISION)
}
set eco_configs {eco signoff/ddm_eco.toml fast signoff/ddm_fast.toml}
if {![dict exists $eco_configs $eco_revision]} {
  error "eco: no revision $eco_revision (eco or fast)"
}
set eco_config [dict get $eco_configs $eco_revision]
set eco_folder [file join $ddm_build $eco_revision]

# Period of a sign-off configuration (its clk_period under [vars])
proc eco_config_period {config} {
  global ddm_root
  set channel [open [file join $ddm_root $config] r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^clk_period *= *"([0-9.]+)"} $text -> period]} {
    error "eco: $config sets no clk_period"
  }
  return $period
}

# Period and allowance of all rounds together
set eco_period [eco_config_period $eco_config]
set eco_allowance_pct 4.0
# Trials of the procedure itself (doc/eco.rst, section 6) may time another period or
# lower the allowance, in another build folder (DDM_BUILD).
if {[info exists ::env(DDM_ECO_TRIAL_PERIOD)]} {
  set eco_period $::env(DDM_ECO_TRIAL_PERIOD)
}
if {[info exists ::env(DDM_ECO_TRIAL_ALLOWANCE_PCT)]} {
  set eco_allowance_pct $::env(DDM_ECO_TRIAL_ALLOWANCE_PCT)
}
# Repair triggers and targets: rerouting the changed nets moves a path by up to some
# 50 ps, so setup is repaired to 0.05 ns; hold to 0.02 ns, on the ends that miss it.
set eco_setup_margin 0.05
set eco_hold_margin 0.02
# Hold on the pins of changed and rewired instances after the round: at least the hold
# margin; a trial may ask for more (DDM_ECO_TRIAL_CHANGED_HOLD), to see the check fail.
set eco_changed_hold_margin $eco_hold_margin
if {[info exists ::env(DDM_ECO_TRIAL_CHANGED_HOLD)]} {
  set eco_changed_hold_margin $::env(DDM_ECO_TRIAL_CHANGED_HOLD)
}
# Delay cells, percent of the instances at most
set eco_hold_buffer_pct 2
# Port buffer, as the flow's own
set eco_port_buffer sg13g2_buf_1
# Corners: the flow's name, sign-off's name
set eco_spef_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Path below the repository root
proc eco_relative {path} {
  global ddm_root
  set path [file normalize $path]
  foreach root [list $ddm_root [file normalize [file join $ddm_root build ..]]] {
    if {[string first "$root/" $path] == 0} {
      return [string range $path [expr {[string length $root] + 1}] end]
    }
  }
  return $path
}

# Routed database at the ECO period with sign-off's parasitics (SPEF_DIR/CORNER.spef)
proc eco_load {odb spef_dir} {
  global eco_period eco_spef_corners
  if {![file isfile $odb]} {
    error "eco: no database $odb"
  }
  set ::env(DDM_CLK_PERIOD) $eco_period
  ddm_load $odb 1
  set_propagated_clock [all_clocks]
  foreach {corner name} $eco_spef_corners {
    set spef [file join $spef_dir $name.spef]
    if {![file isfile $spef]} {
      error "eco: no parasitics $spef (run the sign-off of the start database first)"
    }
    # Parasitics of an older layout would time other wires
    if {[file mtime $spef] < [file mtime $odb]} {
      error "eco: the parasitics $spef are older than the database $odb: run its sign-off again"
    }
    read_spef -corner $corner $spef
  }
  set period [get_property [get_clocks clk] period]
  if {abs($period - $eco_period) > 1e-4} {
    error "eco: clk has a period of $period ns, not $eco_period ns"
  }
  ddm_step "eco: loaded [eco_relative $odb], clk at $period ns, parasitics of [eco_relative $spef_dir]"
}

# Worst slacks and failing ends
proc eco_slacks {} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_ends 0
  set hold_ends 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0.0] {
    incr setup_ends
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0.0] {
    incr hold_ends
  }
  return [dict create setup $setup hold $hold setup_ends $setup_ends hold_ends $hold_ends \
    tns [total_negative_slack -max]]
}

proc eco_slack_text {slacks} {
  return [format "setup %.3f ns (slow corner), %d failing ends, TNS %.3f ns; hold %.3f ns (both corners), %d failing ends" \
    [dict get $slacks setup] [dict get $slacks setup_ends] [dict get $slacks tns] \
    [dict get $slacks hold] [dict get $slacks hold_ends]]
}

# Worst paths, one line each
proc eco_worst_paths {side count} {
  set paths {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    lappend paths [list [get_property $path slack] $start $end]
  }
  set lines {}
  foreach entry [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
    lassign $entry slack start end
    lappend lines [format "  %8.3f ns  %s -> %s" $slack $start $end]
  }
  return [join $lines \n]
}

# Counted cells: every standard cell but fillers, as sign-off's placed_cells
proc eco_is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc eco_is_counted {master} {
  return [expr {![eco_is_filler $master] && ![$master isBlock]}]
}

# Snapshot: name -> {master x y orientation status}
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ddm_block] getInsts] {
    set master [$inst getMaster]
    if {![eco_is_counted $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Changes against a snapshot; a cell resized and moved counts in both lists, as in
# sign-off's frozen check
proc eco_changes {start} {
  set changes [dict create added {} resized {} moved {} removed {}]
  set now [eco_snapshot]
  dict for {name entry} $now {
    if {![dict exists $start $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $start $name] master x y orient
    lassign $entry master_now x_now y_now orient_now
    if {$master ne $master_now} {
      dict lappend changes resized $name
    }
    if {$x != $x_now || $y != $y_now || $orient ne $orient_now} {
      dict lappend changes moved $name
    }
  }
  dict for {name entry} $start {
    if {![dict exists $now $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Changed share in percent, as the goal in signoff/ddm_eco.toml counts it
proc eco_share {changes start_count} {
  set changed [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]] + [llength [dict get $changes moved]]}]
  return [expr {100.0 * $changed / $start_count}]
}

proc eco_change_text {changes start_count} {
  global eco_allowance_pct
  return [format "added %d, resized %d, moved %d, removed %d of %d instances: %.4f %% changed (allowance %g %%, %d instances)" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes removed]] $start_count \
    [eco_share $changes $start_count] $eco_allowance_pct [expr {int($eco_allowance_pct * $start_count / 100.0)}]]
}

# Allowance and no removed cell
proc eco_check_allowance {changes start_count label} {
  global eco_allowance_pct
  set share [eco_share $changes $start_count]
  ddm_step "eco: $label: [eco_change_text $changes $start_count]"
  if {$share > $eco_allowance_pct} {
    error [format "eco: %s: %.4f %% of the instances changed, over the allowance of %g %%" $label $share $eco_allowance_pct]
  }
  if {[llength [dict get $changes removed]]} {
    error "eco: $label: [llength [dict get $changes removed]] instances removed, such as [lindex [dict get $changes removed] 0]"
  }
}

# Clock tree cells and nets, and the registers, dont_touch
proc eco_freeze_clock_tree {} {
  set block [ddm_block]
  set tree_insts {}
  set tree_nets {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set queue {}
  foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|slgcp|lgcp|dlygate)} $master_name]} {
        continue
      }
      # Clock gates from their clock pin only
      if {[regexp {lgcp} $master_name] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend tree_insts [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  set registers {}
  foreach inst [$block getInsts] {
    if {[ddm_is_flop [$inst getMaster]]} {
      lappend registers [$inst getName]
    }
  }
  foreach name [concat $tree_insts $registers] {
    set_dont_touch [get_cells $name]
  }
  foreach name $tree_nets {
    set_dont_touch [get_nets $name]
  }
  ddm_step "eco: dont_touch on [llength $tree_insts] clock tree cells, [llength $tree_nets] clock nets and [llength $registers] registers"
  return [dict create cells $tree_insts nets $tree_nets registers [llength $registers]]
}

# Buffer by Liberty function, delay cells included
proc eco_is_buffer {master_name} {
  set cells [get_lib_cells $master_name]
  if {![llength $cells]} {
    return 0
  }
  return [get_property [lindex $cells 0] is_buffer]
}

# Buffers on ports that reach logic straight (sign-off's electrical check); clock ports
# aside
proc eco_buffer_ports {} {
  global eco_port_buffer
  set block [ddm_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $port in $clock_ports || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set pins {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master getType] eq "CORE_ANTENNACELL" || [eco_is_buffer [$master getName]]} {
          continue
        }
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      if {![llength $pins]} {
        continue
      }
      set buffer [insert_buffer -buffer_cell $eco_port_buffer -load_pins $pins -buffer_name eco_port_buffer -net_name eco_port_net]
      set name [get_full_name $buffer]
      lappend added $name
      ddm_step "eco: input $port reached [llength $pins] logic pins with no buffer: $name before [join [lmap pin $pins {get_full_name $pin}] {, }]"
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[eco_is_buffer $master_name] || [string match sg13g2_tie* $master_name]} {
          continue
        }
        set buffer [insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [$net getName]] -buffer_name eco_port_buffer -net_name eco_port_net]
        set name [get_full_name $buffer]
        lappend added $name
        ddm_step "eco: output $port was driven by logic ([$iterm getInst] [$master_name]) with no buffer: $name"
      }
    }
  }
  return $added
}

# Setup and hold repair by sizing and buffering alone, logic and tree kept
proc eco_repair {} {
  global eco_setup_margin eco_hold_margin eco_hold_buffer_pct
  ddm_eco_keep_logic
  set done {}
  if {[worst_slack -max] < $eco_setup_margin} {
    ddm_step "eco: setup repair to a margin of $eco_setup_margin ns (worst [format %.3f [worst_slack -max]] ns)"
    ddm_eco_repair_setup $eco_setup_margin
    lappend done setup
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    ddm_step "eco: hold repair to a margin of $eco_hold_margin ns (worst [format %.3f [worst_slack -min]] ns)"
    ddm_eco_repair_hold $eco_hold_margin $eco_hold_buffer_pct
    lappend done hold
  }
  return $done
}

# Edits of a round. Each returns a dict: lines (the report's lines on the edit), nets
# (nets whose pins it changed, to be routed again) and rewired (instances that kept
# master and place but changed connections).
proc eco_edit_port_buffers {} {
  set added [eco_buffer_ports]
  set line "port buffers: [llength $added][expr {[llength $added] ? " ([join $added {, }])" : ""}]"
  return [dict create lines [list $line] nets {} rewired {}]
}

proc eco_edit_repair {} {
  global eco_setup_margin eco_hold_margin
  set repairs [eco_repair]
  set line "timing repair: [expr {[llength $repairs] ? [join $repairs { and }] : "none (setup and hold above their margins of $eco_setup_margin and $eco_hold_margin ns)"}]"
  return [dict create lines [list $line] nets {} rewired {}]
}

# Unchanged cells back in their places: the repair may shift neighbours, clock tree
# cells among them, to make room for its new cells.
proc eco_restore_places {start} {
  set block [ddm_block]
  set restored {}
  dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $entry master x y orient status
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [$inst getLocation] x_now y_now
    if {$x_now != $x || $y_now != $y || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend restored $name
    }
  }
  if {[llength $restored]} {
    ddm_step "eco: [llength $restored] unchanged instances put back in their start places"
  }
  return $restored
}

# Changed cells placed around the locked rest
proc eco_place {start} {
  set block [ddm_block]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    set master [lindex [dict get $start $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
      continue
    }
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  # Macros held
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  ddm_step "eco: placed the changed cells, [llength $locked] instances held"
}

# Nets to route again: nets without wire, the nets of changed and shifted cells, and the
# nets that an edit rewired (NETS)
proc eco_touched_nets {changes names {extra {}}} {
  set block [ddm_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route again"
    }
    dict set nets $name $net
  }
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved] $names] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Touched nets routed again, antennas cured as in flow/route.tcl
proc eco_route {touched} {
  global eco_folder ddm_antenna_rounds
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  ddm_step "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set drc [file join $eco_folder reports drc.rpt]
  file mkdir [file dirname $drc]
  detailed_route -output_drc $drc -verbose 1
  set antennas [check_antennas]
  set diodes 0
  set rounds 0
  while {$antennas > 0 && $rounds < $ddm_antenna_rounds} {
    incr rounds
    ddm_step "eco: $antennas antenna violations, repair round $rounds"
    set diodes [expr {$diodes + [llength [repair_antennas sg13g2_antennanp]]}]
    detailed_placement
    detailed_route -output_drc $drc -verbose 1
    set antennas [check_antennas]
  }
  return [dict create antennas $antennas diodes $diodes rounds $rounds]
}

# Fill and layout checks
proc eco_finish {fill} {
  global ddm_fill_cells
  set block [ddm_block]
  if {$fill} {
    filler_placement $ddm_fill_cells
    global_connect
  }
  set failures {}
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
  set markers [ddm_route_markers]
  if {$markers > 0} {
    lappend failures "$markers routing markers"
  }
  set faults [ddm_wiring_faults]
  if {$faults > 0} {
    lappend failures "$faults wiring faults"
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    lappend failures "$antennas antenna violations"
  }
  set unjoined 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unjoined
      }
    }
  }
  if {$unjoined} {
    lappend failures "$unjoined supply pins on no net"
  }
  return [dict create failures $failures markers $markers faults $faults antennas $antennas]
}

# Round's database and DEF, also as final.odb and final.def. The DEF's first line names
# the round: sign-off's frozen check refuses a start that is the final layout byte for
# byte, and for a round that changed nothing this line is the only difference.
proc eco_save {round script start_odb} {
  global eco_folder eco_period eco_revision
  file mkdir $eco_folder
  set header "# ddm, revision $eco_revision ($eco_period ns): written by [eco_relative $script] (ECO round $round) from [eco_relative $start_odb]\n"
  foreach stem [list round$round final] {
    set odb [file join $eco_folder $stem.odb]
    set def [file join $eco_folder $stem.def]
    write_db $odb.tmp
    write_def $def.body
    set out [open $def.tmp w]
    puts -nonewline $out $header
    set in [open $def.body r]
    fcopy $in $out
    close $in
    close $out
    file delete $def.body
    file rename -force $def.tmp $def
    file rename -force $odb.tmp $odb
    ddm_step "eco: saved $odb and $stem.def"
  }
}

# Hold at the fast corner on every path through a changed or rewired instance, once the
# round's wires are extracted: the worst slack of its pins must reach the hold margin.
# Returns the failures.
proc eco_check_hold_changed {changes rewired} {
  global eco_changed_hold_margin
  set failures {}
  set checked 0
  set worst ""
  foreach name [lsort -unique [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved] $rewired]] {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack > 1e20} {
        continue
      }
      incr checked
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
      if {$slack < $eco_changed_hold_margin} {
        lappend failures [format "hold %.3f ns at %s is under the margin of %g ns" $slack [get_full_name $pin] $eco_changed_hold_margin]
      }
    }
  }
  set text [expr {$checked ? [format "%d pins of changed and rewired instances, worst hold slack %.3f ns at %s" $checked {*}$worst] : "no changed or rewired instance"}]
  return [dict create failures $failures text $text]
}

# One round: ROUND, its SCRIPT, and the edit procedures (eco_edit_*) in their order.
# The start database and its parasitics come from DDM_ECO_START and DDM_ECO_PARASITICS.
proc eco_round {round script edits} {
  global eco_folder eco_period eco_setup_margin eco_hold_margin ddm_layer_adjustments ddm_rcx_rules eco_revision
  foreach name {DDM_ECO_START DDM_ECO_PARASITICS} {
    if {![info exists ::env($name)]} {
      error "eco: $name is not set (mk/eco.mk sets it)"
    }
  }
  set start_odb [file normalize $::env(DDM_ECO_START)]
  set spef_dir [file normalize $::env(DDM_ECO_PARASITICS)]
  set report [file join $eco_folder round$round.txt]
  file delete -force $report

  # Start database at the round's period, sign-off's parasitics
  eco_load $start_odb $spef_dir
  foreach {layer share} $ddm_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  set before [eco_slacks]
  ddm_step "eco: $eco_revision round $round before: [eco_slack_text $before]"
  set worst_setup_before [eco_worst_paths max 5]
  set worst_hold_before [eco_worst_paths min 5]

  # Start of the count
  set start [eco_snapshot]
  set start_count [dict size $start]

  # Edits inside one incremental global route
  global_route -start_incremental
  set frozen [eco_freeze_clock_tree]
  set edit_lines {}
  set edit_nets {}
  set rewired {}
  foreach edit $edits {
    set result [$edit]
    lappend edit_lines {*}[dict get $result lines]
    lappend edit_nets {*}[dict get $result nets]
    lappend rewired {*}[dict get $result rewired]
  }
  set shifted [eco_restore_places $start]
  set edited [eco_changes $start]
  eco_check_allowance $edited $start_count "round $round after the edits"

  # Placement, count, routing and fill where the round changed something
  if {[eco_share $edited $start_count] > 0 || [llength $shifted]} {
    eco_place $start
    set changes [eco_changes $start]
    eco_check_allowance $changes $start_count "round $round after placement"
    set touched [eco_touched_nets $changes $shifted $edit_nets]
    set route_result [eco_route $touched]
    set filled 1
  } else {
    set changes $edited
    set filled 0
    # A repair that kept no change may still have removed a net's wires, and a rewired
    # net needs its wires again.
    set touched [eco_touched_nets $changes {} $edit_nets]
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
  set text "ECO round $round of $::ddm_product, revision $eco_revision, at $eco_period ns\n"
  append text "script: [eco_relative $script]\n"
  append text "start database: [eco_relative $start_odb]\n"
  append text "parasitics: sign-off's extraction of the start database, [eco_relative $spef_dir]\n\n"
  append text "Timing of the start database with those parasitics:\n  [eco_slack_text $before]\n"
  append text "  worst setup paths (slow corner):\n$worst_setup_before\n"
  append text "  worst hold paths (both corners):\n$worst_hold_before\n\n"
  append text "Held: [llength [dict get $frozen cells]] clock tree cells, [llength [dict get $frozen nets]] clock nets and [dict get $frozen registers] registers (dont_touch)"
  if {$filled} {
    append text "; every unchanged instance LOCKED during placement, [llength $shifted] put back in its place after the edits.\n\n"
  } else {
    append text ".\nNo placement or fill; [dict size $touched] nets routed again.\n\n"
  }
  append text "Edits:\n"
  foreach line $edit_lines {
    append text "  $line\n"
  }
  append text "\nChanges against the start:\n  [eco_change_text $changes $start_count]\n"
  append text "  rewired (master and place kept, connections changed): [llength [lsort -unique $rewired]][expr {[llength $rewired] ? " ([join [lsort -unique $rewired] {, }])" : ""}]\n"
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
  eco_save $round $script $start_odb

  set_extraction_rules_file $ddm_rcx_rules
  ddm_extract_for_timing $ddm_rcx_rules
  set after [eco_slacks]
  set hold_check [eco_check_hold_changed $changes $rewired]
  append text "\nTiming after the round, wires extracted by the round with the kit's rules (an estimate):\n  [eco_slack_text $after]\n"
  append text "  worst setup paths (slow corner):\n[eco_worst_paths max 5]\n"
  append text "  worst hold paths (both corners):\n[eco_worst_paths min 5]\n"
  append text "  hold on the changed paths: [dict get $hold_check text]\n"
  if {[llength [dict get $hold_check failures]]} {
    append text "\nFAIL: [join [dict get $hold_check failures] {; }]\n"
    ddm_write_file $report $text
    foreach stem [list round$round final] {
      file delete -force [file join $eco_folder $stem.odb] [file join $eco_folder $stem.def]
    }
    error "eco: round $round: hold under the margin on changed paths"
  }
  ddm_write_file $report $text
  puts $text
}

# Name for a pattern of get_cells and get_pins: brackets taken as they are
proc eco_exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Output pin of a net's driver (dbITerm), or NULL
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Input pin of a one-input cell (a delay cell or a buffer)
proc eco_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "eco: [$inst getName] has [llength $inputs] signal inputs, not one"
  }
  return [lindex $inputs 0]
}

proc eco_is_delay_cell {inst} {
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

# Connection change of a pin from its net to another
proc eco_reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Setup ends under a margin at the slow corner: {slack pin} pairs, worst first
proc eco_setup_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return [lsort -real -index 0 $ends]
}

# Hold delay on its branch. Where a setup end under the margin is the data pin of a
# register whose net comes from a chain of delay cells, the chain was added for hold
# and delays every path into the register. Each input of the gate in front of the chain
# is timed at the fast corner: the inputs whose hold slack, less the chain's delay, stays
# under the hold margin are those that asked for the chain. Where that is one input, the
# chain moves in front of it (cells, masters and places kept; connections changed), and
# the other inputs' paths lose its delay.
proc eco_edit_hold_chains {} {
  global eco_setup_margin eco_hold_margin
  set block [ddm_block]
  set lines {}
  set nets {}
  set rewired {}
  foreach end [eco_setup_ends $eco_setup_margin] {
    lassign $end slack end_name
    lassign [split $end_name /] inst_name pin_name
    set end_inst [$block findInst $inst_name]
    if {$end_inst eq "NULL" || ![ddm_is_flop [$end_inst getMaster]]} {
      continue
    }
    set end_iterm [$end_inst findITerm $pin_name]
    set net_d [$end_iterm getNet]
    # The chain, from the register back to the first cell that is not a delay cell
    set chain {}
    set net $net_d
    while {1} {
      set driver [eco_net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![eco_is_delay_cell $inst] || [llength [$net getITerms]] != 2} {
        break
      }
      set chain [linsert $chain 0 $inst]
      set net [[eco_single_input $inst] getNet]
    }
    if {![llength $chain] || [llength [$net_d getITerms]] != 2} {
      continue
    }
    set gate [[eco_net_driver $net] getInst]
    set net_y $net
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set gate_out [get_pins [eco_exact [$gate getName]]/[[[eco_net_driver $net_y] getMTerm] getName]]
    set last_out [get_pins [eco_exact [$last getName]]/[[[eco_net_driver $net_d] getMTerm] getName]]
    set end_pin [get_pins [eco_exact $end_name]]
    # Hold of each input of the gate, with and without the chain
    set needing {}
    set branch_text {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [eco_exact [$gate getName]]/[[$iterm getMTerm] getName]]
      set paths [find_timing_paths -path_delay min -through $pin -to $end_pin -corner fast]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set at_gate ""
      set at_last ""
      foreach point [get_property $path points] {
        set point_pin [get_full_name [get_property $point pin]]
        if {$point_pin eq [get_full_name $gate_out]} {
          set at_gate [get_property $point arrival]
        } elseif {$point_pin eq [get_full_name $last_out]} {
          set at_last [get_property $point arrival]
        }
      }
      if {$at_gate eq "" || $at_last eq ""} {
        error "eco: the hold path through [get_full_name $pin] does not pass the chain"
      }
      set hold [get_property $path slack]
      set without [expr {$hold - ($at_last - $at_gate)}]
      lappend branch_text [format "%s hold %.3f ns, %.3f ns without the chain" [[$iterm getMTerm] getName] $hold $without]
      if {$without < $eco_hold_margin} {
        lappend needing $iterm
      }
      set chain_delay [expr {$at_last - $at_gate}]
    }
    set names [lmap inst $chain {$inst getName}]
    if {[llength $needing] != 1} {
      lappend lines [format "hold chain %s before %s (setup %.3f ns): %d inputs of %s need its delay, so it stays (%s)" \
        [join $names {, }] $end_name $slack [llength $needing] [$gate getName] [join $branch_text {; }]]
      continue
    }
    set input [lindex $needing 0]
    set net_p [$input getNet]
    set input_name "[$gate getName]/[[$input getMTerm] getName]"
    # Rewire: net_p -> chain -> net_d -> gate input; gate output net_y -> register
    unset_dont_touch [get_cells [eco_exact $inst_name]]
    eco_reconnect [eco_single_input $first] $net_p
    eco_reconnect $input $net_d
    eco_reconnect $end_iterm $net_y
    set_dont_touch [get_cells [eco_exact $inst_name]]
    lappend nets [$net_p getName] [$net_d getName] [$net_y getName]
    lappend rewired {*}$names [$gate getName]
    set after [get_property $end_pin slack_max]
    lappend lines [format "hold chain %s (%.3f ns at the fast corner) moved from the data pin of %s to %s, the only input whose hold needs it (%s); setup of %s %.3f -> %.3f ns" \
      [join $names {, }] $chain_delay $inst_name $input_name [join $branch_text {; }] $end_name $slack $after]
    ddm_step "eco: [lindex $lines end]"
  }
  if {![llength $lines]} {
    lappend lines "hold chains: none in front of a setup end under $eco_setup_margin ns"
  }
  return [dict create lines $lines nets [lsort -unique $nets] rewired $rewired]
}

# Weak drivers of long nets. On the worst path of each setup end under MARGIN, a cell of
# drive strength 1 whose net spans more than eco_wire_span_um (half perimeter of its
# pins) gets a buffer at its output pin, which then drives the net: the gate sees one
# near input, the buffer the wire.
set eco_wire_margin 0.25
set eco_wire_span_um 150
set eco_wire_buffer sg13g2_buf_4

# Centre of an instance, database units
proc eco_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_net_span_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [eco_inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / [ddm_dbu]}]
}

proc eco_edit_long_wires {} {
  global eco_wire_margin eco_wire_span_um eco_wire_buffer
  set block [ddm_block]
  set lines {}
  set done [dict create]
  foreach end [eco_setup_ends $eco_wire_margin] {
    lassign $end slack end_name
    set path [lindex [find_timing_paths -path_delay max -to [get_pins [eco_exact $end_name]]] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [ddm_is_flop [$inst getMaster]] || [eco_is_delay_cell $inst]} {
        continue
      }
      if {![string match *_1 [[$inst getMaster] getName]]} {
        continue
      }
      set pin_full [get_full_name $pin]
      set iterm [$inst findITerm [string range $pin_full [expr {[string last / $pin_full] + 1}] end]]
      set net [$iterm getNet]
      if {[dict exists $done [$net getName]]} {
        continue
      }
      set span [eco_net_span_um $net]
      if {$span <= $eco_wire_span_um} {
        continue
      }
      lassign [eco_inst_centre $inst] x y
      set net_name [$net getName]
      set before [get_property [get_pins [eco_exact $end_name]] slack_max]
      set buffer [insert_buffer -buffer_cell $eco_wire_buffer -net [get_nets [eco_exact $net_name]] \
        -location [list [expr {double($x) / [ddm_dbu]}] [expr {double($y) / [ddm_dbu]}]] \
        -buffer_name eco_wire_buffer -net_name eco_wire_net]
      dict set done $net_name [get_full_name $buffer]
      set after [get_property [get_pins [eco_exact $end_name]] slack_max]
      lappend lines [format "wire buffer %s (%s) after %s (%s), whose net %s spans %.0f um; setup of %s %.3f -> %.3f ns" \
        [get_full_name $buffer] $eco_wire_buffer [$inst getName] [[$inst getMaster] getName] $net_name $span $end_name $before $after]
      ddm_step "eco: [lindex $lines end]"
    }
  }
  if {![llength $lines]} {
    lappend lines "wire buffers: no drive-1 cell with a net over $eco_wire_span_um um on a path under $eco_wire_margin ns"
  }
  return [dict create lines $lines nets {} rewired {}]
}

# -----------------------------------------------------------------------------
# Gate sizes from the path report (fast round 2)
# -----------------------------------------------------------------------------
# The ends under eco_size_margin at the slow corner are the round's ends. Each step
# takes the worst path of every such end that is still under eco_size_target, tries
# every other size of each gate on it (the same function and pins: the master's name
# with another drive number), times the round's ends with the parasitics read, and
# keeps the one size that raises the sum of min(slack, target) over those ends most.
# A size stands only if the worst setup slack of the layout does not fall, the hold
# slack on the gate's pins at either corner stays at eco_size_hold_floor or more, and
# a larger cell fits where it stands: the sites that it gains on its right hold only
# fillers, inside its row, so that placement keeps its origin and the cell counts as
# resized, not moved. Registers, delay cells, the clock tree (dont_touch), macros,
# tie cells and spare cells keep their sizes. Steps end when every end reaches the
# target, when no size gains eco_size_least_gain, or after eco_size_steps.
set eco_size_margin 0.30
set eco_size_target 0.33
set eco_size_hold_floor 0.10
set eco_size_least_gain 0.001
set eco_size_steps 40

# Other sizes of a master: {name ...} of the library cells with the same stem
proc eco_size_family {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> stem drive]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells ${stem}_*] {
    set name [get_name $cell]
    if {$name ne $master_name && [regexp "^${stem}_\[0-9\]+\$" $name]} {
      lappend sizes $name
    }
  }
  return [lsort -unique $sizes]
}

# Whether INST may take the master NEW in its place: a smaller or equal width always;
# a larger one only where the gained sites hold no cell but fillers, inside its row
proc eco_size_fits {inst new} {
  set block [ddm_block]
  set db_master [[ord::get_db] findMaster $new]
  if {$db_master eq "NULL"} {
    return 0
  }
  set gain [expr {[$db_master getWidth] - [[$inst getMaster] getWidth]}]
  if {$gain <= 0} {
    return 1
  }
  set box [$inst getBBox]
  set x0 [$box xMax]
  set x1 [expr {$x0 + $gain}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set in_row 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y0 && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= $x1} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] >= $x1 || [$other_box xMax] <= $x0 || [$other_box yMin] >= $y1 || [$other_box yMax] <= $y0} {
      continue
    }
    if {![eco_is_filler [$other getMaster]]} {
      return 0
    }
  }
  return 1
}

# Worst hold slack on the pins of a cell, both corners
proc eco_cell_hold {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [eco_exact $name]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Sum of min(slack, target) over the ends, and their worst slack
proc eco_size_score {ends target} {
  set sum 0.0
  set worst 1e30
  foreach end $ends {
    set slack [get_property [get_pins [eco_exact $end]] slack_max]
    set sum [expr {$sum + min($slack, $target)}]
    set worst [expr {min($worst, $slack)}]
  }
  return [list $sum $worst]
}

# Gates on the worst path of an end that may change size
proc eco_size_candidates {end} {
  set block [ddm_block]
  set names {}
  set path [lindex [find_timing_paths -path_delay max -to [get_pins [eco_exact $end]]] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [ddm_is_flop [$inst getMaster]] || [eco_is_delay_cell $inst]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || [string match sg13g2_tie* $master_name]} {
      continue
    }
    lappend names [$inst getName]
  }
  return $names
}

proc eco_edit_path_sizes {} {
  global eco_size_margin eco_size_target eco_size_hold_floor eco_size_least_gain eco_size_steps
  set block [ddm_block]
  set ends [lmap end [eco_setup_ends $eco_size_margin] {lindex $end 1}]
  set lines {}
  if {![llength $ends]} {
    lappend lines "gate sizes: no setup end under $eco_size_margin ns"
    return [dict create lines $lines nets {} rewired {}]
  }
  set before [dict create]
  foreach end $ends {
    dict set before $end [get_property [get_pins [eco_exact $end]] slack_max]
  }
  lappend lines [format "gate sizes: %d setup ends under %g ns, target %g ns: %s" [llength $ends] $eco_size_margin $eco_size_target \
    [join [lmap end $ends {format "%s %.3f" $end [dict get $before $end]}] {, }]]
  set original [dict create]
  for {set step 1} {$step <= $eco_size_steps} {incr step} {
    lassign [eco_size_score $ends $eco_size_target] score worst_end
    if {$worst_end >= $eco_size_target} {
      break
    }
    set layout_worst [worst_slack -max]
    set names {}
    foreach end $ends {
      if {[get_property [get_pins [eco_exact $end]] slack_max] < $eco_size_target} {
        lappend names {*}[eco_size_candidates $end]
      }
    }
    set best ""
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      foreach new [eco_size_family $old] {
        if {![eco_size_fits $inst $new]} {
          continue
        }
        replace_cell [get_cells [eco_exact $name]] $new
        lassign [eco_size_score $ends $eco_size_target] new_score new_worst
        set new_layout [worst_slack -max]
        set hold [eco_cell_hold $name]
        replace_cell [get_cells [eco_exact $name]] $old
        set gain [expr {$new_score - $score}]
        if {$gain < $eco_size_least_gain || $hold < $eco_size_hold_floor || $new_layout < min($layout_worst, $eco_size_target) - 1e-6} {
          continue
        }
        if {$best eq "" || $gain > [lindex $best 0]} {
          set best [list $gain $name $old $new $new_worst $hold]
        }
      }
    }
    if {$best eq ""} {
      lappend lines [format "gate sizes: step %d: no size gains %g ns, worst of the ends %.3f ns" $step $eco_size_least_gain $worst_end]
      break
    }
    lassign $best gain name old new new_worst hold
    replace_cell [get_cells [eco_exact $name]] $new
    if {![dict exists $original $name]} {
      dict set original $name $old
    }
    lappend lines [format "size %s %s -> %s: worst of the ends %.3f -> %.3f ns (sum gains %.3f ns); hold on its pins %.3f ns" \
      $name $old $new $worst_end $new_worst $gain $hold]
    ddm_step "eco: [lindex $lines end]"
  }
  # A cell sized back to its start master is no change
  set sized 0
  dict for {name old} $original {
    if {[[[$block findInst $name] getMaster] getName] ne $old} {
      incr sized
    }
  }
  set after [join [lmap end $ends {format "%s %.3f -> %.3f" $end [dict get $before $end] [get_property [get_pins [eco_exact $end]] slack_max]}] {, }]
  lappend lines "gate sizes: $sized cells resized; setup of the ends: $after"
  return [dict create lines $lines nets {} rewired {}]
}
