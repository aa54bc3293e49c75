# -----------------------------------------------------------------------------
# flow/write_netlist.tcl: Verilog netlist of a layout database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

foreach name {DDM_CHECKPOINT DDM_NETLIST} {
  if {![info exists ::env($name)]} {
    error "write_netlist: $name is not set"
  }
}
set checkpoint $::env(DDM_CHECKPOINT)
set netlist $::env(DDM_NETLIST)
if {![file exists $checkpoint]} {
  error "write_netlist: no checkpoint $checkpoint"
}

read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
switch -- [file extension $checkpoint] {
  .odb {
    read_db $checkpoint
  }
  .def {
    read_def $checkpoint
  }
  default {
    error "write_netlist: $checkpoint is neither .odb nor .def"
  }
}

# physical-only cells, by LEF class
set block [[[ord::get_db] getChip] getBlock]
puts "write_netlist: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
puts "write_netlist: $left_out physical-only instances left out"
file mkdir [file dirname $netlist]
if {[llength $physical]} {
  write_verilog -remove_cells $physical $netlist.tmp
} else {
  write_verilog $netlist.tmp
}
file rename -force $netlist.tmp $netlist
