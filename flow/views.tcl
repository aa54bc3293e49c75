# -----------------------------------------------------------------------------
# flow/views.tcl: hand-off views of a routed revision
# -----------------------------------------------------------------------------
# Usage: DDM_VARIANT=REV DDM_VIEWS=DIR DDM_VIEWS_PART=PART $(PNR) flow/views.tcl
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_common.tcl]

set variant $::env(DDM_VARIANT)
set views $::env(DDM_VIEWS)
set ddm_threads [expr {[info exists ::env(DDM_VIEWS_THREADS)] ? $::env(DDM_VIEWS_THREADS) : 4}]
set part $::env(DDM_VIEWS_PART)
set layout [file join $ddm_build $variant final.odb]
set period [views_period $variant]
set work [file join $views work]
file mkdir $views $work

# One corner and the layout
proc views_load {corner} {
  global layout
  ddm_read_views [list [views_corner_short $corner]]
  read_db $layout
}

# Parasitics and constraints
# The SPEF is read before the SDC, so that the test ports' mean clock arrivals
# (signoff's sdc.tcl) see the extracted wires, and again after it, so that the
# SDC's port loads reach every net's reduced model, as sign-off reads them.
proc views_constrain {corner sdc} {
  global views period
  set spef [file join $views [views_spef_name $corner]]
  read_spef $spef
  set ::clock_tree_built 1
  set ::env(DDM_CLK_PERIOD) $period
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# Header lines
proc views_prepend {path header} {
  set text [views_read $path]
  ddm_write_file $path.tmp "$header$text"
  file rename -force $path.tmp $path
}

switch -- [lindex $part 0] {
  layout {
    views_load slow_1p08V_125C
    set block [ddm_block]

    # Edge band
    # Signal layers are closed over the core; between the core and the die's edge,
    # where the pins' wires run, each shape is kept as drawn.
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set band [ddm_um [tcl::mathfunc::max \
      [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
      [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]]

    # LEF abstract
    # The writer covers the supply pins with its TopMetal1 obstruction; that one is
    # replaced by the die less the supply pins, grown by the layer's spacing.
    set lef [file join $views ddm.lef]
    ddm_step "views: LEF abstract, shapes kept within $band um of the edge"
    write_abstract_lef -edge_detail $band $lef.raw
    set others [views_shapes_off_supply $block $views_supply_layer]
    if {$others} {
      error "views: $others shapes on $views_supply_layer belong to no supply net"
    }
    set top [views_supply_obstruction $block $views_supply_layer]
    set dropped [views_keep_obstructions $lef.raw $lef $views_obstruction_layers $top]
    file delete $lef.raw
    set dropped [lsearch -all -inline -not -exact $dropped $views_supply_layer]
    views_prepend $lef "# LEF abstract of ddm, revision $variant, written by flow/views.tcl from\n# build/ddm/$variant/final.odb; obstructions on [join $views_obstruction_layers {, }] and\n# $views_supply_layer ([expr {[llength $top] - 1}] rectangles beside the supply pins); left out: [expr {[llength $dropped] ? [join $dropped {, }] : {none}}].\n"
    ddm_step "views: wrote $lef"

    # Netlist without fill
    set fill {}
    set count 0
    set filled 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      incr count
      if {[$master getType] eq "CORE_SPACER"} {
        incr filled
        if {[$master getName] ni $fill} {
          lappend fill [$master getName]
        }
      }
    }
    set netlist [file join $views ddm.v]
    write_verilog -remove_cells $fill $netlist
    views_prepend $netlist "// Routed netlist of ddm, revision $variant, written by flow/views.tcl from\n// build/ddm/$variant/final.odb without its [llength $fill] fill masters ([join [lsort $fill] {, }]).\n"
    ddm_step "views: wrote $netlist"

    # Nets the SPEF must cover
    set lines {}
    set loose {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins >= 2 || [$net getWire] ne "NULL"} {
        lappend lines [$net getName]
      } else {
        lappend loose [$net getName]
      }
    }
    ddm_write_file [file join $work nets.txt] "[join $lines \n]\n"
    ddm_write_file [file join $work layout.txt] [join [list \
      "instances $count" \
      "fill_instances $filled" \
      "fill_masters [lsort $fill]" \
      "nets_covered [llength $lines]" \
      "nets_without_wire [lsort $loose]" \
      "edge_band_um $band" \
      "die_um [ddm_um [$die xMin]] [ddm_um [$die yMin]] [ddm_um [$die xMax]] [ddm_um [$die yMax]]" \
      "core_um [ddm_um [$core xMin]] [ddm_um [$core yMin]] [ddm_um [$core xMax]] [ddm_um [$core yMax]]" \
      ""] \n]

    # Parasitics by corner
    ddm_step "views: extraction"
    set_extraction_rules_file $ddm_rcx_rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $ddm_rcx_rules
    set nominal [file join $views ddm_nominal.spef]
    write_spef $nominal
    foreach corner [views_corners] {
      views_scale_spef $nominal [file join $views [views_spef_name $corner]] [views_cap_factor $corner]
    }
    file delete $nominal
    ddm_step "views: wrote the SPEF of [join [views_corners] {, }]"

    # Model constraints
    views_sdc_without_drivers $ddm_sdc_func [file join $work ddm_func_model.sdc]
  }

  model {
    # One corner per session
    # With several corners loaded the fast model would carry the slow corner's
    # clock-to-output delays. The session lists the libraries it loaded.
    set corner [lindex $part 1]
    set short [views_corner_short $corner]
    views_load $corner
    set loaded {}
    foreach library [get_libs *] {
      lappend loaded "library [get_name $library] [$library filename]"
    }
    ddm_write_file [file join $work [views_session_name $corner]] "[join $loaded \n]\n"
    views_constrain $corner [file join $work ddm_func_model.sdc]
    set lib [file join $views [views_lib_name $corner]]
    set library [views_library_name $variant $corner]
    ddm_step "views: timing model $library"
    write_timing_model -corner $short -library_name $library -cell_name ddm $lib
    views_prepend $lib "/* Timing model of ddm, revision $variant, corner $corner, clk period $period ns,\n   written by flow/views.tcl from build/ddm/$variant/final.odb, its extracted SPEF\n   [views_spef_name $corner] and constraints/ddm_func.sdc without set_driving_cell. */\n"
    ddm_step "views: wrote $lib"
  }

  sdc {
    set mode [lindex $part 1]
    set corner slow_1p08V_125C
    views_load $corner
    views_constrain $corner [file join $ddm_root constraints ddm_$mode.sdc]
    set sdc [file join $views ddm_$mode.sdc]
    write_sdc -digits 6 $sdc
    views_prepend $sdc "# SDC of mode $mode of ddm, revision $variant: written by\n# flow/views.tcl from constraints/ddm_$mode.sdc with DDM_CLK_PERIOD = $period ns, the tree\n# built and the clocks propagated; the test ports' reference pins are those of the\n# $corner corner with build/ddm/$variant/final.odb and its extracted SPEF.\n"
    ddm_step "views: wrote $sdc"
  }

  default {
    error "views: unknown part '$part' (layout, model CORNER or sdc MODE)"
  }
}
