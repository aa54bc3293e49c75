# -----------------------------------------------------------------------------
# tests/layout/measure_outline.tcl: die, core and cell areas of a database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {DDM_DATABASE DDM_MEASURE} {
  if {![info exists ::env($name)]} {
    error "measure_outline: $name is not set"
  }
}
set database [file normalize $::env(DDM_DATABASE)]
if {![file isfile $database]} {
  error "measure_outline: no database $database"
}
read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
read_db $database
set block [ddm_block]

# cell areas: standard cells with logic, macros, physical-only cells
set logic_area 0.0
set macro_area 0.0
set physical_area 0.0
set logic_count 0
set macro_count 0
set physical_count 0
# spare cells (spare_*), which are also among the standard cells with logic
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ddm_um [$master getWidth]] * [ddm_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    set physical_area [expr {$physical_area + $area}]
    incr physical_count
  } else {
    set logic_area [expr {$logic_area + $area}]
    incr logic_count
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}

# outline in um
set die [$block getDieArea]
set core [$block getCoreArea]
set text "database $database\n"
append text [format "die %.3f %.3f %.3f %.3f\n" [ddm_um [$die xMin]] [ddm_um [$die yMin]] [ddm_um [$die xMax]] [ddm_um [$die yMax]]]
append text [format "core %.3f %.3f %.3f %.3f\n" [ddm_um [$core xMin]] [ddm_um [$core yMin]] [ddm_um [$core xMax]] [ddm_um [$core yMax]]]
append text [format "cells %d %.3f\n" $logic_count $logic_area]
append text [format "macros %d %.3f\n" $macro_count $macro_area]
append text [format "physical %d %.3f\n" $physical_count $physical_area]
append text [format "spares %d %.3f\n" $spare_count $spare_area]
ddm_write_file $::env(DDM_MEASURE) $text
puts -nonewline $text
