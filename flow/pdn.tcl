# -----------------------------------------------------------------------------
# flow/pdn.tcl: power grid on Metal1, Metal5 and TopMetal1
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 3_scan_swap.odb]

# One supply pair for cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps. Metal5 over the core runs along the middle of a row, clear of the Metal1
# rails: over a rail it would draw a via array along its whole length, a wall across
# the upright Metal2 and Metal4 tracks. Metal5 across the SRAMs at 30 um puts a strap
# of each net over the 38.8 um VDD! band by each pin edge, whichever way up.
set row_h [ddm_um [[[lindex [[ddm_block] getRows] 0] getSite] getHeight]]
set tm1_width 2.2
set tm1_pitch 75.6
set tm1_offset 13.6
set m5_core_width 2.2
set m5_core_pitch [expr {14 * $row_h}]
set m5_core_offset [expr {2.5 * $row_h}]
set m5_core_spacing [expr {7 * $row_h - $m5_core_width}]
set m5_sram_width 2.2
set m5_sram_pitch 30.0
set m5_sram_offset 4.0

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_core_width -pitch $m5_core_pitch -offset $m5_core_offset \
  -spacing $m5_core_spacing -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids, by master
define_pdn_grid -name sram -macro -cells $ddm_sram_master -grid_over_boundary -halo $ddm_halo
add_pdn_stripe -grid sram -layer Metal5 -width $m5_sram_width -pitch $m5_sram_pitch -offset $m5_sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pins on TopMetal1 alone: pdngen also makes pins of the SRAM grids' Metal5
# straps where a macro is flush with the die edge, but the chip joins on TopMetal1.
foreach supply {VDD VSS} {
  set bterm [[ddm_block] findBTerm $supply]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "TopMetal1"} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $shapes]} {
    error "pdn: $supply has no TopMetal1 pin"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus FIRM
}

# Checks: connected grid, straps over each VDD! band, TopMetal2 empty
set failures {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

set block [ddm_block]
# Straps of a net on a layer
proc ddm_strap_boxes {net_name layer_name} {
  set boxes {}
  set net [[ddm_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
set m5 [dict create VDD [ddm_strap_boxes VDD Metal5] VSS [ddm_strap_boxes VSS Metal5]]

set report "SRAM supply straps (Metal5 over the VDD! band by the pin edge):\n"
dict for {wrapper inst} [ddm_sram_macros] {
  # VDD! band in the die's frame
  set band_lo ""
  set band_hi ""
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  set origin [$inst getOrigin]
  $transform setOffset [odb::Point [lindex $origin 0] [lindex $origin 1]]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne "VDD!"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        # Short shapes by the pin edge only
        if {[$box yMax] - [$box yMin] > [[$inst getMaster] getHeight] / 2} {
          continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        set lo [$rect yMin]
        set hi [$rect yMax]
        if {$band_lo eq "" || $lo < $band_lo} {
          set band_lo $lo
        }
        if {$band_hi eq "" || $hi > $band_hi} {
          set band_hi $hi
        }
      }
    }
  }
  set box [$inst getBBox]
  set line [format "  %-5s %-2s VDD! band y %7.2f .. %7.2f:" $wrapper [$inst getOrient] [ddm_um $band_lo] [ddm_um $band_hi]]
  foreach net {VDD VSS} {
    set count 0
    foreach strap [dict get $m5 $net] {
      lassign $strap xl yl xh yh
      set across [expr {min($xh, [$box xMax]) - max($xl, [$box xMin])}]
      if {$yl >= $band_lo && $yh <= $band_hi && $across >= 0.9 * ([$box xMax] - [$box xMin])} {
        incr count
      }
    }
    append line " $net $count"
    if {$count < 1} {
      lappend failures "$wrapper has no Metal5 strap of $net across its VDD! band"
    }
  }
  append report "$line\n"
}

# TopMetal2 empty
foreach supply {VDD VSS} {
  if {[llength [ddm_strap_boxes $supply TopMetal2]]} {
    lappend failures "$supply has wires on TopMetal2"
  }
}

ddm_write_file [file join $report_dir pdn.txt] $report
puts $report
if {[llength $failures]} {
  foreach failure $failures {
    puts "pdn: FAIL $failure"
  }
  error "pdn: [llength $failures] failures"
}
ddm_save 4_pdn
