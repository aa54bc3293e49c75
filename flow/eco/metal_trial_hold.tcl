# -----------------------------------------------------------------------------
# flow/eco/metal_trial_hold.tcl: hold repair of the metal-only trial by spare cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal.tcl]

# Not delivered. Round 1's repeater also speeds up the paths from m_axis_tready at the
# fast corner, where their hold was thin. The chain of spare cells goes from the driver
# to the group and back to the loads, so its wire and three stages delay only the
# branch of the failing ends.
# Hold ends repaired (slack under this at the fast corner), setup slack that a delayed
# net keeps at least, and the spare cells of a chain, in their order
set hold_margin 0.0
set hold_setup_guard 1.0
set hold_chain {buf inv0 inv1}

proc metal_edit_trial_hold {} {
  global hold_margin hold_setup_guard hold_chain eco_period
  set block [ddm_block]
  set found [metal_hold_nets $hold_margin $hold_setup_guard]
  if {[dict exists $found ""]} {
    error "metal: hold ends with no net of $hold_setup_guard ns of setup slack on their path: [dict get $found {}]"
  }
  if {![dict size $found]} {
    return [dict create lines [list "hold: no end under $hold_margin ns at the fast corner"] nets {} rewired {}]
  }
  set lines {}
  set nets {}
  set rewired {}
  dict for {net_name entry} $found {
    set ends {}
    foreach {end slack} [dict get $entry ends] {
      lappend ends [format "%s %.3f ns" $end $slack]
    }
    set pin_name [dict get $entry pin]
    set driver [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    lassign [eco_inst_centre $driver] x y
    lassign [metal_free_group $hold_chain $x $y] distance cells
    lappend lines [format "hold ends on %s (driver %s, setup slack through it %.3f ns at %s ns): %s; nearest group with %s free: %s, %.1f um from the driver" \
      $net_name $pin_name [dict get $entry setup] $eco_period [join $ends {, }] [join $hold_chain {, }] \
      [join [lmap cell $cells {$cell getName}] {, }] $distance]
    set result [metal_insert_chain [$block findNet $net_name] $cells]
    lappend lines {*}[dict get $result lines]
    lappend nets {*}[dict get $result nets]
    lappend rewired {*}[dict get $result rewired]
  }
  return [dict create lines $lines nets $nets rewired $rewired]
}

metal_round round2 [info script] {metal_edit_trial_hold}
