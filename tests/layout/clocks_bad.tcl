# -----------------------------------------------------------------------------
# tests/layout/clocks_bad.tcl: routed database with one SRAM clock delayed
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]

# The delayed sink: the clock pin of BIN1, the farthest macro from the clock pin.
set wrapper BIN1
set delay_cell sg13g2_dlygate4sd3_1
set delay_count 3

foreach name {DDM_DATABASE DDM_BAD} {
  if {![info exists ::env($name)]} {
    error "clocks_bad: $name is not set"
  }
}
read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
read_db $::env(DDM_DATABASE)
set block [ddm_block]

set macro [dict get [ddm_sram_macros] $wrapper]
set pin [$macro findITerm A_CLK]
set clock_net [$pin getNet]
if {$clock_net eq "NULL"} {
  error "clocks_bad: $wrapper A_CLK has no net"
}
set master [[ord::get_db] findMaster $delay_cell]
if {$master eq "NULL"} {
  error "clocks_bad: no cell $delay_cell"
}

# delay chain between the clock net and the pin
set box [$pin getBBox]
set x [$box xMin]
set y [expr {[$box yMin] - 20 * [ddm_dbu]}]
$pin disconnect
set driver_net $clock_net
for {set i 0} {$i < $delay_count} {incr i} {
  set inst [odb::dbInst_create $block $master bad_clock_delay_$i]
  $inst setLocation [expr {$x + $i * [$master getWidth]}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block bad_clock_delay_net_$i]
  [$inst findITerm X] connect $driver_net
}
$pin connect $driver_net
puts "clocks_bad: $delay_count x $delay_cell between [$clock_net getName] and [$macro getName]/A_CLK"

file mkdir [file dirname $::env(DDM_BAD)]
write_db $::env(DDM_BAD)
