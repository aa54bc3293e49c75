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

# Builds the tree on the net named $net_name; returns {levels buffers loads}.
# Buffers that repairs put on the net before are taken out first; inverters would
# change the polarity, so a net below an inverter is refused.
proc ddm_build_tree {net_name prefix fanout} {
  set block [ddm_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "trees: no net $net_name"
  }
  set old [ddm_tree_buffers_below $net]
  foreach inst $old {
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      error "trees: $net_name reaches its loads through the inverter [$inst getName]"
    }
  }
  if {[llength $old]} {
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
