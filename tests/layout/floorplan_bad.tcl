# -----------------------------------------------------------------------------
# tests/layout/floorplan_bad.tcl: floorplan database, square die and extra cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {DDM_DATABASE DDM_BAD} {
  if {![info exists ::env($name)]} {
    error "floorplan_bad: $name is not set"
  }
}
read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
read_db $::env(DDM_DATABASE)
set block [ddm_block]

# a square of the same area, from the same lower left corner
set die [$block getDieArea]
set side [expr {int(sqrt(double([$die dx]) * [$die dy]))}]
$block setDieArea [odb::Rect square_die [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [expr {[$die yMin] + $side}]]
set new [$block getDieArea]
puts [format "floorplan_bad: die %.2f x %.2f um made %.2f x %.2f um" \
  [ddm_um [$die dx]] [ddm_um [$die dy]] [ddm_um [$new dx]] [ddm_um [$new dy]]]

# unplaced buffers worth 2 % of the core: the utilization rises by 2 points
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set cell_area [expr {[ddm_um [$master getWidth]] * [ddm_um [$master getHeight]]}]
set count [expr {int(ceil(0.02 * [ddm_um [$core dx]] * [ddm_um [$core dy]] / $cell_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master bad_extra_$i
}
puts [format "floorplan_bad: %d x sg13g2_buf_16 added, %.0f um2" $count [expr {$count * $cell_area}]]

file mkdir [file dirname $::env(DDM_BAD)]
write_db $::env(DDM_BAD)
