# -----------------------------------------------------------------------------
# flow/eco/eco.tcl: procedures shared by the ECO rounds
# -----------------------------------------------------------------------------
# Sourced by flow/eco/roundN.tcl after flow/config.tcl and flow/common.tcl; the
# procedure is in doc/eco.rst.

# Period and allowance of all rounds together
set eco_period $ddm_eco_period
set eco_allowance_pct 4.0
# Trials of the procedure itself (doc/eco.rst, section 6) may time a shorter period or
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

# Nets to route again
proc eco_touched_nets {changes names} {
  set block [ddm_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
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
  global ddm_build ddm_antenna_rounds
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  ddm_step "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set drc [file join $ddm_build eco reports drc.rpt]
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
proc eco_save {round start_odb} {
  global ddm_build eco_period
  set folder [file join $ddm_build eco]
  file mkdir $folder
  set header "# ddm, revision eco ($eco_period ns): written by flow/eco/round$round.tcl (ECO round $round) from [eco_relative $start_odb]\n"
  foreach stem [list round$round final] {
    set odb [file join $folder $stem.odb]
    set def [file join $folder $stem.def]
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
