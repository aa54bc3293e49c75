# -----------------------------------------------------------------------------
# flow/floorplan.tcl: die, macros, rows, tracks and pins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set netlist $::env(DDM_NETLIST)
set report_dir $::env(DDM_REPORTS)

ddm_step "floorplan: read $netlist"
ddm_read_views
read_verilog $netlist
link_design ddm
ddm_read_constraints

# Die and core. The die is the outline frozen with the RTL, as fixed numbers, so that
# no synthesis moves it; the core keeps sixteen sites and two rows from its edge for
# the pins' wires.
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $ddm_site]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_w [ddm_um [$site getWidth]]
set row_h [ddm_um [$site getHeight]]
set die_w $ddm_die_w
set die_h $ddm_die_h
lassign [ddm_core_grid $die_w $die_h $site_w $row_h] sites rows margin_x margin_y
set core_w [expr {$sites * $site_w}]
set core_h [expr {$rows * $row_h}]

# Starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[ddm_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ddm_um [$master getWidth]] * [ddm_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
ddm_step [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h [expr {100.0 * $utilization}]]
initialize_floorplan -site $ddm_site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

# Tracks: cells' grid on signal layers, technology pitch above
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $ddm_track_x -y_offset 0.0 -y_pitch $ddm_track_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $ddm_signal_layers -clock $ddm_clock_layers

# Macros, from the data flow (doc/plan.rst). None is rotated, so that the Metal5
# straps cross their upright Metal4 supply pins; MX turns the pin edge north. Bank 0
# (CT0, CT1) lies on the south edge and bank 1 (CT2, CT3) on the north edge, pins
# facing the middle band; the west column ends dump chain A, the east column chain B.
# BIN0 and BIN1 face each other across the bin channel at the east edge.
set macros [ddm_sram_macros]
foreach wrapper {CT0 CT1 CT2 CT3 BIN0 BIN1} {
  if {![dict exists $macros $wrapper]} {
    error "floorplan: the netlist has no SRAM wrapper $wrapper"
  }
}
set any [dict get $macros CT0]
set mac_w [ddm_um [[$any getMaster] getWidth]]
set mac_h [ddm_um [[$any getMaster] getHeight]]
# Column gap: two halos
set column_gap [expr {2 * $ddm_halo}]
set x_east [expr {$die_w - $mac_w}]
set x_west [expr {$x_east - $column_gap - $mac_w}]
# Bin channel: at 100 um and at 120 um the trial global route overflowed at its west
# mouth, so it is 150 um.
set bin_channel 150.0
set band_mid [expr {$die_h / 2.0}]
set y_bin0 [expr {$band_mid - $bin_channel / 2.0 - $mac_h}]
set y_bin1 [expr {$band_mid + $bin_channel / 2.0}]
if {$x_west < 0.15 * $die_w} {
  error "floorplan: the corner-turn columns leave the correlator array only [format %.0f $x_west] um"
}

proc ddm_grid {value} {
  # Manufacturing grid, downwards
  return [expr {floor($value * 200.0 + 1e-6) / 200.0}]
}
set places [dict create \
  CT0  [list $x_west 0.0 MX] \
  CT1  [list $x_east 0.0 MX] \
  CT2  [list $x_west [expr {$die_h - $mac_h}] R0] \
  CT3  [list $x_east [expr {$die_h - $mac_h}] R0] \
  BIN0 [list $x_east $y_bin0 MX] \
  BIN1 [list $x_east $y_bin1 R0]]
set macro_report ""
dict for {wrapper place} $places {
  lassign $place x y orient
  set inst [dict get $macros $wrapper]
  # Lower left corner at the location, also in the die's margin
  $inst setOrient $orient
  $inst setLocation [ddm_to_dbu [ddm_grid $x]] [ddm_to_dbu [ddm_grid $y]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([ddm_um [$box xMin]] - [ddm_grid $x]) > 0.001 || abs([ddm_um [$box yMin]] - [ddm_grid $y]) > 0.001} {
    error "floorplan: $wrapper landed at [ddm_um [$box xMin]] [ddm_um [$box yMin]], not at $x $y"
  }
  append macro_report [format "%-5s %-14s %-2s x %8.2f .. %8.2f  y %8.2f .. %8.2f\n" $wrapper [$inst getName] $orient \
    [ddm_um [$box xMin]] [ddm_um [$box xMax]] [ddm_um [$box yMin]] [ddm_um [$box yMax]]]
}
puts $macro_report

# Rows a halo short of every macro
cut_rows -halo_width_x $ddm_halo -halo_width_y $ddm_halo

# Strip west of the bin macros. They block Metal1 to Metal4 over a third of the middle
# band, so every upright wire between the bands turns round their west corners, where
# cells at full density left the gcells over capacity; a low density keeps tracks free.
set strip_x0 [expr {$x_east - $ddm_bin_strip_width}]
set strip_x1 [expr {$x_east + $ddm_bin_strip_east}]
set strip_y0 [expr {$y_bin0 - $ddm_bin_strip_reach}]
set strip_y1 [expr {$y_bin1 + $mac_h + $ddm_bin_strip_reach}]
create_blockage -region [list $strip_x0 $strip_y0 $strip_x1 $strip_y1] -max_density $ddm_bin_strip_density
ddm_step [format "floorplan: partial blockage of %d %% west of the bin macros, x %.1f .. %.1f, y %.1f .. %.1f" \
  $ddm_bin_strip_density $strip_x0 $strip_x1 $strip_y0 $strip_y1]

# Pins: clk at the south-west corner, then rst_n, the sample and replica buses and,
# further north, the test ports on the west edge; the AXI4-Stream centred on the bin
# channel on the east edge; APB and irq on the north edge west of CT2.
proc ddm_ports {patterns} {
  # Port names, bus bits from 0 up
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ddm_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        if {[regexp {\[([0-9]+)\]$} $name -> index]} {
          lappend bits [list $index $name]
        } else {
          lappend bits [list 0 $name]
        }
      }
    }
    if {![llength $bits]} {
      error "floorplan: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc ddm_place_column {names layer x y0 pitch} {
  # Vertical edge, upwards
  set y $y0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

proc ddm_place_row {names layer x0 y pitch} {
  # Horizontal edge, eastwards
  set x $x0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

set west_pitch [expr {6 * $ddm_track_y}]
set north_pitch [expr {6 * $ddm_track_x}]
set y [ddm_place_column [ddm_ports {clk rst_n fe_i* fe_q* cr_code*}] Metal3 0 [expr {$margin_y + 2 * $row_h}] $west_pitch]
# Test ports, a gap above the sample bus
set y [ddm_place_column [ddm_ports {scan_en test_mode scan_in* scan_out*}] Metal3 0 [expr {$y + 20 * $west_pitch}] $west_pitch]

set axis [ddm_ports {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tdata*}]
set east_pitch [expr {3 * $ddm_track_y}]
set y_axis [expr {$band_mid - 0.5 * [llength $axis] * $east_pitch}]
ddm_place_column $axis Metal3 $die_w $y_axis $east_pitch

set apb [ddm_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}]
set x_apb [expr {$x_west - $ddm_halo - [llength $apb] * $north_pitch}]
if {$x_apb < $margin_x} {
  error "floorplan: the APB pins do not fit west of CT2"
}
ddm_place_row $apb Metal2 $x_apb $die_h $north_pitch

# Every port placed
foreach bterm [[ddm_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Correlator array halves: lags 0 to 31 below the middle of the core, lags 32 to 63
# above it, over the west band and part of the middle band. At 64 lags the placer
# alone put lags 32 to 39 into the south and lags 0 to 15 across the middle
# (runs/records/ddm64_base.rst); ddm's layout is frozen without the halves. A region
# is closed to every other cell during global placement, so a strip along the west
# edge stays open for the input stage, reset synchronizers and test-port buffers, and
# a notch under the APB pins for the register file; place.tcl removes the regions
# after global placement, before any buffer goes in.
if {$ddm_array_halves} {
  set core [[ddm_block] getCoreArea]
  set x0 [expr {[$core xMin] + [ddm_to_dbu $ddm_array_west_strip]}]
  set x1 [ddm_to_dbu [expr {$x_west + $ddm_array_east}]]
  set y0 [$core yMin]
  set ymid [expr {([$core yMin] + [$core yMax]) / 2}]
  set y1 [$core yMax]
  set x_notch [ddm_to_dbu [expr {$x_apb - $ddm_array_apb_notch}]]
  set y_notch [expr {$y1 - [ddm_to_dbu $ddm_array_apb_notch]}]
  set south [odb::dbRegion_create [ddm_block] array_south]
  odb::dbBox_create $south $x0 $y0 $x1 $ymid
  set north [odb::dbRegion_create [ddm_block] array_north]
  odb::dbBox_create $north $x0 $ymid $x_notch $y1
  odb::dbBox_create $north $x_notch $ymid $x1 $y_notch
  set counts [dict create south 0 north 0]
  foreach inst [[ddm_block] getInsts] {
    if {![regexp {^u_array\.g_group\\?\[([0-9]+)\\?\]\.} [$inst getName] -> group]} {
      continue
    }
    set half [expr {$group < 4 ? "south" : "north"}]
    [[ddm_block] findRegion array_$half] addInst $inst
    dict incr counts $half
  }
  ddm_step [format "floorplan: array halves, %d instances of lags 0 to 31 south, %d of lags 32 to 63 north, x %.1f .. %.1f um" \
    [dict get $counts south] [dict get $counts north] [ddm_um $x0] [ddm_um $x1]]
}

# Report
set report [format "die        %.2f x %.2f um (%.0f um2), aspect %.3f\n" $die_w $die_h [expr {$die_w * $die_h}] [expr {$die_w / $die_h}]]
append report [format "core       %.2f x %.2f um (%.0f um2), %d rows of %d sites\n" $core_w $core_h [expr {$core_w * $core_h}] $rows $sites]
append report [format "cells      %.0f um2 (synthesized netlist, before scan)\n" $cell_area]
append report [format "macros     %.0f um2 (6 x %.2f x %.2f um)\n" $macro_area $mac_w $mac_h]
append report [format "utilization %.1f %% of the core (target %.0f %%)\n" [expr {100.0 * $utilization}] [expr {100.0 * $ddm_utilization}]]
append report "\n$macro_report"
ddm_write_file [file join $report_dir floorplan.txt] $report
puts $report

ddm_save 2_floorplan
