# -----------------------------------------------------------------------------
# flow/trees.tcl: balanced buffer trees of control nets
# -----------------------------------------------------------------------------

# Centre of an instance in um
proc ddm_tree_centre {inst} {
  set box [$inst getBBox]
  return [list [ddm_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ddm_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clusters of at most $fanout items {x y payload}: halves by count across the longer side.
# Each cluster gets a buffer at its centre, and the buffers are the next level's items,
# so every load lies the same number of levels below the driver.
proc ddm_tree_clusters {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  # As many full clusters as possible: the lower part takes half the clusters.
  set clusters [expr {int(ceil(double($count) / $fanout))}]
  set lower_clusters [expr {int(ceil($clusters / 2.0))}]
  set lower [expr {int(round(double($count) * $lower_clusters / $clusters))}]
  return [concat \
    [ddm_tree_clusters [lrange $sorted 0 [expr {$lower - 1}]] $fanout] \
    [ddm_tree_clusters [lrange $sorted $lower end] $fanout]]
}

# The input pins on a net.
proc ddm_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffers and inverters below a net, down to the first other cells.
proc ddm_tree_buffers_below {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [ddm_tree_loads $current] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          lappend found $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Takes out the buffers and inverters below a net: each load moves to the net itself,
# which needs an even number of inverters on its way. The global placer's timing
# repair can put inverter pairs on a test control net. A logic gate that takes the net
# through an odd number of inverters (synthesis's form of rst_pclk_n & rst_clk_n, which
# clears clk_up's synchronizer in stepping m2's function) moves to one new inverter on
# the net, placed at the first such gate; the tree is then built over that inverter too.
proc ddm_tree_take_out {net net_name} {
  set block [ddm_block]
  set moves {}
  set inverted {}
  set removed {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry current parity
      foreach iterm [ddm_tree_loads $current] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          lappend removed $inst
          set flip [string match sg13g2_inv_* $master]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$parity ^ $flip}]]
            }
          }
        } elseif {$current ne $net} {
          if {$parity && ([ddm_is_flop [$inst getMaster]] || [[$inst getMaster] isBlock])} {
            error "trees: $net_name reaches [$inst getName] through an odd number of inverters"
          }
          if {$parity} {
            lappend inverted $iterm
          } else {
            lappend moves $iterm
          }
        }
      }
    }
    set frontier $next
  }
  foreach iterm $moves {
    $iterm disconnect
    $iterm connect $net
  }
  if {[llength $inverted]} {
    set master [[ord::get_db] findMaster sg13g2_inv_2]
    set inverter [odb::dbInst_create $block $master "${net_name}_logic_inv"]
    set out_net [odb::dbNet_create $block "${net_name}_logic_inv_net"]
    set first [[lindex $inverted 0] getInst]
    lassign [$first getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $out_net
    foreach iterm $inverted {
      $iterm disconnect
      $iterm connect $out_net
    }
    ddm_step "trees: $net_name: [llength $inverted] logic inputs behind an odd number of inverters moved to ${net_name}_logic_inv"
  }
  set nets {}
  foreach inst $removed {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach output $nets {
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  ddm_step "trees: $net_name: [llength $removed] buffers and inverters taken out, [llength $moves] loads moved back"
}

# Builds the tree on the net named $net_name; returns {levels buffers loads}.
# Buffers and inverters that repairs put on the net before are taken out first.
proc ddm_build_tree {net_name prefix fanout} {
  set block [ddm_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "trees: no net $net_name"
  }
  set old [ddm_tree_buffers_below $net]
  if {[llength [lsearch -all -inline -glob [lmap inst $old {[$inst getMaster] getName}] sg13g2_inv_*]]} {
    ddm_tree_take_out $net $net_name
  } elseif {[llength $old]} {
    remove_buffers {*}[lmap inst $old {sta::db_to_sta_inst $inst}]
  }
  set net [$block findNet $net_name]
  set loads [llength [ddm_tree_loads $net]]
  set level 0
  set buffers 0
  while {[llength [ddm_tree_loads $net]] > $fanout} {
    # Leaves drive flip-flops near by; the levels above carry longer wires.
    set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set items {}
    foreach iterm [ddm_tree_loads $net] {
      lassign [ddm_tree_centre [$iterm getInst]] x y
      lappend items [list $x $y $iterm]
    }
    set index 0
    foreach cluster [ddm_tree_clusters $items $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
      set pins [lmap item $cluster {sta::db_to_sta_pin [lindex $item 2]}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_${level}_${index} -net_name ${prefix}_${level}_${index}
      incr index
      incr buffers
    }
    set net [$block findNet $net_name]
    incr level
  }
  return [list $level $buffers $loads]
}

# Net of a reset synchronizer's test-mode bypass multiplexer, the root of its domain's
# reset tree: from the synchronizer's last stage through buffers to the multiplexer,
# the scan chain aside.
proc ddm_reset_root {stage_pattern} {
  foreach inst [[ddm_block] getInsts] {
    if {![string match $stage_pattern [$inst getName]]} {
      continue
    }
    # Through buffers to the multiplexer; the scan chain aside
    set muxes {}
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [ddm_tree_loads $net] {
          set cell [$iterm getInst]
          set master [[$cell getMaster] getName]
          if {[string match sg13g2_mux2_* $master]} {
            lappend muxes $cell
          } elseif {[string match sg13g2_buf_* $master]} {
            lappend next [[$cell findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
    if {[llength $muxes] != 1} {
      error "trees: [$inst getName] drives [llength $muxes] multiplexers, not the bypass alone"
    }
    return [[[lindex $muxes 0] findITerm X] getNet]
  }
  error "trees: no register $stage_pattern"
}
