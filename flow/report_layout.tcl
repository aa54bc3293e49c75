# -----------------------------------------------------------------------------
# flow/report_layout.tcl: areas, cell counts and utilization of a checkpoint
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set checkpoint $::env(DDM_CHECKPOINT)
set report $::env(DDM_REPORT)
set estimate 32000
ddm_read_views
read_db [file join $ddm_build $checkpoint.odb]
set block [ddm_block]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [ddm_um [$die dx]]
set die_h [ddm_um [$die dy]]
set core_w [ddm_um [$core dx]]
set core_h [ddm_um [$core dy]]

set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set fillers 0
set by_kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ddm_um [$master getWidth]] * [ddm_um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    incr fillers
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[ddm_is_flop $master]} {
      dict incr by_kind "flip-flops"
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
      dict incr by_kind "buffers and inverters"
    } elseif {[string match sg13g2_dlygate* $name]} {
      dict incr by_kind "delay cells"
    } elseif {[string match sg13g2_antennanp $name]} {
      dict incr by_kind "antenna diodes"
    } elseif {[string match sg13g2_tie* $name]} {
      dict incr by_kind "tie cells"
    } elseif {[string match sg13g2_*lgcp_* $name]} {
      dict incr by_kind "clock gates"
    } else {
      dict incr by_kind "logic"
    }
  }
}
set core_area [expr {$core_w * $core_h}]
set text "$checkpoint\n"
append text [format "  die            %8.2f x %8.2f um, %10.0f um2\n" $die_w $die_h [expr {$die_w * $die_h}]]
append text [format "  core           %8.2f x %8.2f um, %10.0f um2\n" $core_w $core_h $core_area]
append text [format "  placed cells   %8d (estimate %d: %+.1f %%), %.0f um2\n" $cells $estimate \
  [expr {100.0 * ($cells - $estimate) / $estimate}] $cell_area]
dict for {kind count} $by_kind {
  append text [format "    %-24s %8d\n" $kind $count]
}
append text [format "  macros         %8d, %.0f um2\n" $macros $macro_area]
append text [format "  filler cells   %8d\n" $fillers]
append text [format "  utilization    %8.1f %% of the core (cells, taps and macros)\n\n" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $text
ddm_write_file $report $text
