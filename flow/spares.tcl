# -----------------------------------------------------------------------------
# flow/spares.tcl: spare cell groups on a staggered grid, fixed
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trees.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 4_pdn.odb]
set block [ddm_block]
set db [ord::get_db]

# Pitch of the grid in x and y; every other row is offset by half a pitch. At 200 um the
# groups add about 1 % to the cell area and keep the starting utilization under 54.5 %.
set pitch $ddm_spare_pitch
# Clearance of a group from the macros and from the core's edge: the halo, and the rows
# in front of the macro pins and along the port edges that the place stage gives the
# SRAM capture registers and the port registers.
set clearance $ddm_spare_clearance

# Cells of a group, in order along the row: {master kind}. They are the classes that a
# later metal-only fix needs for a status bit, a gate in a control path or a repeater.
set group_cells {
  sg13g2_sdfrbp_1 ff
  sg13g2_inv_2 inv0
  sg13g2_inv_2 inv1
  sg13g2_nand2_1 nand0
  sg13g2_nand2_1 nand1
  sg13g2_nor2_1 nor0
  sg13g2_nor2_1 nor1
  sg13g2_a21oi_1 aoi
  sg13g2_o21ai_1 oai
  sg13g2_mux2_1 mux
  sg13g2_buf_4 buf
}
set tie_master_name sg13g2_tielo

# Width of a group: its cells and its tie cells side by side
proc ddm_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Tie-low inputs of a cell: every signal input but the flip-flop's clock, reset, scan
# input and scan enable
proc ddm_spare_tied_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[ddm_is_flop [$inst getMaster]] && $name ne "D"} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

set input_count 0
set width 0
foreach {master_name kind} $group_cells {
  set master [ddm_master $master_name]
  set width [expr {$width + [$master getWidth]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set name [$mterm getName]
      if {![regexp {^sg13g2_sdf} $master_name] || $name eq "D"} {
        incr input_count
      }
    }
  }
}
set tie_master [ddm_master $tie_master_name]
set ties_per_group [expr {int(ceil(double($input_count) / $ddm_fanout_limit))}]
set width [expr {$width + $ties_per_group * [$tie_master getWidth]}]
set group_w [ddm_um $width]
set row_h [ddm_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_w [ddm_um [[[lindex [$block getRows] 0] getSite] getWidth]]
ddm_step [format "spares: a group is %d cells and %d tie cells, %.2f um wide, %d tied inputs" \
  [expr {[llength $group_cells] / 2}] $ties_per_group $group_w $input_count]

# Keep-outs: every macro grown by the clearance,
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[ddm_um [$box xMin]] - $clearance}] [expr {[ddm_um [$box yMin]] - $clearance}] \
      [expr {[ddm_um [$box xMax]] + $clearance}] [expr {[ddm_um [$box yMax]] + $clearance}]]
  }
}
# and every placement blockage (the partial one west of the bin macros keeps tracks
# free for the wires that turn round their corners)
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [ddm_um [$box xMin]] [ddm_um [$box yMin]] [ddm_um [$box xMax]] [ddm_um [$box yMax]]]
}
set core [$block getCoreArea]
set core_x0 [expr {[ddm_um [$core xMin]] + $clearance}]
set core_y0 [expr {[ddm_um [$core yMin]] + $clearance}]
set core_x1 [expr {[ddm_um [$core xMax]] - $clearance}]
set core_y1 [expr {[ddm_um [$core yMax]] - $clearance}]

# The row under a box, or "" if no single row holds it
proc ddm_row_for {x0 y0 x1} {
  foreach row [[ddm_block] getRows] {
    set box [$row getBBox]
    if {abs([ddm_um [$box yMin]] - $y0) < 0.001 && [ddm_um [$box xMin]] <= $x0 && [ddm_um [$box xMax]] >= $x1} {
      return $row
    }
  }
  return ""
}

# APB area, where the register file of the pclk domain lies below its pins: from the
# core's west edge to half a pitch east of the last APB pin, and from half a pitch
# south of CT2's south edge to the core's north edge.
set apb_x {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|irq)(\[|$)} [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend apb_x [ddm_um [$box xMax]]
  }
}
set ct2 [dict get [ddm_sram_macros] CT2]
set apb_x0 [ddm_um [$core xMin]]
set apb_x1 [expr {[tcl::mathfunc::max {*}$apb_x] + $pitch / 2}]
set apb_y0 [expr {[ddm_um [[$ct2 getBBox] yMin]] - $pitch / 2}]

# Grid points, rows from the south; a point is taken if its group fits in one row
# inside the core and clear of every keep-out
set points {}
set skipped 0
set row_index 0
for {set y [expr {[ddm_um [$core yMin]] + $pitch / 2}]} {$y < [ddm_um [$core yMax]]} {set y [expr {$y + $pitch}]} {
  set offset [expr {($row_index % 2) ? $pitch / 2 : 0.0}]
  for {set x [expr {[ddm_um [$core xMin]] + $pitch / 4 + $offset}]} {$x < [ddm_um [$core xMax]]} {set x [expr {$x + $pitch}]} {
    # Lower left corner on the site grid and a row
    set row_y [expr {[ddm_um [$core yMin]] + round(($y - [ddm_um [$core yMin]]) / $row_h) * $row_h}]
    set x0 [expr {[ddm_um [$core xMin]] + round(($x - $group_w / 2 - [ddm_um [$core xMin]]) / $site_w) * $site_w}]
    set x1 [expr {$x0 + $group_w}]
    set y1 [expr {$row_y + $row_h}]
    set clear [expr {$x0 >= $core_x0 && $x1 <= $core_x1 && $row_y >= $core_y0 && $y1 <= $core_y1}]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $row_y < $ky1 && $y1 > $ky0} {
        set clear 0
      }
    }
    set row [expr {$clear ? [ddm_row_for $x0 $row_y $x1] : ""}]
    if {$row ne ""} {
      set domain [expr {($x >= $apb_x0 && $x <= $apb_x1 && $y >= $apb_y0) ? "pclk" : "clk"}]
      lappend points [list $x0 $row_y $domain [$row getOrient]]
    } else {
      incr skipped
    }
  }
  incr row_index
}
set pclk_groups [llength [lsearch -all -index 2 $points pclk]]
if {$pclk_groups < 2} {
  error "spares: $pclk_groups groups in the APB area, not two or more"
}
ddm_step "spares: [llength $points] grid points taken ($pclk_groups in the APB area), $skipped in keep-outs"

# Nets that the flip-flops join: the clock ports' nets, the synchronized resets (the
# reset synchronizers' test-mode bypass multiplexers, roots of the reset trees) and
# scan_en
proc ddm_port_net {name} {
  set bterm [[ddm_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  return [$bterm getNet]
}
set clock_net [dict create clk [ddm_port_net clk] pclk [ddm_port_net pclk]]
set reset_net [dict create \
  clk [ddm_reset_root {u_rst_clk.stage2*}] \
  pclk [ddm_reset_root {u_rst_pclk.stage2*}]]
set scan_enable [ddm_port_net scan_en]

# Groups
set index 0
set area 0.0
set cells 0
set report [format "%-6s %-5s %9s %9s\n" group clock x y]
foreach point $points {
  lassign $point x0 y domain orient
  set x [ddm_to_dbu $x0]
  set tied {}
  set logic {}
  set tie_nets {}
  set tie_insts {}
  foreach {master_name kind} $group_cells {
    set inst [odb::dbInst_create $block [ddm_master $master_name] spare_${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $x [ddm_to_dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend tied {*}[ddm_spare_tied_inputs $inst]
    # The flip-flop's clock joins the port's net before the tree is built, so that it
    # becomes a sink of its domain's tree; the scan stage stitches it into the chains.
    if {$kind eq "ff"} {
      [$inst findITerm CLK] connect [dict get $clock_net $domain]
      [$inst findITerm RESET_B] connect [dict get $reset_net $domain]
      [$inst findITerm SCE] connect $scan_enable
    } else {
      lappend logic $inst
    }
    set area [expr {$area + [ddm_um [[$inst getMaster] getWidth]] * [ddm_um [[$inst getMaster] getHeight]]}]
    incr cells
  }
  # Tie cells of the group, up to the fanout limit each
  for {set k 0} {$k < $ties_per_group} {incr k} {
    set tie [odb::dbInst_create $block $tie_master spare_tie_${index}_$k]
    set net [odb::dbNet_create $block spare_tie_${index}_${k}_net]
    [$tie findITerm L_LO] connect $net
    lappend tie_nets $net
    lappend tie_insts $tie
    foreach iterm [lrange $tied [expr {$k * $ddm_fanout_limit}] [expr {($k + 1) * $ddm_fanout_limit - 1}]] {
      $iterm connect $net
    }
    $tie setOrient $orient
    $tie setLocation $x [ddm_to_dbu $y]
    $tie setPlacementStatus FIRM
    set x [expr {$x + [$tie_master getWidth]}]
    set area [expr {$area + [ddm_um [$tie_master getWidth]] * [ddm_um [$tie_master getHeight]]}]
    incr cells
  }
  # Logic and ties held through every repair, once wired. The flip-flop stays free: the
  # clock tree builder refuses a held sink.
  foreach inst [concat $logic $tie_insts] {
    $inst setDoNotTouch 1
  }
  foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
  }
  append report [format "%-6d %-5s %9.2f %9.2f\n" $index $domain $x0 $y]
  incr index
}
global_connect

# Starting utilization with the spares: the synthesized netlist's cells, as the
# floorplan counts them (each scan flip-flop of the scan swap at its plain master's
# area), the spares and the macros, over the core
set plain_of [dict create \
  sg13g2_sdfrbp_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_2 sg13g2_dfrbp_2 \
  sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_2]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]] && [dict exists $plain_of [$master getName]]} {
    set master [ddm_master [dict get $plain_of [$master getName]]]
  }
  set box_area [expr {[ddm_um [$master getWidth]] * [ddm_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $box_area}]
  } else {
    set cell_area [expr {$cell_area + $box_area}]
  }
}
set core_area [expr {[ddm_um [$core dx]] * [ddm_um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set header [format "spare groups: %d on a staggered grid of %.0f um (%d on pclk in the APB area), %d cells, %.0f um2\n" \
  $index $pitch $pclk_groups $cells $area]
append header [format "synthesized cell area with the spares %.0f um2 (spares %.2f %%), starting utilization %.2f %% of the core\n\n" \
  $cell_area [expr {100.0 * $area / $cell_area}] $utilization]
ddm_write_file [file join $report_dir spares.txt] "$header$report"
puts $header
if {abs($utilization - 100.0 * $ddm_utilization) > 0.5} {
  error [format "spares: starting utilization %.2f %% is outside %.0f %% +- 0.5 %%" $utilization [expr {100.0 * $ddm_utilization}]]
}
ddm_save 4_1_spares
