# -----------------------------------------------------------------------------
# flow/views_read.tcl: the views as a timer or router reads them
# -----------------------------------------------------------------------------
set listing $::env(DDM_VIEWS_LISTING)
set lines {}

# Area of a polygon set, in square database units
proc views_set_area {region} {
  set area 0.0
  foreach rect [odb::getRectangles $region] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  return $area
}

# Union of boxes
proc views_union {boxes} {
  set region ""
  foreach box $boxes {
    set one [odb::newSetFromRect {*}$box]
    set region [expr {$region eq "" ? $one : [odb::orSet $region $one]}]
  }
  return $region
}

# Abstract on the technology
proc views_read_abstract {tech abstract} {
  read_lef $tech
  set before [lmap lib [[ord::get_db] getLibs] { $lib getName }]
  read_lef $abstract
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] ni $before} {
      lappend masters {*}[$lib getMasters]
    }
  }
  return $masters
}

# Boxes of a master by layer: obstructions and supply pins
proc views_master_boxes {master} {
  set obstructions {}
  set supplies {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $obstructions $supplies]
}

# Abstract and its obstructions
# A line "layer NAME SHAPES COVER CORE_OPEN DEEP_OPEN OPEN PIN_OVERLAP PINS" for each
# routing layer: the share of the outline that the obstructions cover (percent); the
# core's area that they leave open, in all and more than 1 um inside the core's edge;
# the outline's area that neither they nor a supply pin with its spacing cover; their
# overlap with the supply pins (square microns); the supply pin shapes.
proc views_list_abstract {tech abstract core} {
  set lines {}
  set masters [views_read_abstract $tech $abstract]
  foreach master $masters {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    lappend lines [format "macro %s %s %.3f %.3f %d %d" [$master getName] [$master getType] \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
      [llength [$master getMTerms]] [llength [$master getObstructions]]]
    lassign [views_master_boxes $master] obstructions supplies
    set outline [odb::newSetFromRect 0 0 $width $height]
    set core_box [lmap value $core { expr {round($value * $dbu)} }]
    set core_set [odb::newSetFromRect {*}$core_box]
    lassign $core_box cx0 cy0 cx1 cy1
    set inner [odb::newSetFromRect [expr {$cx0 + $dbu}] [expr {$cy0 + $dbu}] [expr {$cx1 - $dbu}] [expr {$cy1 - $dbu}]]
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set name [$layer getName]
      set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
      set pins [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}]
      set space [$layer getSpacing]
      set grown [lmap box $pins {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]
      }]
      if {[llength $boxes]} {
        set covered [odb::andSet [views_union $boxes] $outline]
        set cover [views_set_area $covered]
        set core_open [views_set_area [odb::subtractSet $core_set $covered]]
        set deep_open [views_set_area [odb::subtractSet $inner $covered]]
        set open [odb::subtractSet $outline $covered]
      } else {
        set cover 0.0
        set core_open [views_set_area $core_set]
        set deep_open [views_set_area $inner]
        set open $outline
      }
      set overlap 0.0
      if {[llength $pins]} {
        set open [odb::subtractSet $open [views_union $grown]]
        if {[llength $boxes]} {
          set overlap [views_set_area [odb::andSet [views_union $boxes] [views_union $pins]]]
        }
      }
      set unit [expr {double($dbu) * $dbu}]
      lappend lines [format "layer %s %d %.3f %.1f %.1f %.1f %.1f %d" $name [llength $boxes] \
        [expr {100.0 * $cover / (double($width) * $height)}] [expr {$core_open / $unit}] [expr {$deep_open / $unit}] \
        [expr {[views_set_area $open] / $unit}] [expr {$overlap / $unit}] [llength $pins]]
    }
  }
  return $lines
}

# Widest gap between supply pins
# The centre of the widest space between the upright supply pins of a layer, or the
# middle of the outline where the layer has none.
proc views_widest_gap {pins width} {
  set edges {}
  foreach box $pins {
    lappend edges [list [lindex $box 0] [lindex $box 2]]
  }
  set edges [lsort -integer -index 0 $edges]
  set best [list 0 [expr {$width / 2}]]
  set x 0
  foreach edge $edges {
    lassign $edge x0 x1
    if {$x0 - $x > [lindex $best 0]} {
      set best [list [expr {$x0 - $x}] [expr {($x + $x0) / 2}]]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$width - $x > [lindex $best 0]} {
    set best [list [expr {$width - $x}] [expr {($x + $width) / 2}]]
  }
  return [lindex $best 1]
}

# Length of a net's wire by layer, from DEF
proc views_def_lengths {def net} {
  set lengths {}
  set text [views_file_text $def]
  if {![regexp "\n\\s*- [string map {[ \\[ ] \\]} $net] (.*?);\\s*\n" $text -> body]} {
    return $lengths
  }
  foreach {all layer rest} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)([^\n]*)} $body] {
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $rest]
    set previous {}
    foreach {whole x y} $points {
      if {[llength $previous]} {
        lassign $previous px py
        if {$x eq "*"} {
          set x $px
        }
        if {$y eq "*"} {
          set y $py
        }
        dict incr lengths $layer [expr {abs($x - $px) + abs($y - $py)}]
      }
      set previous [list $x $y]
    }
  }
  return $lengths
}
proc views_file_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Route trial at the chip
# A chip as wide as the block, with 40 um above and below it, holds the block at R0
# and one net across it on the trial layer: south to north on an upright layer
# through the widest space between the supply pins, west to east on a flat one.
# Routing is limited to TopMetal1 and TopMetal2, so that an upright crossing must
# use TopMetal1. Lines: "trial", "global LAYER routed|congested", and after a global
# route "detailed LAYER VIOLATIONS LAYER=LENGTH ...".
proc views_route_trial {tech abstract layer_name folder} {
  set lines {}
  set master [lindex [views_read_abstract $tech $abstract] 0]
  set verilog [file join $folder trial_$layer_name.v]
  set channel [open $verilog w]
  puts $channel "module trial (p_a, p_b);\n  input p_a;\n  output p_b;\n  [$master getName] u_block ();\n  assign p_b = p_a;\nendmodule"
  close $channel
  read_verilog $verilog
  link_design trial
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set margin [expr {40 * $dbu}]
  $block setDieArea [odb::Rect "" 0 0 $width [expr {$height + 2 * $margin}]]
  set inst [$block findInst u_block]
  $inst setOrient R0
  $inst setLocation 0 $margin
  $inst setPlacementStatus FIRM
  make_tracks
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set side [expr {[$layer getWidth] / double($dbu)}]
  set top [expr {($height + 2 * $margin) / double($dbu)}]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [views_master_boxes $master] obstructions supplies
    set pins [expr {[dict exists $supplies $layer_name] ? [dict get $supplies $layer_name] : {}}]
    set x [expr {[views_widest_gap $pins $width] / double($dbu)}]
    set from [list $x $side]
    set to [list $x [expr {$top - $side}]]
  } else {
    set y [expr {($margin + $height / 2) / double($dbu)}]
    set from [list $side $y]
    set to [list [expr {$width / double($dbu) - $side}] $y]
  }
  place_pin -pin_name p_a -layer $layer_name -location $from -pin_size [list $side $side]
  place_pin -pin_name p_b -layer $layer_name -location $to -pin_size [list $side $side]
  lappend lines "trial $layer_name [$layer getDirection] from $from to $to"
  set_routing_layers -signal TopMetal1-TopMetal2
  if {[catch {global_route -verbose -congestion_report_file [file join $folder congestion_$layer_name.rpt]} message]} {
    if {![string match *GRT-0116* $message] && ![string match -nocase *congestion* $message]} {
      error "views_read: global route of the $layer_name trial: $message"
    }
    lappend lines "global $layer_name congested"
    return $lines
  }
  lappend lines "global $layer_name routed"
  set report [file join $folder drc_$layer_name.rpt]
  file delete $report
  detailed_route -output_drc $report -verbose 0
  if {![file isfile $report]} {
    error "views_read: the detailed router wrote no report $report"
  }
  set violations [regexp -all {violation type} [views_file_text $report]]
  set def [file join $folder trial_$layer_name.def]
  write_def $def
  set found {}
  dict for {name length} [views_def_lengths $def p_a] {
    lappend found [format "%s=%.2f" $name [expr {double($length) / $dbu}]]
  }
  lappend lines "detailed $layer_name $violations [join $found { }]"
  return $lines
}

if {[info exists ::env(DDM_VIEWS_TRIAL)]} {
  lassign $::env(DDM_VIEWS_LEF) tech abstract
  set lines [views_route_trial $tech $abstract $::env(DDM_VIEWS_TRIAL) [file dirname $listing]]
} elseif {[info exists ::env(DDM_VIEWS_LEF)]} {
  lassign $::env(DDM_VIEWS_LEF) tech abstract
  set lines [views_list_abstract $tech $abstract $::env(DDM_VIEWS_CORE)]
} else {
  # Liberty files
  foreach path $::env(DDM_VIEWS_LIBS) {
    read_liberty $path
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} [read [set channel [open $path r]] 4096] -> name]} {
      error "views_read: $path names no library"
    }
    close $channel
    lappend lines "library $path $name"
    foreach cell [get_lib_cells $name/*] {
      set cell_name [get_property $cell name]
      lappend lines "cell $cell_name"
      foreach pin [get_lib_pins $name/$cell_name/*] {
        # bus bits only
        if {![catch {$pin is_bus} bus] && $bus} {
          continue
        }
        lappend lines "pin [get_property $pin name] [get_property $pin direction] [get_property $pin is_clock]"
      }
    }
  }
}
lappend lines end
set channel [open $listing w]
puts $channel [join $lines \n]
close $channel
puts "views_read: wrote $listing"
