# -----------------------------------------------------------------------------
# flow/common.tcl: procedures shared by the place-and-route stages
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. tools pnr.tcl]

# Views by corner: slow for setup, fast for hold
proc ddm_read_views {{corners {slow fast}}} {
  global ddm_tech_lef ddm_cell_lef ddm_sram_lef ddm_threads
  set_thread_count $ddm_threads
  read_lef $ddm_tech_lef
  read_lef $ddm_cell_lef
  read_lef $ddm_sram_lef
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::ddm_lib_$corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints, wire values and barred cells. clock_tree_built tells the SDC's
# procedures whether the tree exists yet.
proc ddm_read_constraints {{tree_built 0}} {
  global ddm_sdc_func ddm_set_rc ddm_dont_use ddm_signal_layers ddm_clock_layers
  set ::clock_tree_built $tree_built
  read_sdc $ddm_sdc_func
  source $ddm_set_rc
  set_dont_use $ddm_dont_use
  # Layers once the floorplan has tracks
  if {[llength [[ddm_block] getTrackGrids]]} {
    set_routing_layers -signal $ddm_signal_layers -clock $ddm_clock_layers
  }
}

# Checkpoint of an earlier stage
proc ddm_load {odb {tree_built 0} {corners {slow fast}}} {
  ddm_read_views $corners
  read_db $odb
  ddm_read_constraints $tree_built
}

# Routed signal wires present
proc ddm_is_routed {} {
  foreach net [[ddm_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Clock tree present: the port's net has no more loads than the fanout limit
proc ddm_has_tree {port} {
  global ddm_fanout_limit
  set net [[[ddm_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] <= $ddm_fanout_limit}]
}

# Wires for timing, extracted or estimated; returns a report's wording
proc ddm_parasitics {} {
  global ddm_rcx_rules
  if {[ddm_is_routed]} {
    set_extraction_rules_file $ddm_rcx_rules
    ddm_extract_for_timing $ddm_rcx_rules
    return "wires extracted from the routed layout"
  }
  estimate_parasitics -placement
  return "wires estimated from the placement"
}

# Checkpoint: database, and DEF for sign-off's early run and for OpenROAD's pictures
proc ddm_save {name} {
  global ddm_build
  set odb [file join $ddm_build $name.odb]
  set def [file join $ddm_build $name.def]
  write_db $odb.tmp
  write_def $def
  file rename -force $odb.tmp $odb
  ddm_step "saved $odb"
}

# Block and database units
proc ddm_block {} {
  return [[[ord::get_db] getChip] getBlock]
}
proc ddm_dbu {} {
  return [[ddm_block] getDbUnitsPerMicron]
}
proc ddm_um {value} {
  return [expr {double($value) / [ddm_dbu]}]
}
proc ddm_to_dbu {value} {
  return [expr {int(round($value * [ddm_dbu]))}]
}

# SRAM macros by wrapper name (CT0 to CT3, BIN0, BIN1)
proc ddm_sram_macros {} {
  global ddm_sram_master
  set found {}
  foreach inst [[ddm_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $ddm_sram_master} {
      continue
    }
    if {![regexp {^(CT[0-3]|BIN[01])[./]u_macro$} [$inst getName] -> wrapper]} {
      error "macro [$inst getName] is no SRAM wrapper of the plan (CT0 to CT3, BIN0, BIN1)"
    }
    dict set found $wrapper $inst
  }
  return $found
}

# Flip-flop masters
proc ddm_is_flop {master} {
  return [regexp {^sg13g2_s?df} [$master getName]]
}

# Core of a die: {sites rows margin_x margin_y}, sixteen sites and two rows from the
# die's edge; an error unless the core is whole sites and rows
proc ddm_core_grid {die_w die_h site_w row_h} {
  set margin_x [expr {16 * $site_w}]
  set margin_y [expr {2 * $row_h}]
  set sites [expr {int(round(($die_w - 2 * $margin_x) / $site_w))}]
  set rows [expr {int(round(($die_h - 2 * $margin_y) / $row_h))}]
  if {abs($sites * $site_w + 2 * $margin_x - $die_w) > 0.001 || abs($rows * $row_h + 2 * $margin_y - $die_h) > 0.001} {
    error "floorplan: the die $die_w x $die_h um is no whole number of sites and rows inside its margins"
  }
  return [list $sites $rows $margin_x $margin_y]
}

# Text into a file
proc ddm_write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
