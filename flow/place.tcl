# -----------------------------------------------------------------------------
# flow/place.tcl: placement, control trees and repair with ECO margin
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trees.tcl]
source [file join [file dirname [info script]] ties.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 5_scan_stitch.odb]

# Port buffers, kept by later repairs: without that, setup repair took the buffer of
# pwdata[2] out and drove the register file's logic from the port straight.
ddm_step "place: port buffers"
ddm_keep_port_buffers
# Outputs drive 20 fF through drive 4, as the constraints' driving cell
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4
# Test controls, which buffer_ports leaves out under case analysis
set block [ddm_block]
set test_roots [dict create]
foreach port {scan_en test_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $port \
    -location [list [ddm_um [$box xMax]] [ddm_um [$box yMin]]] -buffer_name ${port}_port -net_name ${port}_port]
  set inst [sta::sta_to_db_inst $buffer]
  dict set test_roots $port [[[$inst findITerm X] getNet] getName]
}
# The keep option alone did not hold them: with the spare groups in place, setup repair
# again took the buffer of pwdata[2] out (sign-off's electrical check, port_buffers). So
# each data input's net between its port and its buffer is held as well; the clock
# ports' nets stay free for the tree.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$bterm getName] ni {clk pclk} && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    incr held_ports
  }
}
ddm_step "place: $held_ports input port nets held between port and buffer"

# Roots of the trees: scan_en's port buffer, and each reset synchronizer's test-mode
# bypass multiplexer (flow/trees.tcl), which reaches every reset pin of its domain
set trees [dict create \
  scan_en [list [dict get $test_roots scan_en] tree_scan_en] \
  rst_clk_n [list [[ddm_reset_root {u_rst_clk.stage2*}] getName] rst_tree_clk] \
  rst_pclk_n [list [[ddm_reset_root {u_rst_pclk.stage2*}] getName] rst_tree_pclk]]
# Tree nets held during placement
dict for {name tree} $trees {
  set_dont_touch [sta::db_to_sta_net [$block findNet [lindex $tree 0]]]
}

# SRAM read data capture registers. Read data leave a macro 6.5 ns after its clock at
# the slow corner, so each register goes in front of its A_DOUT pin, one row clear of
# the halo, FIRM through global placement, with no buffer on the read data net.
set row_h [ddm_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set captured 0
set capture_registers {}
set capture_nets {}
dict for {wrapper macro} [ddm_sram_macros] {
  set box [$macro getBBox]
  # Pin edge north for MX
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

# Port registers in front of their pins: the budgets count from the clock pin, so a
# register far from its pin spends them on wire.
proc ddm_port_register {bterm} {
  # Flip-flop behind buffers alone, or ""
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

# Constants: RESET_B of the flip-flops without a reset, the SRAMs' test and mask
# inputs. Synthesis buffers each constant net, and timing-driven placement buffered
# the 6,984 RESET_B pins again (1,232 cells); one tie cell for each cluster of up to
# eight nearby inputs serves them instead (runs/records/cell_growth.rst).
lassign [ddm_share_ties $ddm_fanout_limit] tied_pins tie_cells tie_buffers
global_connect
ddm_step "place: $tie_cells tie cells for $tied_pins constant inputs, $tie_buffers buffers taken out"

ddm_step "place: timing-driven global placement"
global_placement -timing_driven -density $ddm_place_density -skip_initial_place
foreach region [$block getRegions] {
  ddm_step "place: region [$region getName] removed"
  odb::dbRegion_destroy $region
}
foreach flop [concat $capture_registers $port_registers] {
  $flop setPlacementStatus PLACED
}
if {$ddm_gates_by_registers} {
  set moved 0
  set distance 0.0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads [ddm_tree_loads [[$gate findITerm GCLK] getNet]]
    foreach iterm $loads {
      lassign [ddm_tree_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {![llength $loads]} {
      continue
    }
    lassign [ddm_tree_centre $gate] x0 y0
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set distance [expr {$distance + abs($x - $x0) + abs($y - $y0)}]
    set box [$gate getBBox]
    $gate setLocation [ddm_to_dbu [expr {$x - [ddm_um [$box getDX]] / 2}]] [ddm_to_dbu [expr {$y - [ddm_um [$box getDY]] / 2}]]
    $gate setPlacementStatus PLACED
    incr moved
  }
  ddm_step [format "place: %d clock gates moved to the centre of their registers, %.1f um on average" \
    $moved [expr {$moved ? $distance / $moved : 0}]]
}
# Constants again, clustered at the new places
lassign [ddm_share_ties $ddm_fanout_limit] tied_pins tie_cells tie_buffers
global_connect
ddm_step "place: $tie_cells tie cells for $tied_pins constant inputs after global placement"
foreach net $capture_nets {
  unset_dont_touch [sta::db_to_sta_net $net]
}

set tree_report ""
dict for {name tree} $trees {
  unset_dont_touch [sta::db_to_sta_net [$block findNet [lindex $tree 0]]]
}
dict for {name tree} $trees {
  lassign $tree root prefix
  ddm_step "place: buffer tree of $name from net $root"
  lassign [ddm_build_tree $root $prefix $ddm_fanout_limit] levels buffers loads
  append tree_report [format "%-11s %5d loads  %2d levels  %4d buffers\n" $name $loads $levels $buffers]
}
# The reset trees are held through every later repair: the design repair buffers nets
# in front of reset pins and cut the built trees into repeater chains, and setup repair
# then sized them down (doc/plan.rst, section 11.1).
set held 0
foreach inst [$block getInsts] {
  if {[string match rst_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
    incr held
  }
}
foreach name {rst_clk_n rst_pclk_n} {
  [$block findNet [lindex [dict get $trees $name] 0]] setDoNotTouch 1
}
append tree_report "reset tree buffers held through later repairs: $held\n"
puts $tree_report
ddm_write_file [file join $report_dir buffer_trees.txt] $tree_report

ddm_step "place: repair of slew, load and fanout"
estimate_parasitics -placement
ddm_repair_design_all_ports

ddm_step "place: detailed placement"
detailed_placement
estimate_parasitics -placement

ddm_step "place: setup repair to a margin of [format %.4f $ddm_eco_margin] ns"
repair_timing -setup -setup_margin $ddm_eco_margin
# Slew and load after setup repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
ddm_save 6_place
