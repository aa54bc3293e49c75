# -----------------------------------------------------------------------------
# tests/layout/check_placed.tcl: placed design and settings against the plan
# -----------------------------------------------------------------------------
#   DDM_DATABASE=7_cts.odb DDM_SETTINGS=flow/config.tcl DDM_RESULT=FILE DDM_LABEL=LABEL
#   [DDM_USED_SPARES=m1_spares.txt] $(PNR) tests/layout/check_placed.tcl
# DDM_USED_SPARES names a metal-only change's list of the spare cells that it uses (one
# line INSTANCE MASTER PIN=NET ..., '#' comment lines; build/ddm/REV_m1/m1_spares.txt).
# Every spare that the list does not name must then still be free: logic inputs and a
# flip-flop's D on its group's ties, outputs open, and a flip-flop's Q reaching only
# scan data pins (the next one on its chain). Every listed spare must be off its ties,
# with each listed pin on the listed net. Without the list every spare must be free.
set here [file dirname [info script]]
source [file join $here .. .. flow config.tcl]
source [file join $here .. .. flow common.tcl]
source [file join $here .. .. flow trees.tcl]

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
# section 8 of the plan (spare cells): the cells of a group in their order along the
# row, {kind master}; tie-low cells of their own with at most this many loads each; the
# APB ports, below which the pclk groups lie; at least this many pclk groups; the
# spares' share of the standard-cell area (about 1 %), at most this in percent
set target_spare_cells {
  ff    sg13g2_sdfrbp_1
  inv0  sg13g2_inv_2
  inv1  sg13g2_inv_2
  nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1
  nor0  sg13g2_nor2_1
  nor1  sg13g2_nor2_1
  aoi   sg13g2_a21oi_1
  oai   sg13g2_o21ai_1
  mux   sg13g2_mux2_1
  buf   sg13g2_buf_4
}
set target_spare_tie sg13g2_tielo
set target_tie_loads 8
set target_apb_ports {^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|irq)(\[|$)}
set target_pclk_groups 2
set target_spare_share 1.5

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
# The settings' die is the product's (DDM_PRODUCT); a database of the other product
# fails here.
if {abs($die_w - [setting ddm_die_w]) > 0.001 || abs($die_h - [setting ddm_die_h]) > 0.001} {
  fail [format "die %.2f x %.2f um is not the settings' %s x %s um" $die_w $die_h [setting ddm_die_w] [setting ddm_die_h]]
}
set core_aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($core_aspect - $target_aspect) > $aspect_tolerance} {
  fail [format "core aspect %.3f is not %.1f +- %.2f" $core_aspect $target_aspect $aspect_tolerance]
}
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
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
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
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
# Spare cells: the grid, the groups, their wiring, their reach and their area
# ---------------------------------------------------------------------------------
# The grid is worked out here from the settings' pitch and clearance and from the
# floorplan in the database (core, rows, macros, placement blockages, APB pins): rows of
# points from the south, half a pitch from the core's south edge and a pitch apart; in
# each row points a pitch apart from a quarter pitch east of the core's west edge, every
# other row offset by half a pitch. A group stands with its row's lower left corner on
# the site grid, centred on its point, and a point is taken where the whole group fits
# in one row inside the core less the clearance and clear of every macro grown by the
# clearance and of every placement blockage. Groups are numbered as the points are
# taken, west to east within a row.
set pitch [setting ddm_spare_pitch]
set clearance [setting ddm_spare_clearance]
set first_row [lindex [$block getRows] 0]
set row_h [ddm_um [[$first_row getSite] getHeight]]
set site_w [ddm_um [[$first_row getSite] getWidth]]
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "check_placed: no master $name"
  }
  return $master
}
# width of a group and its tie count: every signal input of a logic cell and the
# flip-flop's D are tied, at most target_tie_loads to a tie cell
set group_w 0.0
set tied_inputs 0
foreach {kind master_name} $target_spare_cells {
  set master [master_of $master_name]
  set group_w [expr {$group_w + [ddm_um [$master getWidth]]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ($kind ne "ff" || [$mterm getName] eq "D")} {
      incr tied_inputs
    }
  }
}
set tie_count [expr {($tied_inputs + $target_tie_loads - 1) / $target_tie_loads}]
set tie_w [ddm_um [[master_of $target_spare_tie] getWidth]]
set group_w [expr {$group_w + $tie_count * $tie_w}]

set core_x0 [ddm_um [$core xMin]]
set core_y0 [ddm_um [$core yMin]]
set core_x1 [ddm_um [$core xMax]]
set core_y1 [ddm_um [$core yMax]]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_um [$blockage getBBox]]
}
proc row_under {x0 y0 x1} {
  foreach row [[ddm_block] getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {abs($ry0 - $y0) < 0.001 && $rx0 <= $x0 + 0.001 && $rx1 >= $x1 - 0.001} {
      return $row
    }
  }
  return ""
}
# APB area: west of half a pitch east of the last APB pin, north of half a pitch south
# of CT2
set apb_x {}
foreach bterm [$block getBTerms] {
  if {[regexp $target_apb_ports [$bterm getName]]} {
    lappend apb_x [lindex [box_um [[lindex [$bterm getBPins] 0] getBBox]] 2]
  }
}
set grid {}
set grid_error ""
if {![llength $apb_x] || ![dict exists $boxes CT2]} {
  set grid_error "no APB pins or no CT2: the grid's pclk area cannot be found"
} else {
  set apb_x1 [expr {[tcl::mathfunc::max {*}$apb_x] + $pitch / 2}]
  set apb_y0 [expr {[y_of CT2 1] - $pitch / 2}]
  set row_index 0
  for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
    set offset [expr {($row_index % 2) ? $pitch / 2 : 0.0}]
    for {set x [expr {$core_x0 + $pitch / 4 + $offset}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
      set gy [expr {$core_y0 + round(($y - $core_y0) / $row_h) * $row_h}]
      set gx [expr {$core_x0 + round(($x - $group_w / 2 - $core_x0) / $site_w) * $site_w}]
      set gx1 [expr {$gx + $group_w}]
      set gy1 [expr {$gy + $row_h}]
      set clear [expr {$gx >= $core_x0 + $clearance && $gx1 <= $core_x1 - $clearance && \
        $gy >= $core_y0 + $clearance && $gy1 <= $core_y1 - $clearance}]
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$gx < $kx1 && $gx1 > $kx0 && $gy < $ky1 && $gy1 > $ky0} {
          set clear 0
        }
      }
      set row [expr {$clear ? [row_under $gx $gy $gx1] : ""}]
      if {$row ne ""} {
        set domain [expr {($x <= $apb_x1 && $y >= $apb_y0) ? "pclk" : "clk"}]
        lappend grid [list $gx $gy $domain [$row getOrient]]
      }
    }
    incr row_index
  }
}
if {$grid_error ne ""} {
  fail $grid_error
}

# The reset tree of each domain: its root is the net of the synchronizer's test-mode
# bypass multiplexer (flow/trees.tcl); a pin is on the tree when only rst_tree_*
# buffers lie between it and the root.
set reset_roots [dict create]
foreach {domain pattern} {clk u_rst_clk.stage2* pclk u_rst_pclk.stage2*} {
  if {[catch {dict set reset_roots $domain [ddm_reset_root $pattern]} message]} {
    fail "no $domain reset root: $message"
    dict set reset_roots $domain NULL
  }
}
proc on_reset_tree {net root} {
  for {set step 0} {$step < 16} {incr step} {
    if {$root eq "NULL"} {
      return 0
    }
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver [net_driver $net]
    if {![llength $driver] || [lindex $driver 0] ne "iterm"} {
      return 0
    }
    set inst [[lindex $driver 1] getInst]
    if {![string match rst_tree_* [$inst getName]] || ![is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The groups in the database, by the group number in their names
set spare_insts [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spare_insts [$inst getName] $inst
  }
}
proc spare_fail {text} {
  incr ::spare_faults
  if {$::spare_faults <= 12} {
    fail $text
  }
}
set spare_faults 0

# The change's list of used spares: {name {master MASTER pins {PIN NET ...}}}
set used_spares [dict create]
set used_file ""
set used_seen [dict create]
if {[info exists ::env(DDM_USED_SPARES)] && $::env(DDM_USED_SPARES) ne ""} {
  set used_file [file normalize $::env(DDM_USED_SPARES)]
  if {![file isfile $used_file]} {
    error "check_placed: no list of used spares $used_file"
  }
  set channel [open $used_file r]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 3 || ![string match spare_* [lindex $words 0]]} {
      error "check_placed: $used_file line $number is not 'INSTANCE MASTER PIN=NET ...': $line"
    }
    set pins [dict create]
    foreach word [lrange $words 2 end] {
      if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.+)$} $word -> pin net]} {
        error "check_placed: $used_file line $number: '$word' is not PIN=NET"
      }
      dict set pins $pin $net
    }
    if {[dict exists $used_spares [lindex $words 0]]} {
      error "check_placed: $used_file names [lindex $words 0] twice"
    }
    dict set used_spares [lindex $words 0] [dict create master [lindex $words 1] pins $pins]
  }
  close $channel
}
# net names compared without DEF escapes
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
# The loads that a spare flip-flop's output reaches, through buffers and inverters,
# other than scan data pins (with scan_en held off, not read) and scan outputs.
proc spare_q_reads {net} {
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
      if {![string match {scan_out*} [$bterm getName]]} {
        lappend found "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        continue
      }
      if {[is_buffer $inst] || [is_scan_gate $inst $iterm]} {
        set out [$inst findITerm X]
        if {$out eq "NULL"} {
          set out [$inst findITerm Y]
        }
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
        continue
      }
      lappend found "[$inst getName]/$pin"
    }
  }
  return $found
}
set found_groups {}
dict for {name inst} $spare_insts {
  if {[regexp {^spare_(\d+)_ff$} $name -> index]} {
    lappend found_groups $index
  }
}
set found_groups [lsort -integer $found_groups]
if {[llength $found_groups] != [llength $grid]} {
  spare_fail "[llength $found_groups] spare groups, not the [llength $grid] points of the grid at pitch $pitch um"
}
set expected_names [dict create]
set pclk_groups 0
set tie_loads_max 0
set idle_ties {}
set ff_centres {}
for {set index 0} {$index < [llength $grid]} {incr index} {
  lassign [lindex $grid $index] gx gy domain orient
  if {$domain eq "pclk"} {
    incr pclk_groups
  }
  # cells in their order along the row, then the tie cells
  set x $gx
  set cells {}
  foreach {kind master_name} $target_spare_cells {
    lappend cells spare_${index}_$kind $master_name $x
    set x [expr {$x + [ddm_um [[master_of $master_name] getWidth]]}]
  }
  for {set k 0} {$k < $tie_count} {incr k} {
    lappend cells spare_tie_${index}_$k $target_spare_tie $x
    set x [expr {$x + $tie_w}]
  }
  set group_ties {}
  set off_point {}
  foreach {name master_name cx} $cells {
    dict set expected_names $name 1
    if {![dict exists $spare_insts $name]} {
      spare_fail "spare group $index lacks $name ($master_name)"
      continue
    }
    set inst [dict get $spare_insts $name]
    if {[[$inst getMaster] getName] ne $master_name} {
      spare_fail "$name is [[$inst getMaster] getName], not $master_name"
    }
    lassign [$inst getLocation] lx ly
    if {abs([ddm_um $lx] - $cx) > 0.001 || abs([ddm_um $ly] - $gy) > 0.001 || [$inst getOrient] ne $orient} {
      lappend off_point [format "%s at %.2f, %.2f um %s, not %.2f, %.2f um %s" \
        $name [ddm_um $lx] [ddm_um $ly] [$inst getOrient] $cx $gy $orient]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      spare_fail "$name is [$inst getPlacementStatus], not fixed (FIRM or LOCKED)"
    }
    if {[string match spare_tie_* $name]} {
      lappend group_ties $inst
    }
  }
  if {[llength $off_point]} {
    spare_fail "spare group $index is off its grid point: [llength $off_point] cells, e.g. [lindex $off_point 0]"
  }
  # tie cells: each drives spare inputs of its own group alone, at most the limit
  set tie_nets [dict create]
  foreach tie $group_ties {
    set out [$tie findITerm L_LO]
    set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    # A metal-only change that takes every input a tie cell held leaves the tie without
    # a net. That is accepted with the change's list of used spares alone, since every
    # unlisted spare must still sit on a tie of its group.
    if {$net eq "NULL"} {
      if {$used_file ne ""} {
        lappend idle_ties [$tie getName]
      } else {
        spare_fail "[$tie getName] drives no net"
      }
      continue
    }
    dict set tie_nets [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $out || ![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {![string match spare_${index}_* [[$iterm getInst] getName]]} {
        spare_fail "[$tie getName] drives [[$iterm getInst] getName], outside spare group $index"
      }
    }
    if {[llength [$net getBTerms]]} {
      spare_fail "[$tie getName] drives a port"
    }
    set tie_loads_max [expr {max($tie_loads_max, $loads)}]
    if {$loads > $target_tie_loads} {
      spare_fail "[$tie getName] drives $loads inputs, over $target_tie_loads"
    }
  }
  # logic: inputs on the group's ties, outputs open; the flip-flop: D on a tie, Q only
  # to scan data pins, clock from its domain's port through buffers alone, reset from
  # its domain's reset tree, scan enable from scan_en. A spare of the change's list must
  # instead be off its ties, with its listed pins on the listed nets; its flip-flop
  # keeps the clock, reset, scan enable and chain checks below.
  foreach {kind master_name} $target_spare_cells {
    set name spare_${index}_$kind
    if {![dict exists $spare_insts $name]} {
      continue
    }
    set inst [dict get $spare_insts $name]
    set listed [dict exists $used_spares $name]
    set unlisted [expr {$used_file eq "" ? "" : " and is not in the list of used spares"}]
    set off_tie 0
    set pins_of [dict create]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      dict set pins_of $pin [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$iterm isInputSignal] && ($kind ne "ff" || $pin eq "D")} {
        if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
          set off_tie 1
          if {!$listed} {
            spare_fail "$name/$pin is not on a tie cell of spare group $index$unlisted"
          }
        }
      } elseif {[$iterm isOutputSignal] && ($kind ne "ff" || $pin eq "Q_N")} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set off_tie 1
          if {!$listed} {
            spare_fail "$name/$pin drives [$net getName], not open$unlisted"
          }
        }
      } elseif {$kind eq "ff" && $pin eq "Q" && $net ne "NULL"} {
        set reads [spare_q_reads $net]
        if {[llength $reads]} {
          set off_tie 1
          if {!$listed} {
            spare_fail "$name/Q reaches [lindex $reads 0] ([llength $reads] loads), not only scan data pins$unlisted"
          }
        }
      }
    }
    if {$listed} {
      dict set used_seen $name 1
      set entry [dict get $used_spares $name]
      if {[dict get $entry master] ne [[$inst getMaster] getName]} {
        spare_fail "$name is listed as [dict get $entry master], but is [[$inst getMaster] getName]"
      }
      dict for {pin want} [dict get $entry pins] {
        if {![dict exists $pins_of $pin]} {
          spare_fail "$name has no pin $pin, which the list of used spares names"
        } elseif {[plain_name [dict get $pins_of $pin]] ne [plain_name $want]} {
          spare_fail "$name/$pin is on [expr {[dict get $pins_of $pin] eq "" ? "no net" : [dict get $pins_of $pin]}], not on $want as the list of used spares says"
        }
      }
      if {!$off_tie} {
        spare_fail "$name is listed as used but all its inputs are on its ties and its outputs open"
      }
    }
    if {$kind ne "ff"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [input_port $clock_net]}]
    if {$clock ne $domain} {
      set clock [expr {$clock eq "" ? "logic, a clock gate or nothing" : $clock}]
      spare_fail "$name is clocked from $clock, not from $domain through buffers alone"
    }
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {$reset_net eq "NULL" || ![on_reset_tree $reset_net [dict get $reset_roots $domain]]} {
      spare_fail "$name/RESET_B is not on the $domain reset tree (rst_tree_* from its synchronizer)"
    }
    set enable_net [[$inst findITerm SCE] getNet]
    if {$enable_net eq "NULL" || [input_port $enable_net] ne "scan_en"} {
      spare_fail "$name/SCE is not driven from scan_en"
    }
    if {![dict exists $on_chain $name]} {
      spare_fail "$name is on no scan chain"
    } elseif {[lindex $target_chains [expr {2 * [dict get $on_chain $name] + 1}]] ne $domain} {
      spare_fail "$name is on chain [dict get $on_chain $name], not on a $domain chain"
    }
    set box [$inst getBBox]
    lappend ff_centres [list [ddm_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ddm_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
dict for {name entry} $used_spares {
  if {![dict exists $used_seen $name]} {
    spare_fail "the list of used spares names $name, which is no cell of a spare group"
  }
}
set strays {}
dict for {name inst} $spare_insts {
  if {![dict exists $expected_names $name]} {
    lappend strays $name
  }
}
if {[llength $strays]} {
  spare_fail "[llength $strays] spare_* cells belong to no group of the grid, e.g. [lindex $strays 0]"
}
if {$pclk_groups < $target_pclk_groups} {
  spare_fail "$pclk_groups grid points in the APB area, under $target_pclk_groups"
}
if {$spare_faults > 12} {
  fail "[expr {$spare_faults - 12}] more spare faults"
}

# Reach: the distance from the centre of each placed standard cell to the centre of the
# nearest spare flip-flop. On a whole staggered grid no point lies farther than 5/8 of
# a pitch from a grid point (the centre of the circle through three neighbouring
# points); the core's edges and the points lost to keep-outs make the reach longer.
# The bound is the reach of the grid itself: the largest distance from any place on a
# row, where a cell can stand, to the nearest grid point's flip-flop centre, sampled
# every reach_step um, plus half a sample's diagonal. A group off its point, or missing,
# can show as a cell beyond it.
set reach_step 10.0
set reach_full [expr {5.0 * $pitch / 8}]
set ff_w [ddm_um [[master_of [lindex $target_spare_cells 1]] getWidth]]
set grid_centres [lmap point $grid {
  list [expr {[lindex $point 0] + $ff_w / 2}] [expr {[lindex $point 1] + $row_h / 2}]
}]
proc nearest {x y centres} {
  set best ""
  foreach centre $centres {
    lassign $centre fx fy
    set d2 [expr {($x - $fx) * ($x - $fx) + ($y - $fy) * ($y - $fy)}]
    if {$best eq "" || $d2 < $best} {
      set best $d2
    }
  }
  return [expr {$best eq "" ? "" : sqrt($best)}]
}
set reach_bound ""
if {[llength $grid_centres]} {
  # rows by their index from the core's south edge: their x spans
  set row_spans [dict create]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    dict lappend row_spans [expr {int(round(($ry0 - $core_y0) / $row_h))}] [list $rx0 $rx1]
  }
  set grid_reach 0.0
  for {set y [expr {$core_y0 + $reach_step / 2}]} {$y < $core_y1} {set y [expr {$y + $reach_step}]} {
    set spans [expr {[dict exists $row_spans [expr {int(floor(($y - $core_y0) / $row_h))}]] ? \
      [dict get $row_spans [expr {int(floor(($y - $core_y0) / $row_h))}]] : {}}]
    for {set x [expr {$core_x0 + $reach_step / 2}]} {$x < $core_x1} {set x [expr {$x + $reach_step}]} {
      foreach span $spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set grid_reach [expr {max($grid_reach, [nearest $x $y $grid_centres])}]
          break
        }
      }
    }
  }
  set reach_bound [expr {$grid_reach + $reach_step / sqrt(2.0)}]
}
set reach 0.0
set reach_cell ""
set beyond 0
set measured 0
if {[llength $ff_centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP} || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set cx [ddm_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [ddm_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [nearest $cx $cy $ff_centres]
    incr measured
    if {$distance > $reach_full} {
      incr beyond
    }
    if {$distance > $reach} {
      set reach $distance
      set reach_cell [$inst getName]
    }
  }
}
if {!$measured || $reach_bound eq ""} {
  fail "no spare flip-flop, no grid point or no placed cell: the reach of the spares cannot be measured"
  set reach_bound 0.0
} elseif {$reach > $reach_bound} {
  fail [format "cell %s lies %.1f um from the nearest spare flip-flop, over the grid's reach of %.1f um" $reach_cell $reach $reach_bound]
}

# Area
set spare_share [expr {100.0 * $spare_area / $cell_area}]
if {$spare_share > $target_spare_share} {
  fail [format "the spare cells take %.2f %% of the standard-cell area, over %.1f %%" $spare_share $target_spare_share]
}
set spare_summary [format "%d spare groups of %d cells and %d tie cells on the %.0f um grid (%d on pclk), a spare flip-flop within %.1f um of every cell (grid's reach %.1f um), spares %.2f %% of the cell area" \
  [llength $found_groups] [expr {[llength $target_spare_cells] / 2}] $tie_count $pitch $pclk_groups $reach $reach_bound $spare_share]
note [format "  spares: grid of %.0f um, clearance %.0f um, group %.2f um wide with %d tie cells for %d tied inputs: %d points, %d on pclk; %d groups found" \
  $pitch $clearance $group_w $tie_count $tied_inputs [llength $grid] $pclk_groups [llength $found_groups]]
note [format "  spares: most loads on a spare tie %d (limit %d); %.2f um2 of %.0f um2 of standard cells (%.2f %%, limit %.1f %%)" \
  $tie_loads_max $target_tie_loads $spare_area $cell_area $spare_share $target_spare_share]
note [format "  spares: farthest placed cell from a spare flip-flop %s at %.1f um; bound: the grid's reach over the rows %.1f um (sampled every %.0f um, with half a sample's diagonal); %d of %d cells beyond %.1f um, the reach of a whole staggered grid (5/8 pitch)" \
  $reach_cell $reach $reach_bound $reach_step $beyond $measured $reach_full]

# ---------------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------------
if {$used_file ne ""} {
  set ff_used [llength [lsearch -all -glob [dict keys $used_spares] *_ff]]
  append spare_summary [format "; the %d spare cells of %s used as listed (%d flip-flop%s), each off its ties with its listed pins on their nets, and every other spare tied and open" \
    [dict size $used_spares] [file tail $used_file] $ff_used [expr {$ff_used == 1 ? "" : "s"}]]
  if {[llength $idle_ties]} {
    append spare_summary "; [llength $idle_ties] tie cell[expr {[llength $idle_ties] == 1 ? "" : "s"}] left without a net, all [expr {[llength $idle_ties] == 1 ? "its" : "their"}] loads used ([join $idle_ties {, }])"
  }
  note "  used spares ($used_file): [join [lsort [dict keys $used_spares]] {, }]"
}
set label [expr {[info exists ::env(DDM_LABEL)] ? $::env(DDM_LABEL) : "placed"}]
if {[llength $failures]} {
  set first "FAIL $label: [join $failures {; }]"
} else {
  set first [format "PASS %s: core aspect %.3f, 6 macros as planned, keep-out %.0f um clear, %d ports on their edges, %d scan flip-flops on 9 chains, signals up to %s; %s" \
    $label $core_aspect $target_keepout [dict size $places] [dict size $on_chain] [top_layer [setting ddm_signal_layers]] $spare_summary]
}
set text "$first\n[join $lines \n]\n"
puts $text
if {[info exists ::env(DDM_RESULT)]} {
  ddm_write_file $::env(DDM_RESULT) $text
}
if {[llength $failures]} {
  exit 1
}
