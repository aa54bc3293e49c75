# -----------------------------------------------------------------------------
# flow/cell_list.tcl: placed cells of a checkpoint, each with its cause
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set checkpoint $::env(DDM_CHECKPOINT)
set report $::env(DDM_REPORT)
read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
read_db [file join $ddm_build $checkpoint.odb]
set block [ddm_block]

# Buffers and inverters behind tie cells
set constant [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]
            && ![dict exists $constant [$cell getName]]} {
          dict set constant [$cell getName] 1
          lappend next $cell
        }
      }
    }
  }
  set frontier $next
}

# Cause: the step that made a cell, by the name it gives
proc ddm_cause {name master} {
  global constant
  if {[string match spare_* $name]} {
    return spares
  }
  if {[string match sg13g2_tie* $master]} {
    return ties
  }
  if {[string match sg13g2_antennanp $master]} {
    return antenna
  }
  if {[dict exists $constant $name]} {
    return constant_buffers
  }
  foreach {pattern cause} {
    {^(clkbuf_|clkload|clk_trunk_)} clock_tree
    {^(tree_scan_en_|scan_en_port|test_mode_port|scan_out_buf_)} scan
    {^rst_tree_} reset_trees
    {^(input|output)[0-9]+$} port_buffers
    {^hold[0-9]+$} hold
    {^rebuffer[0-9]+$} timing_buffers
    {^(fanout|load_slew|split|wire|max_length|max_cap)[0-9]+$} fanout_slew
  } {
    if {[regexp $pattern $name]} {
      return $cause
    }
  }
  return netlist
}

# One line a cell: name, master, cause
set lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  lappend lines "[$inst getName] [$master getName] [ddm_cause [$inst getName] [$master getName]]"
}
ddm_write_file $report "[join [lsort $lines] \n]\n"
ddm_step "cell_list: [llength $lines] cells of $checkpoint"
