# Procedures shared by the timing ECO rounds of ddm (flow/eco/roundN.tcl).
# Sourced after flow/config.tcl and flow/common.tcl.
#
# A round works on a routed database (the base revision's build/ddm/base/final.odb, or
# the previous round's build/ddm/eco/roundN.odb) with the parasitics that sign-off
# extracted from that database, and the functional SDC at the ECO period (8.1459 ns).
# It may only size cells and add buffers: the logic function, the pins, the macro places
# and the clock tree stay as they are, and no flip-flop is added (doc/eco.rst). Each
# round (flow/eco/round1.tcl calls these procedures in this order):
#   1. loads the database, the SDC at the ECO period and sign-off's parasitics by corner
#      (eco_load);
#   2. notes every standard cell (master, place, orientation) as the start of the count
#      (eco_snapshot);
#   3. opens an incremental global route and buffers each input port whose net reaches
#      logic with no buffer in between, and each output port that logic drives straight:
#      sign-off's electrical check asks for a buffer at every port that switches
#      (eco_buffer_ports);
#   4. marks the clock tree and the registers dont_touch (eco_freeze_clock_tree);
#   5. repairs setup where the worst slack at the slow corner is under the setup margin,
#      and hold where the worst slack of both corners is under the hold margin, by sizing
#      and buffering alone (eco_repair);
#   6. puts every unchanged cell that the repair shifted back in its place, counts the
#      instances added, resized, moved and removed against the start, and stops if their
#      share of the start's instances is over the allowance of 4 % (eco_restore_places,
#      eco_changes, eco_check_allowance);
#   7. if anything changed: places the new and resized cells with every unchanged cell
#      LOCKED, so that only these move, counts again, destroys the wires of the touched
#      nets and routes them again (incremental global route, then detailed route), cures
#      antenna violations and fills the rows (eco_place, eco_touched_nets, eco_route);
#   8. checks the layout (eco_finish) and writes build/ddm/eco/roundN.odb and .def, the
#      same as build/ddm/eco/final.odb and .def, the newest ECO database, which
#      sign-off's eco variant reads (eco_save).

# ---------------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------------
# The ECO period of clk, and the share of the start's instances that all rounds
# together may add, resize or move (requirements, item 7).
set eco_period $ddm_eco_period
set eco_allowance_pct 4.0
# Trials of the procedure itself (doc/eco.rst, section 6) may time a shorter period, so
# that there is something to repair, or lower the allowance, so that the count must stop
# the round. They write into another build folder (DDM_BUILD).
if {[info exists ::env(DDM_ECO_TRIAL_PERIOD)]} {
  set eco_period $::env(DDM_ECO_TRIAL_PERIOD)
}
if {[info exists ::env(DDM_ECO_TRIAL_ALLOWANCE_PCT)]} {
  set eco_allowance_pct $::env(DDM_ECO_TRIAL_ALLOWANCE_PCT)
}
# Repair triggers and targets. Setup: sign-off's slack and the round's own agreed within
# about 1 ps on the base; rerouting the changed nets moves a path by up to some 50 ps,
# so setup is repaired to 0.05 ns wherever it is under that. Hold: repaired to 0.02 ns
# wherever it is under that, on the ends that miss it only.
set eco_setup_margin 0.05
set eco_hold_margin 0.02
# Hold repair may add at most this share of the instances as delay cells.
set eco_hold_buffer_pct 2
# The buffer put between a port and the logic behind it: the cell of the flow's own
# port buffers.
set eco_port_buffer sg13g2_buf_1
# The sign-off corners whose parasitics a round reads: laypnr corner, sign-off name.
set eco_spef_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

# ---------------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------------
# A path below the repository root, as the root sees it (for reports and headers).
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

# Loads a routed database with the slow and fast views, the functional SDC at the ECO
# period with the tree built and the clocks propagated, and sign-off's parasitics of
# that database (SPEF_DIR/CORNER.spef) for each corner.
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
    # Parasitics of an older layout would time the wrong wires.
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

# ---------------------------------------------------------------------------------
# Timing figures
# ---------------------------------------------------------------------------------
# Worst slacks: setup at the slow corner, hold over both corners, and the failing ends.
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

# The worst setup and hold paths, one line each: slack, start and end.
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

# ---------------------------------------------------------------------------------
# The start of the count
# ---------------------------------------------------------------------------------
# Fillers (and decoupling cells, which the flow does not use) are not counted: they are
# placed anew after each edit, and sign-off's frozen check leaves them out. The macros are
# not counted either; they cannot change. What is counted equals sign-off's figure
# placed_cells: every standard cell, antenna diodes included.
proc eco_is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc eco_is_counted {master} {
  return [expr {![eco_is_filler $master] && ![$master isBlock]}]
}

# Every counted instance: name -> {master x y orientation status}.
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

# The changes against a snapshot: a dict of lists added, resized, moved, removed. As in
# sign-off's frozen check, a cell that was resized and also moved counts in both lists.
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

# The changed share of the start's instances, in percent: added, resized and moved
# together, as the goal in signoff/eco.toml counts them.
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

# Stops the round if the changes are over the allowance, or if any cell was removed
# (a round only sizes and adds buffers).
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

# ---------------------------------------------------------------------------------
# What stays: the clock tree and the registers
# ---------------------------------------------------------------------------------
# The clock tree: from each clock port, every buffer, inverter and clock gate that its
# nets reach before the registers and macros, and those nets. All are dont_touch, and so
# are the registers, whose clock pins end the tree's wires.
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
      # A clock gate passes the clock from its clock pin only, not from its enables.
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

# ---------------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------------
# Whether a master is a buffer (delay cells included) by its Liberty function.
proc eco_is_buffer {master_name} {
  set cells [get_lib_cells $master_name]
  if {![llength $cells]} {
    return 0
  }
  return [get_property [lindex $cells 0] is_buffer]
}

# Buffers the ports that reach logic with no buffer in between; returns the new cells.
# Inputs: the loads of the port's net that are neither buffers nor antenna diodes get
# one new buffer in front of them. Outputs: a port driven by logic (tie cells aside,
# which give a constant) gets a buffer after the driver. Clock ports are left out: their
# nets are the clock tree's.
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

# Setup and hold repair by sizing and buffering alone, where a margin is missed. The
# logic is kept (no pin swaps, no rebuilt cones, no copies of gates or registers), no
# cell is moved by the repair, and the clock tree is not changed (no last-gasp moves).
proc eco_repair {} {
  global eco_setup_margin eco_hold_margin eco_hold_buffer_pct
  set_opt_config -keep_logic 1 -copy_registers off
  set done {}
  if {[worst_slack -max] < $eco_setup_margin} {
    ddm_step "eco: setup repair to a margin of $eco_setup_margin ns (worst [format %.3f [worst_slack -max]] ns)"
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer} \
      -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves -copy_registers off
    lappend done setup
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    ddm_step "eco: hold repair to a margin of $eco_hold_margin ns (worst [format %.3f [worst_slack -min]] ns)"
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only \
      -max_buffer_percent $eco_hold_buffer_pct -skip_cell_moves
    lappend done hold
  }
  return $done
}

# The repair places its new cells itself and may shift unchanged neighbours, clock tree
# cells among them, to make room. Each unchanged instance that moved goes back to its
# start place and orientation; the new and resized cells are then placed around them
# (eco_place). Returns the names of the instances put back.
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

# ---------------------------------------------------------------------------------
# Placement and routing of the changed cells
# ---------------------------------------------------------------------------------
# Places the new and resized cells with every unchanged instance LOCKED, then gives each
# locked instance its status again. Fillers go first; they are placed anew at the end.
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
  # The macros are held too.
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

# The signal nets to route again: those on the changed cells and on the cells that the
# repair shifted (NAMES), and every connected signal net that an edit left without wire.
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

# Routes the touched nets again: their wires go, the incremental global route that began
# before the edits ends, and the detailed router routes what has no wire; antenna
# violations are cured as in the base flow (flow/route.tcl).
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

# Fills the rows and joins the supply pins (if FILL), and checks the layout: legal
# placement, no routing marker, no wiring fault, no antenna violation, every supply pin
# on its net. Returns the failures and the counts.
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
  detailed_route -check_only
  set markers [drt::detailed_route_num_drvs]
  if {$markers > 0} {
    lappend failures "$markers routing markers"
  }
  set faults [check_wiring]
  if {$faults > 0} {
    lappend failures "check_wiring: $faults faults"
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

# Writes the round's database and DEF, and the same as the newest ECO database. Each DEF
# opens with a comment that names the round's script and its start database. Where a
# round changed nothing, that comment is all that sets its DEF apart from the start's.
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
