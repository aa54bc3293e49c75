# -----------------------------------------------------------------------------
# flow/cts.tcl: clock trunk and trees
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 6_place.odb]
estimate_parasitics -placement
set block [ddm_block]

# Trunk of clk: clk enters at the south-west corner, and the farthest sinks lie at the
# east edge, so strong buffers at most 400 um apart run straight from the pin to the
# centre of the sinks, where the branches to all of them are shortest on average.
set trunk_cell sg13g2_buf_16
set trunk_step 400.0

proc ddm_centre {inst} {
  set box [$inst getBBox]
  return [list [ddm_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ddm_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [ddm_centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
if {!$sinks} {
  error "cts: clk reaches no register"
}
set target_x [expr {$sum_x / $sinks}]
set target_y [expr {$sum_y / $sinks}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [ddm_um [$pin_box xMax]]
set start_y [ddm_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set length [expr {hypot($target_x - $start_x, $target_y - $start_y)}]
set count [expr {max(1, int(ceil($length / $trunk_step)))}]
ddm_step [format "cts: trunk from the clk pin (%.0f, %.0f) to the centre of %d sinks (%.0f, %.0f): %.0f um, %d buffers" \
  $start_x $start_y $sinks $target_x $target_y $length $count]

# Chain from the pin towards the centre
set sink_net clk
set trunk {}
for {set k 1} {$k <= $count} {incr k} {
  set share [expr {double($k) / $count}]
  set x [expr {$start_x + $share * ($target_x - $start_x)}]
  set y [expr {$start_y + $share * ($target_y - $start_y)}]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $sink_net -location [list $x $y] \
    -buffer_name clk_trunk_$k -net_name clk_trunk_net_$k]
  set inst [$block findInst [get_full_name $buffer]]
  set sink_net [[[$inst findITerm X] getNet] getName]
  lappend trunk $inst
}
# Trunk held as placed
foreach inst $trunk {
  set_dont_touch [get_cells [$inst getName]]
}
# Chain check
set net [$block findNet clk]
foreach inst $trunk {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || [lindex $loads 0] ne $inst} {
    error "cts: the trunk is broken at [$net getName]"
  }
  set net [[$inst findITerm X] getNet]
}
set trunk_report "trunk of clk: [llength $trunk] x $trunk_cell\n"
foreach inst $trunk {
  lassign [ddm_centre $inst] x y
  append trunk_report [format "  %-24s at (%7.1f, %7.1f)\n" [$inst getName] $x $y]
}
append trunk_report [format "  end net %s, %d sinks\n" [$net getName] $sinks]
puts $trunk_report

# Trees below the trunk's end and from the pclk pin: leaves of at most eight sinks,
# skew bounded (flow/config.tcl)
ddm_step "cts: clock trees"
ddm_clock_trees {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $ddm_fanout_limit $ddm_cts_max_skew

# A clock port left driving more loads than the fanout limit gets one buffer beside the
# port ahead of them all: the builder left nine on pclk's port in a layout of stepping lp.
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > $ddm_fanout_limit} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $port \
      -location [list [ddm_um [$box xMax]] [ddm_um [$box yMin]]] -buffer_name ${port}_root -net_name ${port}_root
    ddm_step "cts: $port drove $loads loads from its port: one buffer put ahead of them"
  }
}

# Constraints again: the test ports' delays follow the mean arrival
ddm_read_constraints 1
set_propagated_clock [all_clocks]

ddm_step "cts: legal places for the tree's buffers"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
file mkdir [file join $ddm_build reports]
report_cts -out_file [file join $ddm_build reports cts_tree.txt]
ddm_write_file [file join $report_dir cts_trunk.txt] $trunk_report
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
ddm_save 7_cts
