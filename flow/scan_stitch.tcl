# -----------------------------------------------------------------------------
# flow/scan_stitch.tcl: first placement and scan chains by location
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 4_1_spares.odb]
set block [ddm_block]

ddm_step "scan_stitch: first global placement"
global_placement -density $ddm_place_density -skip_io

# Clock port of each flip-flop, through gates, buffers and inverters
proc ddm_net_driver {net} {
  # Driver pin or input port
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

proc ddm_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [ddm_net_driver $net]
    if {![llength $driver]} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    lassign $driver kind term
    if {$kind eq "bterm"} {
      return [$term getName]
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master [$inst getName]"
    }
  }
  error "scan_stitch: clock net [$net getName] is too deep"
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set port [ddm_clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from $port"
  }
  dict set domain [$inst getName] $port
}
ddm_step "scan_stitch: [llength $flops] scan flip-flops"

# Units: a flip-flop whose Q feeds only the D pin of one flip-flop of the same clock
# (a synchronizer's first stage) stays right ahead of it in its chain, so that it still
# feeds the second stage alone and no chain ends on a first stage.
set next [dict create]
set has_prev [dict create]
foreach inst $flops {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set load [lindex $loads 0]
  set follower [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$follower getMaster] getName]]} {
    continue
  }
  if {[dict get $domain [$inst getName]] ne [dict get $domain [$follower getName]]} {
    continue
  }
  if {[$follower getName] eq [$inst getName]} {
    continue
  }
  dict set next [$inst getName] $follower
  dict set has_prev [$follower getName] 1
}

proc ddm_place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units {x y {inst ...}} at their first flip-flop
set units [dict create clk {} pclk {}]
set paired 0
foreach inst $flops {
  if {[dict exists $has_prev [$inst getName]]} {
    continue
  }
  set members [list $inst]
  set current $inst
  while {[dict exists $next [$current getName]]} {
    set current [dict get $next [$current getName]]
    lappend members $current
  }
  if {[llength $members] > 1} {
    incr paired [llength $members]
  }
  lassign [ddm_place_of $inst] x y
  dict lappend units [dict get $domain [$inst getName]] [list $x $y $members]
}
# Loops of single links
set counted 0
dict for {clock list} $units {
  foreach unit $list {
    incr counted [llength [lindex $unit 2]]
  }
}
if {$counted != [llength $flops]} {
  error "scan_stitch: [expr {[llength $flops] - $counted}] flip-flops form a loop of single links"
}

# Chains: eight on clk and one on pclk, none crossing a clock. The scan ports are on
# the west edge, so each chain is a band of equal flip-flop count by y, out eastwards
# along its lower half and back westwards along its upper half.
proc ddm_unit_size {unit} {
  return [llength [lindex $unit 2]]
}

proc ddm_split_bands {units count} {
  set sorted [lsort -real -index 1 $units]
  set total 0
  foreach unit $sorted {
    incr total [ddm_unit_size $unit]
  }
  set bands {}
  set band {}
  set filled 0
  set index 0
  foreach unit $sorted {
    lappend band $unit
    incr filled [ddm_unit_size $unit]
    if {$index < $count - 1 && $filled >= ($index + 1) * $total / double($count)} {
      lappend bands $band
      set band {}
      incr index
    }
  }
  lappend bands $band
  while {[llength $bands] < $count} {
    lappend bands {}
  }
  return $bands
}

proc ddm_band_order {band} {
  # Out along the lower half, back along the upper
  set sorted [lsort -real -index 1 $band]
  set half [expr {[llength $sorted] / 2}]
  set lower [lsort -real -index 0 [lrange $sorted 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 0 [lrange $sorted $half end]]
  set order {}
  foreach unit [concat $lower $upper] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

set chains {}
foreach band [ddm_split_bands [dict get $units clk] $ddm_clk_chains] {
  lappend chains [list clk [ddm_band_order $band]]
}
foreach band [ddm_split_bands [dict get $units pclk] $ddm_pclk_chains] {
  lappend chains [list pclk [ddm_band_order $band]]
}

# Stitching: scan_in[k], each Q to the next SCD, the last Q through an AND gate with
# scan_en and a buffer to scan_out[k], in place of the RTL's constant. Outside scan
# shift the gate holds scan_out at 0: the chains end on registers without reset, whose
# unknown value would otherwise reach the port.
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc ddm_port_net {name} {
  set block [ddm_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc ddm_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ddm_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set report [format "%-6s %-5s %8s %12s  %s\n" chain clock flops "wire (um)" "first .. last"]
set order_text ""
for {set k 0} {$k < [llength $chains]} {incr k} {
  lassign [lindex $chains $k] clock members
  if {![llength $members]} {
    error "scan_stitch: chain $k on $clock has no flip-flop"
  }
  set source [ddm_port_net "scan_in\[$k\]"]
  set wire 0.0
  set previous ""
  foreach inst $members {
    [$inst findITerm SCD] connect $source
    if {$previous ne ""} {
      lassign [ddm_place_of $previous] x0 y0
      lassign [ddm_place_of $inst] x1 y1
      set wire [expr {$wire + [ddm_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    set source [ddm_output_net $inst]
    set previous $inst
    append order_text "$k [$inst getName]\n"
  }
  # Gate and port buffer in place of the tie cell
  set out [ddm_port_net "scan_out\[$k\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        error "scan_stitch: scan_out\[$k\] is driven by [$driver getName], not by a tie cell"
      }
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect [ddm_port_net scan_en]
  set gated [odb::dbNet_create $block "scan_out_gated_$k"]
  [$gate findITerm X] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buf_$k"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $out
  set pin_box [[lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0] getBBox]
  foreach inst [list $gate $buffer] {
    $inst setLocation [$pin_box xMin] [$pin_box yMin]
    $inst setPlacementStatus PLACED
  }
  append report [format "%-6d %-5s %8d %12.0f  %s .. %s\n" $k $clock [llength $members] $wire \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
append report "flip-flops in runs where each feeds only the next one (kept in order): $paired\n"

# Every scan input joined
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] has no scan input"
  }
}
global_connect

ddm_write_file [file join $report_dir scan_chains.txt] $report
ddm_write_file [file join $ddm_build scan_order.txt] $order_text
puts $report
ddm_save 5_scan_stitch
