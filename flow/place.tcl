# Stage 6: placement.
#   laypnr -exit flow/place.tcl   (DDM_REPORTS from the environment)
# From the stitched first placement: a buffer at each port, timing-driven global
# placement, balanced buffer trees for scan_en and the two synchronized resets, repair
# of slew, load and fanout, detailed placement, and setup repair with a margin that
# makes every clk path meet the ECO period of 8.1459 ns while the constraints stay the
# base's.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trees.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 5_scan_stitch.odb]

# A buffer on every port that switches: the neighbouring blocks see one known gate.
# Later repairs keep them: without this setting, setup repair took the buffer of
# pwdata[2] out and drove the register file's logic from the port straight.
ddm_step "place: port buffers"
set_opt_config -keep_port_buffers 1
# Outputs drive the neighbour's 20 fF through a buffer of drive 4, as the constraints'
# driving cell does; inputs take the smallest buffer.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4
# buffer_ports leaves out the inputs under case analysis: the test controls get their
# buffers here, beside their pins.
set block [ddm_block]
set test_roots [dict create]
foreach port {scan_en test_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $port \
    -location [list [ddm_um [$box xMax]] [ddm_um [$box yMin]]] -buffer_name ${port}_port -net_name ${port}_port]
  set inst [sta::sta_to_db_inst $buffer]
  dict set test_roots $port [[[$inst findITerm X] getNet] getName]
}

# Trees. scan_en from its port buffer; each synchronized reset from the cell that the
# reset synchronizer's second stage drives (the test-mode bypass multiplexer), whose
# output reaches every reset pin of its domain.
proc ddm_reset_root {stage_pattern} {
  foreach inst [[ddm_block] getInsts] {
    if {![string match $stage_pattern [$inst getName]]} {
      continue
    }
    # The second stage also feeds the scan chain; the reset goes through the multiplexer,
    # maybe behind buffers that placement has put in.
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
      error "place: [$inst getName] drives [llength $muxes] multiplexers, not the bypass alone"
    }
    return [[[lindex $muxes 0] findITerm X] getNet]
  }
  error "place: no register $stage_pattern"
}
set trees [dict create \
  scan_en [dict get $test_roots scan_en] \
  rst_clk_n [[ddm_reset_root {u_rst_clk.stage2*}] getName] \
  rst_pclk_n [[ddm_reset_root {u_rst_pclk.stage2*}] getName]]
# While placement repairs timing, the tree nets are held, so that it buffers them not at all.
dict for {name root} $trees {
  set_dont_touch [sta::db_to_sta_net [$block findNet $root]]
}

# Capture registers of the SRAM read data. Read data leave a macro 6.5 ns after its
# clock at the slow corner, so the plan registers them within about 50 um of each output
# pin, with no logic between: each flip-flop whose D is the only load of an A_DOUT pin
# goes in front of that pin, one row clear of the macro's halo. It stays there (FIRM)
# while global placement arranges the rest, and the read data nets are held so that
# placement puts no buffer on them; detailed placement then finds each register a
# legal site near by.
set row_h [ddm_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set captured 0
set capture_registers {}
set capture_nets {}
dict for {wrapper macro} [ddm_sram_macros] {
  set box [$macro getBBox]
  # The pin edge faces north for a mirrored macro (MX), south otherwise.
  set facing_north [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [ddm_tree_loads [$iterm getNet]]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$facing_north} {
      set y [expr {[$box yMax] + [ddm_to_dbu [expr {$ddm_halo + $row_h}]]}]
    } else {
      set y [expr {[$box yMin] - [ddm_to_dbu [expr {$ddm_halo + 2 * $row_h}]]}]
    }
    $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
    $flop setPlacementStatus FIRM
    set_dont_touch [sta::db_to_sta_net [$iterm getNet]]
    lappend capture_registers $flop
    lappend capture_nets [$iterm getNet]
    incr captured
  }
}
ddm_step "place: $captured SRAM capture registers in front of their pins"

# Port registers. S1 registers the sample and replica buses next to their pins on the
# west edge, and the stream's output registers drive their pins on the east edge: both
# budgets count from the clock pin, so a register far from its pin spends the budget
# on wire. Each register that a port reaches through its buffer alone goes in front of
# that pin, one row inside the core, and stays there while global placement runs.
proc ddm_port_register {bterm} {
  # The flip-flop on the port's path, through buffers and inverters; "" if none alone.
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set next $iterm
        }
      }
      if {$next eq ""} {
        return ""
      }
      set cell [$next getInst]
      if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        return $cell
      }
      set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    } else {
      set inputs [ddm_tree_loads $net]
      if {[llength $inputs] != 1} {
        return ""
      }
      set cell [[lindex $inputs 0] getInst]
      if {[string match sg13g2_sdf* [[$cell getMaster] getName]] && [[[lindex $inputs 0] getMTerm] getName] eq "D"} {
        return $cell
      }
      set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]] || [llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
set core [$block getCoreArea]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(fe_i|fe_q|cr_code|m_axis_tdata|m_axis_tvalid|m_axis_tlast|m_axis_tuser)(\[|$)} [$bterm getName]]} {
    continue
  }
  set flop [ddm_port_register $bterm]
  if {$flop eq ""} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] <= [$core xMin]} {
    set x [expr {[$core xMin] + [ddm_to_dbu $row_h]}]
  } else {
    set x [expr {[$core xMax] - [ddm_to_dbu $row_h] - [[$flop getMaster] getWidth]}]
  }
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  lappend port_registers $flop
}
ddm_step "place: [llength $port_registers] port registers in front of their pins"

ddm_step "place: timing-driven global placement"
global_placement -timing_driven -density $ddm_place_density -skip_initial_place
foreach flop [concat $capture_registers $port_registers] {
  $flop setPlacementStatus PLACED
}
foreach net $capture_nets {
  unset_dont_touch [sta::db_to_sta_net $net]
}

set tree_report ""
dict for {name root} $trees {
  unset_dont_touch [sta::db_to_sta_net [$block findNet $root]]
}
dict for {name root} $trees {
  ddm_step "place: buffer tree of $name from net $root"
  lassign [ddm_build_tree $root tree_$name $ddm_fanout_limit] levels buffers loads
  append tree_report [format "%-11s %5d loads  %2d levels  %4d buffers\n" $name $loads $levels $buffers]
}
puts $tree_report
ddm_write_file [file join $report_dir buffer_trees.txt] $tree_report

ddm_step "place: repair of slew, load and fanout"
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout

ddm_step "place: detailed placement"
detailed_placement
estimate_parasitics -placement

ddm_step "place: setup repair to a margin of [format %.4f $ddm_eco_margin] ns"
repair_timing -setup -setup_margin $ddm_eco_margin
# Setup repair may leave a net over a slew or load limit; a last repair mends it.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
ddm_save 6_place
