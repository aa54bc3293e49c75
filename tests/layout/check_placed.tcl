# -----------------------------------------------------------------------------
# tests/layout/check_placed.tcl: placed design and settings against the plan
# -----------------------------------------------------------------------------
#   DDM_DATABASE=7_cts.odb DDM_SETTINGS=flow/config.tcl DDM_RESULT=FILE DDM_LABEL=LABEL
#   $(PNR) tests/layout/check_placed.tcl
set here [file dirname [info script]]
source [file join $here .. .. flow config.tcl]
source [file join $here .. .. flow common.tcl]

# ---------------------------------------------------------------------------------
# Targets of the specification (doc/plan.rst), typed in
# ---------------------------------------------------------------------------------
# sections 1 and 5: outline
set target_utilization 0.54
set target_aspect 1.4
set aspect_tolerance 0.03
# section 5 and doc/checks.rst: keep-out round each macro, no cell or row within it
set target_keepout 10.0
# section 5: clock pin at the south-west corner, within this distance of it
set corner_reach 50.0
# sections 5 and 6: signal and clock layers, grid layers, the chip's layer
set target_top_signal Metal5
set grid_layers {Metal5 TopMetal1}
set chip_layer TopMetal2
# section 4: nine chains, 0 to 7 on clk, 8 on pclk
set target_chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 pclk}
# section 5: macros. Facing: the edge of the macro that holds its signal pins.
set target_macros {
  CT0  {edge south column west facing north}
  CT1  {edge south column east facing north}
  CT2  {edge north column west facing south}
  CT3  {edge north column east facing south}
  BIN0 {edge east  column east facing north}
  BIN1 {edge east  column east facing south}
}
# section 5 and doc/interface.rst: ports by edge
set target_ports {
  clock   west  {clk rst_n}
  sample  west  {fe_i* fe_q* cr_code*}
  test    west  {scan_en test_mode scan_in* scan_out*}
  stream  east  {m_axis_*}
  apb     north {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}
}

set failures {}
set lines {}
proc fail {text} {
  lappend ::failures $text
  lappend ::lines "  FAIL $text"
}
proc note {text} {
  lappend ::lines $text
}

# ---------------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------------
set settings_file [file normalize [expr {[info exists ::env(DDM_SETTINGS)] ? $::env(DDM_SETTINGS) : [file join $here .. .. flow config.tcl]}]]
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
  error "check_placed: $settings_file cannot be read: $message"
}
proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    error "check_placed: $::settings_file sets no $name"
  }
  return [$::settings eval [list set $name]]
}
proc top_layer {range} {
  return [lindex [split $range -] end]
}
proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "check_placed: no layer $name"
  }
  return [$layer getRoutingLevel]
}

set database [file normalize $::env(DDM_DATABASE)]
if {![file isfile $database]} {
  error "check_placed: no database $database"
}
read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
read_db $database
set block [ddm_block]

note "settings $settings_file"
if {abs([setting ddm_utilization] - $target_utilization) > 1e-9} {
  fail "setting ddm_utilization [setting ddm_utilization] is not $target_utilization"
}
set die_aspect [expr {double([setting ddm_die_w]) / [setting ddm_die_h]}]
if {abs($die_aspect - $target_aspect) > $aspect_tolerance} {
  fail [format "settings ddm_die_w and ddm_die_h give an aspect of %.3f, not %.1f +- %.2f" $die_aspect $target_aspect $aspect_tolerance]
}
if {[setting ddm_halo] < $target_keepout} {
  fail "setting ddm_halo [setting ddm_halo] um is under $target_keepout um"
}
foreach name {ddm_signal_layers ddm_clock_layers} {
  set top [top_layer [setting $name]]
  if {[layer_level $top] > [layer_level $target_top_signal]} {
    fail "setting $name [setting $name] reaches $top, above $target_top_signal"
  }
}
set clk_chains 0
set pclk_chains 0
dict for {chain clock} $target_chains {
  incr ${clock}_chains
}
if {[setting ddm_clk_chains] != $clk_chains || [setting ddm_pclk_chains] != $pclk_chains} {
  fail "settings ddm_clk_chains [setting ddm_clk_chains] and ddm_pclk_chains [setting ddm_pclk_chains] are not $clk_chains and $pclk_chains"
}
note [format "  utilization %s, die %s x %s um, halo %s um, signal layers %s, clock layers %s, chains %s + %s" \
  [setting ddm_utilization] [setting ddm_die_w] [setting ddm_die_h] [setting ddm_halo] [setting ddm_signal_layers] \
  [setting ddm_clock_layers] [setting ddm_clk_chains] [setting ddm_pclk_chains]]

# ---------------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------------
note "database $database"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [ddm_um [$die xMin]]
set die_y0 [ddm_um [$die yMin]]
set die_x1 [ddm_um [$die xMax]]
set die_y1 [ddm_um [$die yMax]]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($core_aspect - $target_aspect) > $aspect_tolerance} {
  fail [format "core aspect %.3f is not %.1f +- %.2f" $core_aspect $target_aspect $aspect_tolerance]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {[ddm_um [$master getWidth]] * [ddm_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / ([ddm_um [$core dx]] * [ddm_um [$core dy]])}]
note [format "  die %.2f x %.2f um, core aspect %.3f; utilization of the placed design %.1f %% (scan, buffers and tree included; reported, no limit)" \
  $die_w $die_h $core_aspect [expr {100 * $placed_utilization}]]

# ---------------------------------------------------------------------------------
# Macros: places, orientations, facing
# ---------------------------------------------------------------------------------
proc box_um {box} {
  return [list [ddm_um [$box xMin]] [ddm_um [$box yMin]] [ddm_um [$box xMax]] [ddm_um [$box yMax]]]
}
set macros [ddm_sram_macros]
set boxes [dict create]
dict for {wrapper spec} $target_macros {
  if {![dict exists $macros $wrapper]} {
    fail "no macro $wrapper"
    continue
  }
  set inst [dict get $macros $wrapper]
  set box [box_um [$inst getBBox]]
  dict set boxes $wrapper $box
  lassign $box x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "$wrapper is rotated ($orient)"
  }
  # signal pins: the edge they sit on
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      lappend pin_y [ddm_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
  }
  set facing none
  if {[llength $pin_y]} {
    set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    set facing [expr {$mean > ($y0 + $y1) / 2.0 ? "north" : "south"}]
  }
  if {$facing ne [dict get $spec facing]} {
    fail "$wrapper pins face $facing, not [dict get $spec facing]"
  }
  switch -- [dict get $spec edge] {
    south {
      if {abs($y0 - $die_y0) > 0.001} {
        fail [format "%s is not flush with the south edge (%.2f um above it)" $wrapper [expr {$y0 - $die_y0}]]
      }
    }
    north {
      if {abs($die_y1 - $y1) > 0.001} {
        fail [format "%s is not flush with the north edge (%.2f um below it)" $wrapper [expr {$die_y1 - $y1}]]
      }
    }
    east {
      if {$die_x1 - $x1 >= $target_keepout} {
        fail [format "%s leaves %.2f um to the east edge, room for cells" $wrapper [expr {$die_x1 - $x1}]]
      }
    }
  }
  note [format "  %-4s %-4s x %8.2f .. %8.2f  y %8.2f .. %8.2f  pins facing %s" $wrapper $orient $x0 $x1 $y0 $y1 $facing]
}
proc x_of {wrapper index} {
  return [lindex [dict get $::boxes $wrapper] $index]
}
proc y_of {wrapper index} {
  return [lindex [dict get $::boxes $wrapper] $index]
}
if {[dict size $boxes] == 6} {
  # columns: west macros west of the east ones, each column one over the other
  foreach {west east} {CT0 CT1 CT2 CT3} {
    if {[x_of $west 2] > [x_of $east 0]} {
      fail "$west is not west of $east"
    }
  }
  foreach {south north} {CT0 CT2 CT1 CT3} {
    set overlap [expr {min([x_of $south 2], [x_of $north 2]) - max([x_of $south 0], [x_of $north 0])}]
    if {$overlap < 0.5 * ([x_of $south 2] - [x_of $south 0])} {
      fail "$south and $north are not in one column"
    }
  }
  # bin macros in the middle band, BIN0 below BIN1, pin edges facing across a channel
  if {[y_of BIN0 1] < [y_of CT1 3] || [y_of BIN1 3] > [y_of CT3 1]} {
    fail "BIN0 and BIN1 are not in the middle band between CT1 and CT3"
  }
  if {[y_of BIN0 3] >= [y_of BIN1 1]} {
    fail "BIN0 is not below BIN1 with a channel between them"
  }
  # the array west of the corner-turn columns, the input stage in the south-west
  foreach {unit pattern} {array u_array.* input u_input.*} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [ddm_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [ddm_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
      }
    }
    if {!$count} {
      fail "no instance of $pattern"
      continue
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    dict set centre $unit [list $cx $cy]
    note [format "  centre of %s (%d cells): %.1f, %.1f um" $pattern $count $cx $cy]
  }
  # The array may spread into the middle band, but its centre stays in the west half.
  if {[dict exists $centre array] && [lindex [dict get $centre array] 0] >= $die_x0 + $die_w / 2} {
    fail "the correlator array's centre lies in the east half"
  }
  if {[dict exists $centre input]} {
    lassign [dict get $centre input] cx cy
    if {$cx > $die_x0 + $die_w / 2 || $cy > $die_y0 + $die_h / 2} {
      fail [format "the input stage's centre %.1f, %.1f um is not in the south-west quarter" $cx $cy]
    }
  }
}

# ---------------------------------------------------------------------------------
# Keep-outs: no row and no cell within the keep-out of a macro
# ---------------------------------------------------------------------------------
proc gap {a b} {
  # distance between two boxes in um, 0 where they touch or overlap
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {max($dx, $dy)}]
}
set nearest_row ""
set near_rows 0
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  dict for {wrapper box} $boxes {
    set distance [gap $row_box $box]
    if {$nearest_row eq "" || $distance < $nearest_row} {
      set nearest_row $distance
    }
    if {$distance < $target_keepout - 0.001} {
      incr near_rows
      if {$near_rows <= 3} {
        fail [format "row %s lies %.2f um from %s" [$row getName] $distance $wrapper]
      }
    }
  }
}
if {$near_rows > 3} {
  fail "[expr {$near_rows - 3}] more rows within the keep-out"
}
set near_cells 0
set nearest_cell ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell_box [box_um [$inst getBBox]]
  dict for {wrapper box} $boxes {
    lassign $box x0 y0 x1 y1
    # quick reject
    lassign $cell_box cx0 cy0 cx1 cy1
    if {$cx1 < $x0 - $target_keepout || $cx0 > $x1 + $target_keepout || $cy1 < $y0 - $target_keepout || $cy0 > $y1 + $target_keepout} {
      continue
    }
    set distance [gap $cell_box $box]
    if {$nearest_cell eq "" || $distance < $nearest_cell} {
      set nearest_cell $distance
    }
    if {$distance < $target_keepout - 0.001} {
      incr near_cells
      if {$near_cells <= 3} {
        fail [format "cell %s lies %.2f um from %s" [$inst getName] $distance $wrapper]
      }
    }
  }
}
if {$near_cells > 3} {
  fail "[expr {$near_cells - 3}] more cells within the keep-out"
}
note [format "  keep-out %.1f um: nearest row %s, nearest cell %s" $target_keepout \
  [expr {$nearest_row eq "" ? "none" : [format "%.2f um from a macro" $nearest_row]}] \
  [expr {$nearest_cell eq "" ? "none within the keep-out's reach" : [format "%.2f um from a macro" $nearest_cell]}]]

# ---------------------------------------------------------------------------------
# Ports: edge, order, layer
# ---------------------------------------------------------------------------------
proc port_place {bterm} {
  # {edge x y layer}, edge by the die side that the pin touches
  global die_x0 die_y0 die_x1 die_y1
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set edge inside
      if {abs($x0 - $die_x0) < 0.001} {
        set edge west
      } elseif {abs($x1 - $die_x1) < 0.001} {
        set edge east
      } elseif {abs($y1 - $die_y1) < 0.001} {
        set edge north
      } elseif {abs($y0 - $die_y0) < 0.001} {
        set edge south
      }
      lappend found [list $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return $found
}
set group_of [dict create]
set places [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group ""
  foreach {candidate edge patterns} $target_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $candidate
      }
    }
  }
  if {$group eq ""} {
    fail "port $name belongs to no group of the plan"
    continue
  }
  set place [port_place $bterm]
  if {[llength $place] != 1} {
    fail "port $name has [llength $place] pin shapes, not one"
    continue
  }
  lassign [lindex $place 0] edge x y layer
  set want [lindex $target_ports [expr {[lsearch -exact $target_ports $group] + 1}]]
  if {$edge ne $want} {
    fail "port $name is on the $edge edge, not $want"
  }
  if {[layer_level $layer] > [layer_level $target_top_signal] || [layer_level $layer] < 1} {
    fail "port $name is on $layer"
  }
  dict set group_of $name $group
  dict set places $name [list $edge $x $y]
}
# west edge from the south: clk first, then reset, sample and replica, then the test ports
set west {}
dict for {name place} $places {
  if {[lindex $place 0] eq "west"} {
    lappend west [list $name [lindex $place 2]]
  }
}
set west [lsort -real -index 1 $west]
set order [lmap item $west {dict get $group_of [lindex $item 0]}]
if {[lindex $west 0 0] ne "clk"} {
  fail "the southernmost west pin is [lindex $west 0 0], not clk"
} elseif {[dict exists $places clk]} {
  set reach [expr {[lindex [dict get $places clk] 2] - $die_y0}]
  if {$reach > $corner_reach} {
    fail [format "clk is %.1f um from the south-west corner, over %.0f um" $reach $corner_reach]
  }
  note [format "  clk %.1f um above the south-west corner" $reach]
}
set last_front -1
foreach index [concat [lsearch -all $order clock] [lsearch -all $order sample]] {
  set last_front [expr {max($last_front, $index)}]
}
set first_test [lsearch $order test]
if {$first_test >= 0 && $first_test < $last_front} {
  fail "a test port lies among or below the clock, reset and sample pins on the west edge"
}
foreach item [lrange $west 0 $last_front] {
  if {[dict get $group_of [lindex $item 0]] ni {clock sample}} {
    fail "[lindex $item 0] lies between clk and the sample bus"
  }
}
# APB and irq in the west part of the north edge, west of CT2
if {[dict exists $boxes CT2]} {
  dict for {name group} $group_of {
    if {$group eq "apb" && [lindex [dict get $places $name] 1] > [x_of CT2 0]} {
      fail "APB port $name lies east of CT2's west edge"
    }
  }
}
set counts {}
foreach {group edge patterns} $target_ports {
  set count [llength [lsearch -all [dict values $group_of] $group]]
  lappend counts "$group $count ($edge)"
}
note "  ports by group (planned edge): [join $counts {, }]"

# ---------------------------------------------------------------------------------
# Layers: grid on Metal5 and TopMetal1, nothing on TopMetal2
# ---------------------------------------------------------------------------------
set supply_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict incr supply_layers [$layer getName]
      }
    }
  }
}
foreach layer $grid_layers {
  if {![dict exists $supply_layers $layer]} {
    fail "the grid has no strap on $layer"
  }
}
if {[dict exists $supply_layers $chip_layer]} {
  fail "the grid draws [dict get $supply_layers $chip_layer] shapes on $chip_layer, the chip's layer"
}
note "  grid shapes by layer: [join [lmap {layer count} $supply_layers {string cat $layer " " $count}] {, }]"

# ---------------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------------
proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
# The input port behind a net, back through buffers and inverters; "" if logic drives it.
proc input_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      return ""
    }
    lassign $driver kind term
    if {$kind eq "bterm"} {
      return [$term getName]
    }
    set inst [$term getInst]
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}
# An AND gate whose other input is scan_en passes the chain in shift.
proc is_scan_gate {inst iterm} {
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
    return 0
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  set net [[$inst findITerm $other] getNet]
  return [expr {$net ne "NULL" && [input_port $net] eq "scan_en"}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}
# The port that clocks a net, back through buffers, inverters and clock gates.
set clock_of_net [dict create]
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[dict exists $clock_of_net $start]} {
    return [dict get $clock_of_net $start]
  }
  set port "none"
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      break
    }
    lassign $driver kind term
    if {$kind eq "bterm"} {
      set port [$term getName]
      break
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set port "logic ($master)"
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  dict set clock_of_net $start $port
  return $port
}
# From a net, through buffers and inverters: the scan data pins and scan outputs it reaches.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst] || [is_scan_gate $inst $iterm]} {
        set out [$inst findITerm X]
        if {$out eq "NULL"} {
          set out [$inst findITerm Y]
        }
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}
set flops {}
set plain {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  } elseif {[ddm_is_flop [$inst getMaster]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flip-flops without scan, e.g. [lindex $plain 0]"
}
set on_chain [dict create]
set chain_text {}
dict for {chain clock} $target_chains {
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    fail "no port scan_in\[$chain\] with a net"
    continue
  }
  set length 0
  set clocks [dict create]
  set net [$in getNet]
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "fork or break after $length flip-flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      set end "loop at [$item getName]"
      break
    }
    dict set on_chain [$item getName] $chain
    incr length
    dict incr clocks [clock_port [[$item findITerm CLK] getNet]]
    set q [$item findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      set end "break at [$item getName] (no Q net)"
      break
    }
    set net [$q getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at $end"
  }
  set clock_list [dict keys $clocks]
  if {[llength $clock_list] != 1} {
    fail "chain $chain mixes clocks: [join [lmap {c n} $clocks {string cat $c " " $n}] {, }]"
  } elseif {[lindex $clock_list 0] ne $clock} {
    fail "chain $chain is on [lindex $clock_list 0], not $clock"
  }
  lappend chain_text "$chain [join [dict keys $clocks] +] $length"
}
set unchained [expr {[llength $flops] - [dict size $on_chain]}]
if {$unchained} {
  fail "$unchained scan flip-flops on no chain"
}
note "  chains (chain clock flip-flops): [join $chain_text {; }]; [llength $flops] scan flip-flops, $unchained on no chain"

# ---------------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------------
set label [expr {[info exists ::env(DDM_LABEL)] ? $::env(DDM_LABEL) : "placed"}]
if {[llength $failures]} {
  set first "FAIL $label: [join $failures {; }]"
} else {
  set first [format "PASS %s: core aspect %.3f, 6 macros as planned, keep-out %.0f um clear, %d ports on their edges, %d scan flip-flops on 9 chains, signals up to %s" \
    $label $core_aspect $target_keepout [dict size $places] [dict size $on_chain] [top_layer [setting ddm_signal_layers]]]
}
set text "$first\n[join $lines \n]\n"
puts $text
if {[info exists ::env(DDM_RESULT)]} {
  ddm_write_file $::env(DDM_RESULT) $text
}
if {[llength $failures]} {
  exit 1
}
