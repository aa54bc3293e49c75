# -----------------------------------------------------------------------------
# flow/ties.tcl: tie cells shared by nearby constant inputs
# -----------------------------------------------------------------------------
# Sourced by flow/place.tcl after flow/trees.tcl.

# Tie cells: master, output pin, value
set ddm_tie_cells {sg13g2_tiehi L_HI 1 sg13g2_tielo L_LO 0}
# Longest span of the inputs that one tie cell serves, in um (x plus y): among the
# cells, and along a macro's pin edge, where the wires share the crowded tracks in
# front of the pins.
set ddm_tie_span 150.0
set ddm_tie_span_macro 12.0

# Place of an input pin in um
proc ddm_tie_load_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [ddm_um $x] [ddm_um $y]]
    }
  }
  return [ddm_tree_centre $inst]
}

# Clusters of at most $fanout items {x y payload}, each within $span um in x plus y:
# a cluster that spans more is halved again, down to single items.
proc ddm_tie_clusters {items fanout span} {
  set result {}
  foreach cluster [ddm_tree_clusters $items $fanout] {
    set xs [lmap item $cluster {lindex $item 0}]
    set ys [lmap item $cluster {lindex $item 1}]
    set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$reach > $span && [llength $cluster] > 1} {
      lappend result {*}[ddm_tie_clusters $cluster [expr {([llength $cluster] + 1) / 2}] $span]
    } else {
      lappend result $cluster
    }
  }
  return $result
}

# Constant inputs behind tie cells and buffers: {loads buffers ties}, loads as
# {value iterm}. A constant output port keeps its tie cell; spare tie cells and their
# loads are left alone.
proc ddm_tie_cones {} {
  global ddm_tie_cells
  set loads {}
  set buffers {}
  set ties {}
  foreach inst [[ddm_block] getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $ddm_tie_cells $master]
    # Spare cells keep tie cells of their own (flow/spares.tcl): a metal-only change
    # cuts their inputs from those, and their inverters and buffers are no constant cone
    if {$index < 0 || [string match spare_* [$inst getName]]} {
      continue
    }
    set value [lindex $ddm_tie_cells [expr {$index + 2}]]
    set net [[$inst findITerm [lindex $ddm_tie_cells [expr {$index + 1}]]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set cone_loads {}
    set cone_buffers {}
    set frontier [list $net]
    set to_port 0
    while {[llength $frontier]} {
      set next {}
      foreach current $frontier {
        if {[llength [$current getBTerms]]} {
          set to_port 1
        }
        foreach iterm [ddm_tree_loads $current] {
          set load [$iterm getInst]
          set load_master [[$load getMaster] getName]
          if {[string match sg13g2_inv_* $load_master]} {
            error "ties: [$inst getName] reaches [$load getName], an inverter"
          }
          if {[string match sg13g2_buf_* $load_master]} {
            lappend cone_buffers $load
            lappend next [[$load findITerm X] getNet]
          } else {
            lappend cone_loads [list $value $iterm]
          }
        }
      }
      set frontier $next
    }
    if {$to_port} {
      continue
    }
    lappend ties $inst
    lappend buffers {*}$cone_buffers
    lappend loads {*}$cone_loads
  }
  return [list $loads $buffers $ties]
}

# One tie cell for each cluster of nearby constant inputs, in place of the ties and
# buffers before. Tie cells and nets are held (dont_touch): else a later repair
# buffers the constant again or gives each pin a tie cell of its own.
# Returns {inputs ties buffers_taken_out}.
proc ddm_share_ties {fanout} {
  global ddm_tie_cells ddm_tie_span ddm_tie_span_macro
  set block [ddm_block]
  lassign [ddm_tie_cones] loads buffers ties
  foreach inst [concat $buffers $ties] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 0
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  set index 0
  foreach {master pin value} $ddm_tie_cells {
    # Each macro's pins apart
    set groups [dict create]
    foreach load $loads {
      lassign $load load_value iterm
      if {$load_value == $value} {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $net setDoNotTouch 0
          $iterm disconnect
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
        lassign [ddm_tie_load_place $iterm] x y
        set inst [$iterm getInst]
        set group [expr {[[$inst getMaster] isBlock] ? [$inst getName] : "cells"}]
        dict lappend groups $group [list $x $y $iterm]
      }
    }
    set tie_master [[ord::get_db] findMaster $master]
    set clusters {}
    dict for {group items} $groups {
      set span [expr {$group eq "cells" ? $ddm_tie_span : $ddm_tie_span_macro}]
      lappend clusters {*}[ddm_tie_clusters $items $fanout $span]
    }
    foreach cluster $clusters {
      set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
      set tie [odb::dbInst_create $block $tie_master tie_${value}_$index]
      set net [odb::dbNet_create $block tie_${value}_net_$index]
      [$tie findITerm $pin] connect $net
      foreach item $cluster {
        [lindex $item 2] connect $net
      }
      $tie setLocation [ddm_to_dbu $x] [ddm_to_dbu $y]
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr index
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match tie_* [$inst getName]] && [$inst isDoNotTouch]} {
      incr count
    }
  }
  return [list [llength $loads] $count [llength $buffers]]
}
