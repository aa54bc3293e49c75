# Stage 7: a trial clock tree on the placement.
#   laypnr -exit flow/cts.tcl   (DDM_REPORTS from the environment)
# clk enters at the south-west corner and must reach every register and the six SRAM
# clock pins, the farthest of which lie at the east edge. The tree has two parts:
#   the trunk: strong buffers (sg13g2_buf_16) on the straight line from the clk pin to
#     the centre of mass of the clk sinks (registers and SRAM clock pins), at most
#     400 um apart, so that the edge arrives where the branches to all sinks are
#     shortest on average; the trunk buffers are held (dont_touch) as placed;
#   the tree below the trunk's end, built by the tree builder: balanced over the free
#     registers, the clock gates' branches and the SRAM clock pins, leaves of at most 8
#     sinks (the kit's fanout limit), its own skew bounded to 0.3 ns so that the skew
#     over registers and SRAM clock pins meets the flow's target of 0.4 ns (limit 0.6 ns).
# pclk gets its own small tree from its pin on the north edge. flow/clock_report.tcl
# measures insertion delay (target 2.4 ns, limit 2.7 ns) and skew afterwards.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 6_place.odb]
estimate_parasitics -placement
set block [ddm_block]

# ---------------------------------------------------------------------------------
# Trunk of clk.
# ---------------------------------------------------------------------------------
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

# Each buffer goes after the driver of the net that holds the sinks, so the chain
# grows from the pin towards the centre; the last one drives every sink.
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
# Held as placed: later steps neither size nor remove the trunk.
foreach inst $trunk {
  set_dont_touch [get_cells [$inst getName]]
}
# The chain: the port drives the first buffer, each buffer the next.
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

# ---------------------------------------------------------------------------------
# The trees below the trunk's end and from the pclk pin.
# ---------------------------------------------------------------------------------
ddm_step "cts: clock trees"
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size $ddm_fanout_limit \
  -max_skew $ddm_cts_max_skew

# The constraints again, now that the tree is built: the test ports' delays follow
# the mean arrival at the registers.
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
