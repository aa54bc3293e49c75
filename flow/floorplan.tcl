# Stage 2: floorplan of ddm.
#   laypnr -exit flow/floorplan.tcl   (NETLIST and REPORT_DIR from the environment: DDM_NETLIST, DDM_REPORTS)
# Sizes the die from the synthesized netlist, places the six SRAMs where the data flow
# puts them, cuts the rows around them, lays the routing tracks and places the pins.
# Every placement below is a rule that follows from the data flow of doc/units.rst:
#   samples enter at the south-west corner, the correlator array fills the west band,
#   its two dump chains write the corner-turn macros, whose reads feed the FFT in the
#   middle, whose power feeds the bin macros at the east end, which feed the stream
#   that leaves on the east edge; the APB side sits in the north-west.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set netlist $::env(DDM_NETLIST)
set report_dir $::env(DDM_REPORTS)

ddm_step "floorplan: read $netlist"
ddm_read_views
read_verilog $netlist
link_design ddm
ddm_read_constraints

# ---------------------------------------------------------------------------------
# Die and core. The core holds the standard cells of the synthesized netlist and the
# macros at 54 % utilization, in a rectangle 1.4 times as wide as high. Width and
# height are whole sites and rows. The core keeps two rows and sixteen sites from the
# die edge, room for the pins' wires; the macros lie flush with the die edge.
# ---------------------------------------------------------------------------------
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $ddm_site]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_w [ddm_um [$site getWidth]]
set row_h [ddm_um [$site getHeight]]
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
set core_area [expr {($cell_area + $macro_area) / $ddm_utilization}]
set core_h [expr {sqrt($core_area / $ddm_aspect)}]
set core_w [expr {$core_h * $ddm_aspect}]
set rows [expr {int(ceil($core_h / $row_h))}]
set sites [expr {int(ceil($core_w / $site_w))}]
set margin_x [expr {16 * $site_w}]
set margin_y [expr {2 * $row_h}]
set core_w [expr {$sites * $site_w}]
set core_h [expr {$rows * $row_h}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
ddm_step [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h]
initialize_floorplan -site $ddm_site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

# Tracks on the cells' grid: 0.48 um across for the upright layers, 0.42 um up for
# the level ones, on every signal layer; the top layers keep the technology's pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $ddm_track_x -y_offset 0.0 -y_pitch $ddm_track_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $ddm_signal_layers -clock $ddm_clock_layers

# ---------------------------------------------------------------------------------
# Macros. None is rotated: each keeps its Metal2 pins on a long horizontal edge and
# its Metal4 supply pins upright, so that Metal5 straps cross them. MX mirrors a
# macro about its horizontal axis, which turns its pin edge (south in the kit's view)
# to the north.
#   CT0, CT1 (bank 0): flush with the south edge, pins facing north into the middle
#     band; CT1 flush with the east edge, CT0 west of it beyond a channel.
#   CT2, CT3 (bank 1): the same columns, flush with the north edge, pins facing south.
#   West column (CT0, CT2): lags 0 to 31, the end of dump chain A; east column (CT1,
#   CT3): lags 32 to 63, chain B. The array lies west of the columns.
#   BIN0 (mirrored, pins up) below BIN1 (pins down), flush with the east edge in the
#   middle band, their pin edges facing each other across a horizontal channel that
#   holds the bin read-modify-write logic and opens on the east edge, where the stream
#   leaves.
# ---------------------------------------------------------------------------------
set macros [ddm_sram_macros]
foreach wrapper {CT0 CT1 CT2 CT3 BIN0 BIN1} {
  if {![dict exists $macros $wrapper]} {
    error "floorplan: the netlist has no SRAM wrapper $wrapper"
  }
}
set any [dict get $macros CT0]
set mac_w [ddm_um [[$any getMaster] getWidth]]
set mac_h [ddm_um [[$any getMaster] getHeight]]
# The channel between the two columns carries no pins: the halos of both macros.
set column_gap [expr {2 * $ddm_halo}]
set x_east [expr {$die_w - $mac_w}]
set x_west [expr {$x_east - $column_gap - $mac_w}]
# The bin channel: in the middle of the middle band. It holds the capture and update
# registers within 50 um of both pin edges and the stream's FIFO, and carries the
# stream's 68 wires to the east edge; at 100 um and at 120 um the trial global route
# overflowed at its west mouth, so it is 150 um.
set bin_channel 150.0
set band_mid [expr {$die_h / 2.0}]
set y_bin0 [expr {$band_mid - $bin_channel / 2.0 - $mac_h}]
set y_bin1 [expr {$band_mid + $bin_channel / 2.0}]
if {$x_west < 0.15 * $die_w} {
  error "floorplan: the corner-turn columns leave the correlator array only [format %.0f $x_west] um"
}

proc ddm_grid {value} {
  # Onto the manufacturing grid of 5 nm, downwards.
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
  # The database places the macro's box with its lower left corner at the location, also
  # where it reaches past the core into the die's margin.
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

# Rows stop a halo short of every macro, so that no cell crowds the pin edges.
cut_rows -halo_width_x $ddm_halo -halo_width_y $ddm_halo

# The west side of the bin macros. East of the corner-turn columns' gap the two bin
# macros block Metal1 to Metal4 over a third of the middle band's height, so every
# upright wire between the bin channel, the north band and the south band (the CT3 and
# CT1 read data on their way to the FFT, the stream logic, the trees of clk and scan_en)
# turns round their west corners. With cells placed to the full density up to the
# macros' halo, the gcells along that side ran over capacity in the trial global route.
# A partial blockage keeps a strip beside the macros, from below BIN0 to above BIN1, at
# a low cell density, so that its upright tracks stay free for those wires.
set strip_x0 [expr {$x_east - $ddm_bin_strip_width}]
set strip_x1 [expr {$x_east + $ddm_bin_strip_east}]
set strip_y0 [expr {$y_bin0 - $ddm_bin_strip_reach}]
set strip_y1 [expr {$y_bin1 + $mac_h + $ddm_bin_strip_reach}]
create_blockage -region [list $strip_x0 $strip_y0 $strip_x1 $strip_y1] -max_density $ddm_bin_strip_density
ddm_step [format "floorplan: partial blockage of %d %% west of the bin macros, x %.1f .. %.1f, y %.1f .. %.1f" \
  $ddm_bin_strip_density $strip_x0 $strip_x1 $strip_y0 $strip_y1]

# ---------------------------------------------------------------------------------
# Pins. Horizontal layer Metal3 on the west and east edges, upright Metal2 on the
# north edge; pins keep a pitch of several tracks.
#   West edge, from the south-west corner up: clk first (the clock enters at the
#     corner beside the front end's clock divider), rst_n, then the sample and
#     replica buses that S1 registers next to the pins; above them the test ports.
#   East edge: the AXI4-Stream, centred on the bin channel where the FIFO and the
#     output registers sit.
#   North edge, west of CT2: pclk, presetn, the APB bus and irq above the register file.
# ---------------------------------------------------------------------------------
proc ddm_ports {patterns} {
  # Port names in the order given, bus bits from 0 up.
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
  # Pins of a vertical edge, from y0 upwards.
  set y $y0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

proc ddm_place_row {names layer x0 y pitch} {
  # Pins of a horizontal edge, from x0 eastwards.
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
# The test ports start a gap above the sample bus.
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

# Every port has a place.
foreach bterm [[ddm_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# ---------------------------------------------------------------------------------
# Report: die, core, utilization (synthesized cells and macros over the core), macros.
# ---------------------------------------------------------------------------------
set report [format "die        %.2f x %.2f um (%.0f um2), aspect %.3f\n" $die_w $die_h [expr {$die_w * $die_h}] [expr {$die_w / $die_h}]]
append report [format "core       %.2f x %.2f um (%.0f um2), %d rows of %d sites\n" $core_w $core_h [expr {$core_w * $core_h}] $rows $sites]
append report [format "cells      %.0f um2 (synthesized netlist, before scan)\n" $cell_area]
append report [format "macros     %.0f um2 (6 x %.2f x %.2f um)\n" $macro_area $mac_w $mac_h]
append report [format "utilization %.1f %% of the core\n" [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
append report "\n$macro_report"
ddm_write_file [file join $report_dir floorplan.txt] $report
puts $report

ddm_save 2_floorplan
