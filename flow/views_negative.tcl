# The views' checks on broken views: each case copies the base views with one fault,
# runs flow/views_check.tcl on the copy, and passes only if the check exits with a
# failure and exactly the expected checks fail (every other check still passes).
#   tclsh flow/views_negative.tcl VIEWS OUT
# VIEWS is the folder of good views (build/views/base), OUT the folder of the cases
# (build/views/negative); OUT/result.txt gets one line for each case and, last,
# "NEGATIVE PASS" or "NEGATIVE FAIL". Unchanged views are linked, not copied.
set here [file dirname [file normalize [info script]]]
source [file join $here config.tcl]
source [file join $here common.tcl]
source [file join $here views_common.tcl]

lassign $argv good out
set good [file normalize $good]
set out [file normalize $out]
set variant base
set layout_dir [file join $ddm_build $variant]

# Text with one substitution that must take place: a pattern and its replacement.
proc views_edit {text pattern replacement {what ""}} {
  if {![regsub -- $pattern $text $replacement edited]} {
    error "views_negative: no '$pattern' to break in [expr {$what eq "" ? "the view" : $what}]"
  }
  return $edited
}

# A folder with links to the good views and their work files, and one view replaced.
proc views_case_folder {name} {
  global good out
  set folder [file join $out $name]
  file delete -force $folder
  file mkdir [file join $folder work]
  foreach path [glob -directory $good -types f *] {
    file link -symbolic [file join $folder [file tail $path]] $path
  }
  foreach file {layout.txt nets.txt} {
    file link -symbolic [file join $folder work $file] [file join $good work $file]
  }
  file delete [file join $folder checks.txt]
  return $folder
}
proc views_replace {folder name text} {
  file delete [file join $folder $name]
  ddm_write_file [file join $folder $name] $text
}

# The cases: name, the checks that must fail, and the script that breaks the copy in
# $folder (the good views are in $good).
set cases {
  lef_pin_missing {lef_pins lef_read} {
    # The last beat's flag is left out of the abstract.
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {\n  PIN m_axis_tlast\n.*?\n  END m_axis_tlast\n} "\n"]
  }
  lef_unreadable {lef_read} {
    # The macro's END line lost: the LEF reader refuses the file.
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {\nEND ddm\n} "\n"]
  }
  lef_pin_direction {lef_pins} {
    # The interrupt turned into an input.
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {(\n  PIN irq\n    DIRECTION )OUTPUT} {\1INPUT}]
  }
  lef_top_obstruction {lef_obstructions} {
    # The obstruction over the supply pins on TopMetal1, as the abstract writer leaves it.
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {(\n  OBS\n)} "\\1    LAYER TopMetal1 ;\n     RECT  8 8 2027.2 1451.08 ;\n"]
  }
  lef_obstruction_hole {lef_obstructions} {
    # Metal3 closed over the west half of the core only.
    set text [views_read [file join $good ddm.lef]]
    set text [views_edit $text {(\n    LAYER Metal3 ;\n)(     RECT[^\n]*\n)+} "\\1     RECT  0 0 1000 1459.08 ;\n"]
    views_replace $folder ddm.lef $text
  }
  lef_supply_layer {lef_supply} {
    # VDD's pin on Metal5 instead of TopMetal1.
    set text [views_read [file join $good ddm.lef]]
    views_replace $folder ddm.lef [views_edit $text {(\n  PIN VDD\n(?:[^\n]*\n)*?      LAYER )TopMetal1} {\1Metal5}]
  }
  lib_fast_gets_slow {clock_to_output insertion} {
    # The fault of a session with several corners loaded: the fast model with the slow
    # corner's delays under the fast corner's name, voltage and temperature.
    set text [views_read [file join $good [views_lib_name slow_1p08V_125C]]]
    set text [views_edit $text {library \(ddm_base_slow_1p08V_125C\)} {library (ddm_base_fast_1p32V_m40C)}]
    set text [views_edit $text {nom_temperature : 125.0;} {nom_temperature : -40.0;}]
    set text [views_edit $text {nom_voltage : 1.08;} {nom_voltage : 1.32;}]
    views_replace $folder [views_lib_name fast_1p32V_m40C] $text
  }
  lib_no_clock {liberty_sta liberty_laypnr} {
    # clk no longer marked as a clock in the slow model.
    set text [views_read [file join $good [views_lib_name slow_1p08V_125C]]]
    views_replace $folder [views_lib_name slow_1p08V_125C] [views_edit $text {(pin\("clk"\) \{\n\s*direction : input;\n)\s*clock : true;\n} {\1}]
  }
  lib_truncated {liberty_sta liberty_laypnr clock_to_output} {
    # The typical model cut off in the middle, behind its clock pins.
    set text [views_read [file join $good [views_lib_name typ_1p20V_25C]]]
    views_replace $folder [views_lib_name typ_1p20V_25C] [string range $text 0 [expr {[string length $text] / 2}]]
  }
  spef_missing_net {spef_slow_1p08V_125C} {
    # The clock net's parasitics left out of the slow SPEF.
    set text [views_read [file join $good [views_spef_name slow_1p08V_125C]]]
    if {![regexp {\n\*(\d+) clk\n} $text -> id]} {
      error "views_negative: the SPEF names no net clk"
    }
    views_replace $folder [views_spef_name slow_1p08V_125C] [views_edit $text "\n\\*D_NET \\*$id .*?\n\\*END\n" "\n"]
  }
  spef_wrong_corner {spef_fast_1p32V_m40C} {
    # The fast SPEF with the slow corner's capacitance.
    set text [views_read [file join $good [views_spef_name fast_1p32V_m40C]]]
    views_replace $folder [views_spef_name fast_1p32V_m40C] [views_edit $text {\n\*C_UNIT 0.88 PF\n} "\n*C_UNIT 1.12 PF\n"]
  }
  netlist_with_fill {netlist} {
    # One fill cell left in the netlist.
    set text [views_read [file join $good ddm.v]]
    views_replace $folder ddm.v [views_edit $text {\nendmodule} "\n sg13g2_fill_1 FILLER_LEFT ();\nendmodule"]
  }
  sdc_wrong_period {sdc_func} {
    # The base revision's functional SDC with the ECO revision's period.
    set text [views_read [file join $good ddm_func.sdc]]
    views_replace $folder ddm_func.sdc [views_edit $text {create_clock -name clk -period 8.426800 } {create_clock -name clk -period 8.145900 }]
  }
  gds_other {gds} {
    # Another file in place of the stream.
    views_replace $folder ddm.gds [views_read [file join $good ddm.lef]]
  }
}

file mkdir $out
set lines [list "Negative cases of flow/views_check.tcl, from the views in $good" ""]
set failed 0
foreach {name expected script} $cases {
  set start [clock seconds]
  if {[catch {
    set folder [views_case_folder $name]
    eval $script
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
  array unset said
  puts [lindex $lines end]
}
lappend lines "" [expr {$failed ? "NEGATIVE FAIL ($failed of [expr {[llength $cases] / 3}] cases)" : "NEGATIVE PASS ([expr {[llength $cases] / 3}] cases)"}]
ddm_write_file [file join $out result.txt] "[join $lines \n]\n"
puts [lindex $lines end]
exit [expr {$failed ? 1 : 0}]
