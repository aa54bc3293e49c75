# -----------------------------------------------------------------------------
# flow/eco/metal_trial.tcl: metal-only trial on the routed base, round 1
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal.tcl]

# Not delivered. The base is timed at the fast revision's period with sign-off's
# parasitics.
# Setup paths searched, shortest net, repeater cell
set trial_margin 0.25
set trial_span_um 150
set trial_repeater sg13g2_buf_4

# Pin or port of a name
proc trial_object {name} {
  set port [get_ports -quiet [eco_exact $name]]
  if {[llength $port]} {
    return $port
  }
  return [get_pins [eco_exact $name]]
}

# Worst setup path from START through THROUGH to END: {slack text}
proc trial_path_slack {start through end} {
  set paths [find_timing_paths -path_delay max -from [trial_object $start] -through [get_pins [eco_exact $through]] -to [get_pins [eco_exact $end]]]
  if {![llength $paths]} {
    error "metal: no setup path from $start through $through to $end"
  }
  return [get_property [lindex $paths 0] slack]
}

# Order of candidates by the time their drivers spend on the path
proc trial_by_delay {a b} {
  return [expr {[dict get $a delay] < [dict get $b delay] ? -1 : ([dict get $a delay] > [dict get $b delay] ? 1 : 0)}]
}

# A spare that lies nearer than the driver to one of the net's loads
proc trial_serves {net driver spare} {
  lassign [eco_inst_centre $driver] dx dy
  lassign [eco_inst_centre $spare] sx sy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [eco_inst_centre [$iterm getInst]] lx ly
    if {abs($lx - $sx) + abs($ly - $sy) < abs($lx - $dx) + abs($ly - $dy)} {
      return 1
    }
  }
  return 0
}

proc metal_edit_trial_repeater {} {
  global trial_margin trial_span_um trial_repeater trial_choice eco_period
  set block [ddm_block]
  set candidates [metal_long_net_candidates $trial_margin $trial_span_um]
  if {![llength $candidates]} {
    error "metal: no weak driver of a net over $trial_span_um um on a setup path under $trial_margin ns at $eco_period ns"
  }
  set lines [list [format "candidates: weak drivers (drive 1, or no larger size in the kit) of nets with over %g um of routed wire on the worst paths of the setup ends under %g ns at %s ns, no SRAM read path through them:" \
    $trial_span_um $trial_margin $eco_period]]
  foreach candidate $candidates {
    lappend lines [format "  %s (%s) drives %s: %.1f um of wire, %.1f um span, %d loads, %.3f ns on the path %s -> %s (slack %.3f ns)" \
      [dict get $candidate pin] [dict get $candidate master] [dict get $candidate net] [dict get $candidate wire] \
      [dict get $candidate span] [dict get $candidate loads] [dict get $candidate delay] [dict get $candidate start] \
      [dict get $candidate end] [dict get $candidate slack]]
  }
  # Candidates by the time their drivers spend on the path, longest first; each takes
  # the nearest of the four free spare buffers nearest to its driver that lies nearer
  # than the driver to one of its loads at least (a repeater that serves no load would
  # only add wire)
  set chosen ""
  set spare ""
  foreach candidate [lsort -real -decreasing -command trial_by_delay $candidates] {
    set driver [$block findInst [dict get $candidate driver]]
    lassign [eco_inst_centre $driver] x y
    set spares [metal_free_spares $trial_repeater $x $y]
    if {![llength $spares]} {
      error "metal: no free spare $trial_repeater"
    }
    set nearby {}
    foreach entry [lrange $spares 0 3] {
      lassign $entry distance inst
      lappend nearby [format "%s %.1f um" [$inst getName] $distance]
      if {$spare eq "" && [trial_serves [$block findNet [dict get $candidate net]] $driver $inst]} {
        set spare $inst
      }
    }
    if {$spare ne ""} {
      set chosen $candidate
      break
    }
    lappend lines "  [dict get $candidate net]: none of the four nearest free spares ([join $nearby {, }]) lies nearer than the driver to any of its loads"
  }
  if {$chosen eq ""} {
    error "metal: no candidate net has a free spare $trial_repeater that serves one of its loads"
  }
  lappend lines "chosen: [dict get $chosen net], whose driver [dict get $chosen driver] spends [format %.3f [dict get $chosen delay]] ns on its path, the longest of the candidates that a nearby spare serves"
  lappend lines "spare: [$spare getName], among the four free $trial_repeater nearest to [dict get $chosen driver] ([join $nearby {, }]), the nearest that lies nearer than the driver to one of the loads"

  set start [dict get $chosen start]
  set end [dict get $chosen end]
  set through [dict get $chosen pin]
  set slack_before [trial_path_slack $start $through $end]
  set result [metal_repeater [$block findNet [dict get $chosen net]] $spare]
  set trial_choice [dict create start $start through $through end $end net [dict get $chosen net] \
    spare [$spare getName] slack_before $slack_before]
  lappend lines [format "path %s -> %s through %s: setup slack %.3f ns at %s ns before the change (sign-off's parasitics of the base)" \
    $start $end $through $slack_before $eco_period]
  dict set result lines [concat $lines [dict get $result lines]]
  return $result
}

set outcome [metal_round round1 [info script] {metal_edit_trial_repeater}]

# The chosen path after the change, by the script's own extraction (an estimate), and
# the path for the timing with sign-off's parasitics (mk/metal.mk, trial-after)
set through_spare "[dict get $trial_choice spare]/X"
set slack_after [trial_path_slack [dict get $trial_choice start] $through_spare [dict get $trial_choice end]]
set text [format "\nPath %s -> %s through %s and %s: setup slack %.3f ns before (sign-off's parasitics of the base), %.3f ns after by the script's own extraction (an estimate)\n" \
  [dict get $trial_choice start] [dict get $trial_choice end] [dict get $trial_choice through] $through_spare \
  [dict get $trial_choice slack_before] $slack_after]
set channel [open [file join $eco_folder round1.txt] a]
puts -nonewline $channel $text
close $channel
puts $text
ddm_write_file [file join $eco_folder trial_path.txt] \
  "start [list [dict get $trial_choice start]]\nthrough [list [dict get $trial_choice through]]\nspare [list $through_spare]\nend [list [dict get $trial_choice end]]\nnet [list [dict get $trial_choice net]]\n"
