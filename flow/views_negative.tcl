# -----------------------------------------------------------------------------
# flow/views_negative.tcl: the views' checks on broken copies
# -----------------------------------------------------------------------------
# Usage: tclsh flow/views_negative.tcl VIEWS OUT [VARIANT]
set here [file dirname [file normalize [info script]]]
source [file join $here config.tcl]
source [file join $here common.tcl]
source [file join $here views_common.tcl]

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh flow/views_negative.tcl VIEWS OUT \[VARIANT\]"
  exit 2
}
lassign $argv good out variant
if {$variant eq ""} {
  set variant base
}
set good [file normalize $good]
set out [file normalize $out]
set layout_dir [views_layout_dir $variant]

# Die of the good views' layout, its north-east corner in um
foreach line [split [views_read [file join $good work layout.txt]] \n] {
  regexp {^die_um\s+\S+\s+\S+\s+(\S+)\s+(\S+)$} $line -> die_x1 die_y1
}
if {![info exists die_y1]} {
  error "views_negative: [file join $good work layout.txt] has no line die_um"
}

# Outline of the other product: flow/config.tcl's die for it
set level [dict get [views_config $variant] level]
set other [expr {$level eq "ddm" ? "ddm64" : "ddm"}]
set other_die [exec env DDM_PRODUCT=$other tclsh << "source [file join $here config.tcl]; puts \"\$ddm_die_w \$ddm_die_h\""]
# A larger outline leaves TopMetal1 open beyond the obstruction, where both routers
# then cross the block; a smaller one cuts off the obstructions and the TopMetal2 route.
set outline_failing {outline lef_read lef_obstructions lef_pin_layers lef_blockage trial_pnr}
if {[lindex $other_die 0] > $die_x1} {
  lappend outline_failing trial_openroad
}

# clk period of the revision, and another revision's for the wrong one
set period [format %.6f [views_period $variant]]
set wrong_period [format %.6f [views_period [expr {[views_period $variant] == [views_period eco] ? "base" : "eco"}]]]

# One substitution that must take place
proc views_edit {text pattern replacement {what ""}} {
  if {![regsub -- $pattern $text $replacement edited]} {
    error "views_negative: no '$pattern' to break in [expr {$what eq "" ? "the view" : $what}]"
  }
  return $edited
}

# Case folder: links to the good views
proc views_case_folder {name} {
  global good out
  set folder [file join $out $name]
  file delete -force $folder
  file mkdir [file join $folder work]
  foreach path [glob -directory $good -types f *] {
    file link -symbolic [file join $folder [file tail $path]] $path
  }
  foreach path [glob -directory [file join $good work] -types f *] {
    file link -symbolic [file join $folder work [file tail $path]] $path
  }
  file delete [file join $folder checks.txt]
  return $folder
}
proc views_replace {folder name text} {
  file delete [file join $folder $name]
  ddm_write_file [file join $folder $name] $text
}

# Cases: name, checks that must fail (variables substituted), script
# The script breaks the copy in $folder ($good holds the good views) and may set
# $environment, a dict of variables to set for the check ("" unsets one).
set cases {
  lef_pin_missing {lef_pins lef_read} {
    # m_axis_tlast left out
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {\n  PIN m_axis_tlast\n.*?\n  END m_axis_tlast\n} "\n"]
  }
  lef_unreadable {lef_read lef_blockage trial_pnr trial_openroad} {
    # macro's END line lost
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {\nEND ddm\n} "\n"]
  }
  lef_pin_direction {lef_pins} {
    # irq turned into an input
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {(\n  PIN irq\n    DIRECTION )OUTPUT} {\1INPUT}]
  }
  lef_no_top_obstruction {lef_obstructions lef_blockage trial_pnr trial_openroad} {
    # TopMetal1 left open between the supply pins
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {\n    LAYER TopMetal1 ;\n(     RECT[^\n]*\n)+} "\n"]
  }
  lef_top_over_pins {lef_obstructions lef_blockage} {
    # TopMetal1 closed over the supply pins too
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {(\n    LAYER TopMetal1 ;\n)(     RECT[^\n]*\n)+} "\\1     RECT  0 0 $die_x1 $die_y1 ;\n"]
  }
  lef_chip_layer {lef_obstructions lef_blockage trial_pnr} {
    # TopMetal2 closed over the west half
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {(\n  OBS\n)} "\\1    LAYER TopMetal2 ;\n     RECT  0 0 1000 $die_y1 ;\n"]
  }
  lef_obstruction_hole {lef_obstructions lef_blockage} {
    # Metal3 closed over the west half only
    set text [views_read [file join $good ddm.lef]]
    set text [views_edit $text {(\n    LAYER Metal3 ;\n)(     RECT[^\n]*\n)+} "\\1     RECT  0 0 1000 $die_y1 ;\n"]
    views_replace $folder ddm.lef $text
  }
  lef_outline_other {$outline_failing} {
    # the other product's outline under the same cell name
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {\n  SIZE \S+ BY \S+ ;} "\n  SIZE [lindex $other_die 0] BY [lindex $other_die 1] ;"]
  }
  lef_supply_layer {lef_supply lef_obstructions lef_blockage} {
    # VDD's pins on Metal5
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {(\n  PIN VDD\n(?:[^\n]*\n)*?      LAYER )TopMetal1} {\1Metal5}]
  }
  lib_fast_gets_slow {clock_to_output insertion} {
    # slow delays under the fast corner's name
    set text [views_read [file join $good [views_lib_name slow_1p08V_125C]]]
    set text [views_edit $text "library \\([views_library_name $variant slow_1p08V_125C]\\)" "library ([views_library_name $variant fast_1p32V_m40C])"]
    set text [views_edit $text {nom_temperature : 125.0;} {nom_temperature : -40.0;}]
    set text [views_edit $text {nom_voltage : 1.08;} {nom_voltage : 1.32;}]
    views_replace $folder [views_lib_name fast_1p32V_m40C] $text
  }
  session_two_corners {model_sessions} {
    # fast session with the slow libraries
    set text [views_read [file join $good work [views_session_name fast_1p32V_m40C]]]
    append text [views_read [file join $good work [views_session_name slow_1p08V_125C]]]
    views_replace $folder work/[views_session_name fast_1p32V_m40C] $text
  }
  model_sdc_driver {model_sessions} {
    # driver kept in the models' SDC
    set text [views_read [file join $good work ddm_func_model.sdc]]
    views_replace $folder work/ddm_func_model.sdc "$text\nset_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs\]\n"
  }
  lib_no_clock {liberty_sta liberty_pnr} {
    # clk not marked as a clock
    set text [views_read [file join $good [views_lib_name slow_1p08V_125C]]]
    views_replace $folder [views_lib_name slow_1p08V_125C] [views_edit $text {(pin\("clk"\) \{\n\s*direction : input;\n)\s*clock : true;\n} {\1}]
  }
  lib_truncated {liberty_sta liberty_pnr clock_to_output} {
    # typical model cut in half
    set text [views_read [file join $good [views_lib_name typ_1p20V_25C]]]
    views_replace $folder [views_lib_name typ_1p20V_25C] [string range $text 0 [expr {[string length $text] / 2}]]
  }
  spef_missing_net {spef_slow_1p08V_125C sums} {
    # clk's parasitics left out
    set text [views_read [file join $good [views_spef_name slow_1p08V_125C]]]
    if {![regexp {\n\*(\d+) clk\n} $text -> id]} {
      error "views_negative: the SPEF names no net clk"
    }
    views_replace $folder [views_spef_name slow_1p08V_125C] [views_edit $text "\n\\*D_NET \\*$id .*?\n\\*END\n" "\n"]
  }
  spef_wrong_corner {spef_fast_1p32V_m40C sums} {
    # slow capacitance in the fast SPEF
    set text [views_read [file join $good [views_spef_name fast_1p32V_m40C]]]
    views_replace $folder [views_spef_name fast_1p32V_m40C] [views_edit $text {\n\*C_UNIT 0.88 PF\n} "\n*C_UNIT 1.12 PF\n"]
  }
  netlist_with_fill {netlist sums} {
    # one fill cell left in
    set text [views_read [file join $good ddm.v]]
    views_replace $folder ddm.v [views_edit $text {\nendmodule} "\n sg13g2_fill_1 FILLER_LEFT ();\nendmodule"]
  }
  netlist_changed {sums} {
    # one pin of one cell moved to another net, the cell count kept
    set text [views_read [file join $good ddm.v]]
    views_replace $folder ddm.v [views_edit $text {(\n \S+ \S+ \(\.\S+\()([^()\s]+)(\)\)?)} {\1net_changed_by_the_test\3}]
  }
  sums_no_netlist {sums} {
    # the netlist's line left out of sha256.txt
    set text [views_read [file join $good sha256.txt]]
    views_replace $folder sha256.txt [views_edit $text {\n[0-9a-f]{64}  ddm\.v\n} "\n"]
  }
  sdc_wrong_period {sdc_func} {
    # another revision's period in the SDC
    set text [views_read [file join $good ddm_func.sdc]]
    views_replace $folder ddm_func.sdc [views_edit $text "create_clock -name clk -period $period " "create_clock -name clk -period $wrong_period "]
  }
  gds_other {gds sums} {
    # another file as the stream
    views_replace $folder ddm.gds [views_read [file join $good ddm.lef]]
  }
  no_pnr_command {lef_read trial_pnr liberty_pnr} {
    # place-and-route command unset
    set environment {DDM_PNR {}}
  }
}

file mkdir $out
set lines [list "Negative cases of flow/views_check.tcl, from the views in $good" ""]
set failed 0
foreach {name expected script} $cases {
  set expected [subst -nocommands -nobackslashes $expected]
  set environment {}
  set saved {}
  if {[catch {
    set folder [views_case_folder $name]
    eval $script
    dict for {variable value} $environment {
      if {[info exists ::env($variable)]} {
        dict set saved $variable $::env($variable)
      }
      if {$value eq ""} {
        unset -nocomplain ::env($variable)
      } else {
        set ::env($variable) $value
      }
    }
    set report [file join $folder checks.txt]
    set code [catch {exec tclsh [file join $here views_check.tcl] $variant $folder $report $layout_dir > [file join $folder check.log] 2>@1}]
    if {![file isfile $report]} {
      error "the check wrote no report"
    }
    set failing {}
    foreach line [split [views_read $report] \n] {
      if {[regexp {^FAIL\s+(\S+)\s+(.*)$} $line -> check detail]} {
        lappend failing $check
        set said($check) $detail
      }
    }
    if {!$code} {
      error "the check passed"
    }
    if {[lsort $failing] ne [lsort $expected]} {
      error "failed: '[join [lsort $failing] {, }]', expected: '[join [lsort $expected] {, }]'"
    }
    set first [lindex $expected 0]
    set verdict "failed as expected: [join $expected {, }] ($first: [string range $said($first) 0 120])"
  } message]} {
    incr failed
    lappend lines [format "%-4s %-22s %s" FAIL $name $message]
  } else {
    lappend lines [format "%-4s %-22s %s" PASS $name $verdict]
  }
  dict for {variable value} $environment {
    if {[dict exists $saved $variable]} {
      set ::env($variable) [dict get $saved $variable]
    } else {
      unset -nocomplain ::env($variable)
    }
  }
  array unset said
  puts [lindex $lines end]
}
set count [expr {[llength $cases] / 3}]
lappend lines "" [expr {$failed ? "NEGATIVE FAIL ($failed of $count cases)" : "NEGATIVE PASS ($count cases)"}]
ddm_write_file [file join $out result.txt] "[join $lines \n]\n"
puts [lindex $lines end]
exit [expr {$failed ? 1 : 0}]
