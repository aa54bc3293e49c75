# -----------------------------------------------------------------------------
# flow/views_common.tcl: names and helpers of the hand-off views
# -----------------------------------------------------------------------------

# Corners: name, short name, volts, celsius, capacitance factor.
# Sign-off times the slow corner with maximum and the fast corner with minimum RC;
# with the kit's one set of extraction rules it scales the extracted capacitance by
# these factors, and the views' SPEF files do the same.
set views_corner_table {
  slow_1p08V_125C  slow  1.08  125  1.12
  typ_1p20V_25C    typ   1.20   25  1.00
  fast_1p32V_m40C  fast  1.32  -40  0.88
}

# Layers of the abstract
set views_obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set views_supply_layer TopMetal1
set views_chip_layer TopMetal2
set views_supply_pins {VDD POWER VSS GROUND}

# Modes
set views_modes {func shift}

proc views_corners {} {
  global views_corner_table
  set names {}
  foreach {name short volts celsius factor} $views_corner_table {
    lappend names $name
  }
  return $names
}

# Field of a corner's row
proc views_corner_field {corner field} {
  global views_corner_table
  set index [lsearch -exact {short volts celsius factor} $field]
  foreach {name short volts celsius factor} $views_corner_table {
    if {$name eq $corner} {
      return [lindex [list $short $volts $celsius $factor] $index]
    }
  }
  error "views: unknown corner '$corner' (one of [views_corners])"
}
proc views_corner_short {corner} {
  return [views_corner_field $corner short]
}
proc views_cap_factor {corner} {
  return [views_corner_field $corner factor]
}

# Sign-off configuration of each revision
# The configuration names the revision's layout as sign-off reads it,
# build/LEVEL/VARIANT (its [vars] level and variant), and its clk period and design file.
set views_root [file dirname [file dirname [file normalize [info script]]]]
set views_configs {
  base          signoff/ddm.toml
  eco           signoff/ddm_eco.toml
  fast          signoff/ddm_fast.toml
  base_m1       signoff/ddm_base_m1.toml
  eco_m1        signoff/ddm_eco_m1.toml
  fast_m1       signoff/ddm_fast_m1.toml
  ddm64_base    signoff/ddm64.toml
  ddm64_eco     signoff/ddm64_eco.toml
  base_m2       signoff/ddm_base_m2.toml
  eco_m2        signoff/ddm_eco_m2.toml
  fast_m2       signoff/ddm_fast_m2.toml
  ddm64_base_m2 signoff/ddm64_base_m2.toml
  ddm64_eco_m2  signoff/ddm64_eco_m2.toml
  base_lp       signoff/ddm_base_lp.toml
  eco_lp        signoff/ddm_eco_lp.toml
}
proc views_config {variant} {
  global views_root views_configs
  if {![dict exists $views_configs $variant]} {
    error "views: unknown revision '$variant' ([join [dict keys $views_configs] {, }])"
  }
  set path [dict get $views_configs $variant]
  set channel [open [file join $views_root $path] r]
  set text [read $channel]
  close $channel
  set config [dict create file $path]
  foreach {key pattern} {
    level      {^level *= *"([A-Za-z0-9_]+)"}
    variant    {^variant *= *"([A-Za-z0-9_]+)"}
    clk_period {^clk_period *= *"([0-9.]+)"}
    design     {^design *= *"([^"]+)"}
  } {
    if {![regexp -line $pattern $text -> value]} {
      error "views: $path sets no $key"
    }
    dict set config $key $value
  }
  return $config
}
proc views_period {variant} {
  return [dict get [views_config $variant] clk_period]
}
# Layout folder, as written in the views' headers: build/LEVEL/VARIANT
proc views_origin {variant} {
  set config [views_config $variant]
  return build/[dict get $config level]/[dict get $config variant]
}
proc views_layout_dir {variant} {
  global views_root
  return [file join $views_root [views_origin $variant]]
}

# Origin line of the committed views' headers
# The views under views/REVISION are copies of the built ones, compared with a fresh
# build by sign-off's rebuilt check; the line names the targets, never a date or a
# folder, so that two builds of one layout write the same bytes.
# Returns the comment lines, each begun by $prefix.
proc views_generated_note {variant prefix} {
  set lines [list \
    "Generated file, do not edit: make views-$variant writes it into build/views/$variant/," \
    "and make views-commit copies it into views/$variant/."]
  set text ""
  foreach line $lines {
    append text $prefix $line \n
  }
  return $text
}

# File names
proc views_lib_name {corner} {
  return ddm_$corner.lib
}
proc views_spef_name {corner} {
  return ddm_$corner.spef
}
# Views that are not committed, by their names in sha256.txt and in this order: the
# stream, the netlist and the SPEF of each corner (VIEWS_HASHED of mk/views.mk)
proc views_hashed {} {
  set names {ddm.gds ddm.v}
  foreach corner [views_corners] {
    lappend names [views_spef_name $corner]
  }
  return $names
}
# Library: LEVEL_VARIANT_CORNER, so that the two products' models differ in name
proc views_library_name {variant corner} {
  set config [views_config $variant]
  return [dict get $config level]_[dict get $config variant]_$corner
}
proc views_session_name {corner} {
  return session_$corner.txt
}

# Path as written in a generated file
# A file of the checkout is named relative to its root, so that the text does not
# depend on the folder of the checkout.
proc views_relative {path} {
  global views_root
  set path [file normalize $path]
  set prefix [file normalize $views_root]/
  if {[string first $prefix $path] == 0} {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

# Whole file
proc views_read {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# SDC without set_driving_cell
# Each such command is one line in the project's SDC files. A line continued by a
# backslash is an error, and so is an SDC without any: the model's inputs would then
# keep the slow library's driver.
proc views_sdc_without_drivers {from to} {
  set kept {}
  set dropped 0
  foreach line [split [views_read $from] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        error "views: $from: a set_driving_cell line goes on past its end"
      }
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped} {
    error "views: $from has no set_driving_cell line to leave out"
  }
  set header "# Generated by flow/views.tcl from [views_relative $from]: the same constraints without the\n# $dropped set_driving_cell line(s), for the timing model of a corner.\n"
  ddm_write_file $to "$header[join $kept \n]"
  return $dropped
}

# LEF copy with chosen obstructions
# Keeps the OBS layers named in $layers and adds the lines of $extra at the end of the
# OBS section. Returns the layers left out.
proc views_keep_obstructions {from to layers {extra {}}} {
  set out {}
  set dropped {}
  set in_obs 0
  set keep 1
  set added 0
  foreach line [split [views_read $from] \n] {
    if {!$in_obs && [regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      set keep 1
      lappend out $line
      continue
    }
    if {$in_obs} {
      if {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        lappend out {*}$extra $line
        set added 1
        continue
      }
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $layers}]
        if {!$keep && $layer ni $dropped} {
          lappend dropped $layer
        }
      }
      if {!$keep} {
        continue
      }
    }
    lappend out $line
  }
  if {[llength $extra] && !$added} {
    error "views: $from has no OBS section to add to"
  }
  ddm_write_file $to [join $out \n]
  return $dropped
}

# SPEF with a scaled capacitance unit
proc views_scale_spef {from to factor} {
  set in [open $from r]
  set out [open $to.tmp w]
  set done 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [format %.6g [expr {$value * $factor}]] $unit"
      set done 1
      break
    }
    puts $out $line
    if {[string match {\*NAME_MAP*} $line]} {
      break
    }
  }
  if {!$done} {
    close $in
    close $out
    error "views: $from has no *C_UNIT line in its header"
  }
  fcopy $in $out
  close $in
  close $out
  file rename -force $to.tmp $to
}

# Shapes on a layer off the supply nets
proc views_shapes_off_supply {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set count 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer} {
            incr count
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && ([$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer)} {
          incr count
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        incr count
      }
    }
  }
  return $count
}

# Supply pin shapes on a layer, in database units
proc views_supply_boxes {block layer} {
  set boxes {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Obstruction of the supply layer
# The die less each supply pin grown by the layer's spacing: no wire of the chip fits
# in the space left beside a pin, and the chip's vias onto the pin keep their spacing
# to the obstruction. Returns LEF lines, in microns.
proc views_supply_obstruction {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set space [$layer getSpacing]
  set die [$block getDieArea]
  set region [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set boxes [views_supply_boxes $block $layer]
  if {![llength $boxes]} {
    error "views: no supply pin on $layer_name"
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set grown [odb::newSetFromRect [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
    set region [odb::subtractSet $region $grown]
  }
  set lines [list "    LAYER $layer_name ;"]
  foreach rect [odb::getRectangles $region] {
    lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [ddm_um [$rect xMin]] [ddm_um [$rect yMin]] [ddm_um [$rect xMax]] [ddm_um [$rect yMax]]]
  }
  return $lines
}
