# Procedures shared by the laypnr stages of the ddm flow. Sourced after config.tcl.

# Technology, cells and the SRAM; by default the slow corner for setup and the fast one
# for hold. A report may load other corners, or one alone (slow, typ, fast).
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

# The functional constraints, the wire values of the kit and the barred cells.
# clock_tree_built tells the SDC's procedures (signoff's sdc.tcl) whether the tree exists yet.
proc ddm_read_constraints {{tree_built 0}} {
  global ddm_sdc_func ddm_set_rc ddm_dont_use ddm_signal_layers ddm_clock_layers
  set ::clock_tree_built $tree_built
  read_sdc $ddm_sdc_func
  source $ddm_set_rc
  set_dont_use $ddm_dont_use
  # Routing layers need the tracks, which the floorplan lays.
  if {[llength [[ddm_block] getTrackGrids]]} {
    set_routing_layers -signal $ddm_signal_layers -clock $ddm_clock_layers
  }
}

# Loads the checkpoint of an earlier stage.
proc ddm_load {odb {tree_built 0} {corners {slow fast}}} {
  ddm_read_views $corners
  read_db $odb
  ddm_read_constraints $tree_built
}

# Whether the block has routed signal wires.
proc ddm_is_routed {} {
  foreach net [[ddm_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Whether a clock port drives a tree: its net has no more loads than the kit's fanout
# limit (without a tree it reaches the registers, gates and macros straight).
proc ddm_has_tree {port} {
  global ddm_fanout_limit
  set net [[[ddm_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] <= $ddm_fanout_limit}]
}

# Wires for timing: extracted with the kit's rules where the block is routed, else
# estimated from the places. Returns the words for a report's heading.
proc ddm_parasitics {} {
  global ddm_rcx_rules
  if {[ddm_is_routed]} {
    set_extraction_rules_file $ddm_rcx_rules
    extract_parasitics -ext_model_file $ddm_rcx_rules -for_timing
    return "wires extracted from the routed layout"
  }
  estimate_parasitics -placement
  return "wires estimated from the placement"
}

# Saves this stage's checkpoint: the database, and the same layout as DEF for
# sign-off's early run and for pictures in OpenROAD, which cannot read laypnr's database.
proc ddm_save {name} {
  global ddm_build
  set odb [file join $ddm_build $name.odb]
  set def [file join $ddm_build $name.def]
  write_db $odb.tmp
  write_def $def
  file rename -force $odb.tmp $odb
  ddm_step "saved $odb"
}

# The block and its database units.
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

# Instances by query: the SRAM macros, each with the name of its wrapper (CT0 ... BIN1).
# A macro is an instance of the kit's SRAM master whose name is WRAPPER.u_macro.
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

# Flip-flops: instances whose master is a sequential standard cell with a clock pin CLK.
proc ddm_is_flop {master} {
  return [regexp {^sg13g2_s?df} [$master getName]]
}

# Writes text to a file, replacing it.
proc ddm_write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
