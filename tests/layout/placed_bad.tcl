# -----------------------------------------------------------------------------
# tests/layout/placed_bad.tcl: placed database and settings with six faults
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {DDM_DATABASE DDM_BAD DDM_BAD_SETTINGS} {
  if {![info exists ::env($name)]} {
    error "placed_bad: $name is not set"
  }
}
read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
read_db $::env(DDM_DATABASE)
set block [ddm_block]

# 1. CT1 moved 40 um north, off the south edge
set ct1 [dict get [ddm_sram_macros] CT1]
set box [$ct1 getBBox]
$ct1 setPlacementStatus PLACED
$ct1 setLocation [$box xMin] [expr {[$box yMin] + [ddm_to_dbu 40.0]}]
puts "placed_bad: CT1 moved 40 um north"

# 2. irq on the east edge
set die [$block getDieArea]
place_pin -pin_name irq -layer Metal3 -location [list [ddm_um [$die xMax]] [ddm_um [expr {[$die yMax] - 100 * [ddm_dbu]}]]] \
  -force_to_die_boundary
puts "placed_bad: irq placed on the east edge"

# 3. the first flip-flop of chain 6 clocked from a pclk net
set net [[$block findBTerm "scan_in\[6\]"] getNet]
set first ""
for {set depth 0} {$depth < 8 && $first eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  if {$first eq "" && $next eq ""} {
    error "placed_bad: no flip-flop found from scan_in\[6\]"
  }
  set net $next
}
set pclk_net ""
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set pclk_net [[$inst findITerm CLK] getNet]
    break
  }
}
if {$first eq "" || $pclk_net eq ""} {
  error "placed_bad: no chain 6 flip-flop or no pclk net"
}
set clk_pin [$first findITerm CLK]
$clk_pin disconnect
$clk_pin connect $pclk_net
puts "placed_bad: [$first getName] clocked from [$pclk_net getName]"

# 4. spare group 7 moved 20 um east, off its grid point
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(tie_)?7_} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ddm_to_dbu 20.0]}] $y
    $inst setPlacementStatus FIRM
    incr moved
  }
}
if {!$moved} {
  error "placed_bad: no spare group 7"
}
puts "placed_bad: spare group 7 ($moved cells) moved 20 um east"

# 5. the second NOR of spare group 12 removed
set nor [$block findInst spare_12_nor1]
if {$nor eq "NULL"} {
  error "placed_bad: no spare_12_nor1"
}
# held cell on held tie nets: released first
$nor setDoNotTouch 0
foreach iterm [$nor getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $nor
puts "placed_bad: spare_12_nor1 removed"

# 6. settings: signals up to TopMetal1
set channel [open [file join [file dirname [info script]] .. .. flow config.tcl] r]
set text [read $channel]
close $channel
if {![regsub -line {^set ddm_signal_layers .*$} $text {set ddm_signal_layers Metal2-TopMetal1} text]} {
  error "placed_bad: flow/config.tcl sets no ddm_signal_layers"
}
ddm_write_file $::env(DDM_BAD_SETTINGS) $text
puts "placed_bad: settings with ddm_signal_layers Metal2-TopMetal1"

file mkdir [file dirname $::env(DDM_BAD)]
write_db $::env(DDM_BAD)
