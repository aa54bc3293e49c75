# -----------------------------------------------------------------------------
# flow/eco/metal.tcl: metal-only ECO mode on a routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco.tcl]

# Build folder of the change and the clk period it is timed at, from make; eco.tcl reads
# the start database and its parasitics
foreach name {DDM_METAL_VARIANT DDM_METAL_PERIOD} {
  if {![info exists ::env($name)]} {
    error "metal: $name is not set (mk/metal.mk sets it)"
  }
}
set metal_variant $::env(DDM_METAL_VARIANT)
set eco_folder [file join $ddm_build $metal_variant]
set eco_period $::env(DDM_METAL_PERIOD)
# The kit's diode cell is named because repair_antennas takes one; with -jumper_only it
# adds none.
set metal_diode sg13g2_antennanp

# Every instance: name -> {master x y orientation}. Fillers, tie cells, spares and
# macros count too: all of them are base layers.
proc metal_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ddm_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $snapshot
}

# Differences against a snapshot: added, removed, resized (other master), moved (other
# place or orientation)
proc metal_differences {start} {
  set found [dict create added {} removed {} resized {} moved {}]
  set now [metal_snapshot]
  dict for {name entry} $now {
    if {![dict exists $start $name]} {
      dict lappend found added $name
      continue
    }
    lassign [dict get $start $name] master x y orient
    lassign $entry master_now x_now y_now orient_now
    if {$master ne $master_now} {
      dict lappend found resized "$name ($master -> $master_now)"
    }
    if {$x != $x_now || $y != $y_now || $orient ne $orient_now} {
      dict lappend found moved $name
    }
  }
  dict for {name entry} $start {
    if {![dict exists $now $name]} {
      dict lappend found removed $name
    }
  }
  return $found
}

# The refusal: an error, so that the script ends before anything is written, if any
# instance differs from the start
proc metal_refuse_cell_changes {start label} {
  set found [metal_differences $start]
  set lines {}
  foreach kind {added removed resized moved} {
    set names [dict get $found $kind]
    if {[llength $names]} {
      lappend lines "[llength $names] $kind ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
    }
  }
  if {[llength $lines]} {
    error "metal: refused after $label: a metal-only change adds, removes, resizes and moves no cell, and this one has [join $lines {; }]; no database written"
  }
  ddm_step "metal: after $label every one of [dict size $start] instances has its start master, place and orientation"
}

# Spares: instances named spare_* other than their tie cells. A spare gate is free while
# every signal input is on a spare tie net and no output drives a net; a spare
# flip-flop by the rule of metal_is_free_spare_flop.
proc metal_is_spare {inst} {
  set name [$inst getName]
  return [expr {[string match spare_* $name] && ![string match spare_tie_* $name]}]
}

proc metal_is_free_spare {inst} {
  if {![metal_is_spare $inst]} {
    return 0
  }
  if {[ddm_is_flop [$inst getMaster]]} {
    return [metal_is_free_spare_flop $inst]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && ![ddm_is_flop [$inst getMaster]]} {
      if {$net eq "NULL" || ![string match spare_tie_*_net [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Scan data loads of a net: the SCD pins of flip-flops ("INST/SCD") and the output
# ports ("port NAME") that it reaches; and the other loads, as a second list
proc metal_scan_loads {net} {
  set scan {}
  set other {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] eq "SCD" && [ddm_is_flop [[$iterm getInst] getMaster]]} {
      lappend scan $name
    } else {
      lappend other $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend scan "port [$bterm getName]"
    } else {
      lappend other "port [$bterm getName]"
    }
  }
  return [list [lsort $scan] [lsort $other]]
}

# A spare flip-flop (DR-20) is free when its D is on its group's tie net, its Q reaches
# the next scan data pin alone (the SCD of the next flip-flop of its chain, or a
# scan_out port) and its other outputs drive no net. CLK, RESET_B, SCE and SCD are
# connected by the flow (clock tree, reset tree, scan enable, chain) and stay so.
proc metal_is_free_spare_flop {inst} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL" || ![string match spare_tie_*_net [[$d getNet] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [metal_scan_loads $net] scan other
    if {[llength $other]} {
      return 0
    }
    if {[[$iterm getMTerm] getName] eq "Q"} {
      if {[llength $scan] != 1} {
        return 0
      }
    } elseif {[llength $scan]} {
      return 0
    }
  }
  return 1
}

# The connections of a spare flip-flop that a metal-only change keeps (DR-20): the nets
# of CLK, RESET_B, SCE and SCD, and its scan link, the scan data pin that its Q reaches
# (the next SCD or scan_out port)
proc metal_flop_links {inst} {
  set links [dict create]
  foreach pin {CLK RESET_B SCE SCD} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    dict set links $pin $net
  }
  set q [$inst findITerm Q]
  set link {}
  if {$q ne "NULL" && [$q getNet] ne "NULL"} {
    set link [lindex [metal_scan_loads [$q getNet]] 0]
  }
  dict set links link $link
  return $links
}

# Links of every spare flip-flop: name -> links
proc metal_flop_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ddm_block] getInsts] {
    if {[metal_is_spare $inst] && [ddm_is_flop [$inst getMaster]]} {
      dict set snapshot [$inst getName] [metal_flop_links $inst]
    }
  }
  return $snapshot
}

# The refusal for spare flip-flops: an error, no database, if any spare flip-flop's
# CLK, RESET_B, SCE or SCD net or its scan link differs from the start. Returns the
# number of spare flip-flops checked.
proc metal_refuse_flop_link_changes {start label} {
  set lines {}
  dict for {name links} $start {
    set inst [[ddm_block] findInst $name]
    if {$inst eq "NULL"} {
      lappend lines "$name is gone"
      continue
    }
    set now [metal_flop_links $inst]
    foreach key {CLK RESET_B SCE SCD link} {
      if {[dict get $links $key] ne [dict get $now $key]} {
        set what [expr {$key eq "link" ? "scan link (Q to the next scan data pin)" : $key}]
        lappend lines "$name $what: [list [dict get $links $key]] -> [list [dict get $now $key]]"
      }
    }
  }
  if {[llength $lines]} {
    error "metal: refused after $label: a spare flip-flop taken by a metal-only change moves D alone, and this change moved [join $lines {; }]; no database written"
  }
  ddm_step "metal: after $label every one of [dict size $start] spare flip-flops keeps its CLK, RESET_B, SCE and SCD nets and its scan link"
  return [dict size $start]
}

# Free spares of a master, nearest first to a point {x y} in database units:
# {distance_um inst} pairs
proc metal_free_spares {master_name x y} {
  set found {}
  foreach inst [[ddm_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || ![metal_is_free_spare $inst]} {
      continue
    }
    lassign [eco_inst_centre $inst] sx sy
    lappend found [list [ddm_um [expr {abs($sx - $x) + abs($sy - $y)}]] $inst]
  }
  return [lsort -real -index 0 $found]
}

# Connection change on a held instance or net: the hold is lifted for the change and
# put back
proc metal_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_held 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
  }
  $inst setDoNotTouch $held
}

# A spare taken into use: its inputs leave their tie nets. A tie net left with no load
# loses its wire and is removed; its tie cell stays in place with its output open, as
# a base-layer cell. Returns the tie nets that keep loads (to be routed again) and the
# names of those removed.
proc metal_take_spare {inst} {
  if {![metal_is_free_spare $inst]} {
    error "metal: [$inst getName] is no free spare"
  }
  set ties [dict create]
  set flop [ddm_is_flop [$inst getMaster]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    # A spare flip-flop leaves its tie by D alone (DR-20)
    if {$flop && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_tie_*_net [$net getName]]} {
      continue
    }
    dict set ties [$net getName] $net
    metal_connect $iterm NULL
  }
  set kept {}
  set removed {}
  dict for {name net} $ties {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend kept $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      metal_connect $iterm NULL
    }
    odb::dbNet_destroy $net
    lappend removed $name
  }
  return [dict create kept $kept removed $removed]
}

# Master of the same function one size up, or "" (sg13g2_NAME_N)
proc metal_larger_master {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> stem size]} {
    return ""
  }
  set larger ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" [$master getName] -> other] && $other > $size} {
        if {$larger eq "" || $other < [lindex $larger 1]} {
          set larger [list [$master getName] $other]
        }
      }
    }
  }
  return [lindex $larger 0]
}

# A weak driver: drive strength 1, or a cell of which the kit has no larger size
proc metal_is_weak {master_name} {
  return [expr {[string match *_1 $master_name] || [metal_larger_master $master_name] eq ""}]
}

# Routed length of a net's wire in um
proc metal_wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [ddm_um [$wire getLength]]
}

# A pin on an SRAM macro among a net's pins
proc metal_net_has_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# SRAM read paths through a pin: paths from a macro's output that pass it, at any slack
proc metal_sram_read_paths {pin} {
  set found 0
  foreach path [find_timing_paths -path_delay max -through $pin -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      set inst [[ddm_block] findInst [get_full_name [get_property $start instance]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        incr found
      }
    }
  }
  return $found
}

# Long nets of weak drivers on the setup paths under MARGIN, away from the SRAM read
# paths. On the worst path of each setup end under the margin, every output pin of a
# standard cell whose master is weak and whose net's routed wire is longer than SPAN_UM
# is a candidate, unless the path starts at an SRAM macro, the net has a macro pin, or
# an SRAM read path passes the driver. Each candidate: a dict of driver, pin, master,
# net, wire and span in um, loads, the driver's stage delay on the path, path slack,
# startpoint and endpoint.
proc metal_long_net_candidates {margin span_um} {
  set block [ddm_block]
  set candidates {}
  set seen [dict create]
  foreach end [eco_setup_ends $margin] {
    lassign $end slack end_name
    set path [lindex [find_timing_paths -path_delay max -to [get_pins [eco_exact $end_name]]] 0]
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    if {![get_property $start is_port]} {
      set start_inst [$block findInst [get_full_name [get_property $start instance]]]
      if {$start_inst ne "NULL" && [[$start_inst getMaster] isBlock]} {
        ddm_step "metal: the path to $end_name starts at an SRAM macro ($start_name): left out"
        continue
      }
    }
    set last_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set stage [expr {$last_arrival eq "" ? 0.0 : $arrival - $last_arrival}]
      set last_arrival $arrival
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [metal_is_spare $inst]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      set pin_name [get_full_name $pin]
      set net [[$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]] getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set wire [metal_wire_um $net]
      if {![metal_is_weak $master_name] || $wire <= $span_um} {
        continue
      }
      if {[metal_net_has_macro $net]} {
        ddm_step "metal: $pin_name drives an SRAM pin: left out"
        continue
      }
      set reads [metal_sram_read_paths $pin]
      if {$reads} {
        ddm_step "metal: $reads SRAM read paths pass $pin_name: left out"
        continue
      }
      lappend candidates [dict create driver [$inst getName] pin $pin_name master $master_name \
        net [$net getName] wire $wire span [eco_net_span_um $net] loads [expr {[llength [$net getITerms]] - 1}] \
        delay $stage slack $slack start $start_name end $end_name]
    }
  }
  return $candidates
}

# A spare buffer as a repeater on NET: its input joins the net, and the loads nearer
# to the spare than to the driver move to a new net that the spare drives. Returns the
# edit's dict (lines, nets, rewired) and the moved loads.
proc metal_repeater {net spare} {
  set block [ddm_block]
  set driver [eco_net_driver $net]
  if {$driver eq "NULL"} {
    error "metal: net [$net getName] has no driving cell"
  }
  lassign [eco_inst_centre [$driver getInst]] dx dy
  lassign [eco_inst_centre $spare] sx sy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [eco_inst_centre [$iterm getInst]] lx ly
    if {abs($lx - $sx) + abs($ly - $sy) < abs($lx - $dx) + abs($ly - $dy)} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    error "metal: no load of [$net getName] lies nearer to [$spare getName] than to its driver"
  }
  set ties [metal_take_spare $spare]
  set input [eco_single_input $spare]
  set output ""
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set new_name "[$spare getName]_net"
  if {[$block findNet $new_name] ne "NULL"} {
    error "metal: a net $new_name exists already"
  }
  set new_net [odb::dbNet_create $block $new_name]
  metal_connect $input $net
  metal_connect $output $new_net
  set moved {}
  foreach iterm $far {
    metal_connect $iterm $new_net
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set rewired [concat [list [$spare getName] [[$driver getInst] getName]] [lmap iterm $far {[$iterm getInst] getName}]]
  set line [format "repeater %s (%s) on %s of %s: input on %s, %d far loads (%s) on the new net %s; spare ties %s%s" \
    [$spare getName] [[$spare getMaster] getName] [$net getName] [[$driver getInst] getName] [$net getName] \
    [llength $moved] [join $moved {, }] $new_name \
    [expr {[llength [dict get $ties kept]] ? "routed again: [join [dict get $ties kept] {, }]" : "routed again: none"}] \
    [expr {[llength [dict get $ties removed]] ? "; left with no load and removed: [join [dict get $ties removed] {, }]" : ""}]]
  ddm_step "metal: $line"
  return [dict create lines [list $line] nets [concat [list [$net getName] $new_name] [dict get $ties kept]] rewired $rewired]
}

# Output pin (dbITerm) of a one-output cell
proc metal_single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    error "metal: [$inst getName] has [llength $outputs] outputs, not one"
  }
  return [lindex $outputs 0]
}

# A chain of spare cells between NET's driver and all of its loads: the driver keeps
# NET, which now reaches the first cell of the chain alone; each cell drives a new net
# to the next, and the last drives every former load. The chain holds one-input cells
# only (buffers and inverters), with an even number of inverters, so that it passes
# the value unchanged. Returns the edit's dict (lines, nets, rewired).
proc metal_insert_chain {net chain} {
  set block [ddm_block]
  set driver [eco_net_driver $net]
  if {$driver eq "NULL"} {
    error "metal: net [$net getName] has no driving cell"
  }
  set inverters 0
  foreach inst $chain {
    if {![metal_is_free_spare $inst]} {
      error "metal: [$inst getName] is no free spare"
    }
    set cells [get_lib_cells [[$inst getMaster] getName]]
    if {[get_property [lindex $cells 0] is_inverter]} {
      incr inverters
    } elseif {![get_property [lindex $cells 0] is_buffer]} {
      error "metal: [$inst getName] is neither a buffer nor an inverter"
    }
  }
  if {$inverters % 2} {
    error "metal: the chain [join [lmap inst $chain {$inst getName}] {, }] inverts"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set nets [list [$net getName]]
  set tie_lines {}
  foreach inst $chain {
    set ties [metal_take_spare $inst]
    lappend nets {*}[dict get $ties kept]
    lappend tie_lines {*}[dict get $ties removed]
  }
  # Driver's net to the first cell, then cell by cell
  set from $net
  foreach inst $chain {
    metal_connect [eco_single_input $inst] $from
    set name "[$inst getName]_net"
    if {[$block findNet $name] ne "NULL"} {
      error "metal: a net $name exists already"
    }
    set from [odb::dbNet_create $block $name]
    metal_connect [metal_single_output $inst] $from
    lappend nets $name
  }
  foreach iterm $loads {
    metal_connect $iterm $from
  }
  set names [lmap inst $chain {$inst getName}]
  set line [format "chain %s between %s (%s) and its %d loads (%s), now on %s%s" \
    [join $names { -> }] [[$driver getInst] getName] [$net getName] [llength $loads] \
    [join [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }] \
    [$from getName] [expr {[llength $tie_lines] ? "; spare ties left with no load and removed: [join $tie_lines {, }]" : ""}]]
  ddm_step "metal: $line"
  set rewired [concat $names [list [[$driver getInst] getName]] [lmap iterm $loads {[$iterm getInst] getName}]]
  return [dict create lines [list $line] nets [lsort -unique $nets] rewired $rewired]
}

# Hold ends under MARGIN at the fast corner and, for each, the net where a delay goes:
# on the end's worst hold path, the first net, counted from the start, whose driver is
# a standard cell with every setup path through it at least GUARD ns of slack. A delay
# there reaches that end and spares the paths whose setup is short. Returns a dict:
# net name -> {ends {END SLACK ...} pin DRIVER_PIN setup SLACK}; ends with no such net
# under the key "".
proc metal_hold_nets {margin guard} {
  set block [ddm_block]
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set chosen ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [ddm_is_flop [$inst getMaster]] || [$inst isDoNotTouch]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $guard} {
        continue
      }
      set pin_name [get_full_name $pin]
      set net [[$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]] getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} {
        continue
      }
      set chosen [list [$net getName] $pin_name $setup]
      break
    }
    if {$chosen eq ""} {
      dict lappend found "" $end $slack
      continue
    }
    lassign $chosen net_name pin_name setup
    if {![dict exists $found $net_name]} {
      dict set found $net_name [dict create ends {} pin $pin_name setup $setup]
    }
    dict with found $net_name {
      lappend ends $end $slack
    }
  }
  return $found
}

# The nearest spare group (to a point in database units) whose cells of the given
# kinds (spare_G_KIND) are all free: the list of those instances, in the kinds' order
proc metal_free_group {kinds x y} {
  set block [ddm_block]
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_[a-z]+[0-9]*$} [$inst getName] -> group] || [$inst getName] ne "spare_${group}_[lindex $kinds 0]"} {
      continue
    }
    set cells {}
    foreach kind $kinds {
      set cell [$block findInst spare_${group}_$kind]
      if {$cell eq "NULL" || ![metal_is_free_spare $cell]} {
        set cells {}
        break
      }
      lappend cells $cell
    }
    if {![llength $cells]} {
      continue
    }
    lassign [eco_inst_centre $inst] sx sy
    set distance [ddm_um [expr {abs($sx - $x) + abs($sy - $y)}]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cells]
    }
  }
  if {$best eq ""} {
    error "metal: no spare group with free [join $kinds {, }]"
  }
  return $best
}

# Changed nets routed again: their wires destroyed, the incremental global route closed,
# detailed route with antennas cured by metal bridges alone; then repair_antennas
# -jumper_only and the route again while check_antennas finds violations
proc metal_route {touched} {
  global eco_folder metal_diode ddm_antenna_rounds
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  ddm_step "metal: [dict size $touched] nets to route again: [join [dict keys $touched] {, }]"
  global_route -end_incremental
  set drc [file join $eco_folder reports drc.rpt]
  file mkdir [file dirname $drc]
  detailed_route -bridge_antennas -output_drc $drc -verbose 1
  set antennas [check_antennas -report_file [file join $eco_folder reports antenna.rpt]]
  set rounds 0
  while {$antennas > 0 && $rounds < $ddm_antenna_rounds} {
    incr rounds
    ddm_step "metal: $antennas antenna violations, bridge repair round $rounds"
    repair_antennas $metal_diode -jumper_only
    detailed_route -bridge_antennas -output_drc $drc -verbose 1
    set antennas [check_antennas -report_file [file join $eco_folder reports antenna.rpt]]
  }
  return [dict create antennas $antennas rounds $rounds]
}

# Database and DEF of the change, as NAME.odb and NAME.def and as final.odb and
# final.def; each DEF's first line names the script and the start
proc metal_save {name script start_odb} {
  global eco_folder eco_period metal_variant
  file mkdir $eco_folder
  set header "# ddm, metal-only change $metal_variant $name (timed at $eco_period ns): written by [eco_relative $script] from [eco_relative $start_odb]\n"
  foreach stem [list $name final] {
    set odb [file join $eco_folder $stem.odb]
    set def [file join $eco_folder $stem.def]
    write_db $odb.tmp
    write_def $def.body
    set out [open $def.tmp w]
    puts -nonewline $out $header
    set in [open $def.body r]
    fcopy $in $out
    close $in
    close $out
    file delete $def.body
    file rename -force $def.tmp $def
    file rename -force $odb.tmp $odb
    ddm_step "metal: saved $odb and $stem.def"
  }
}

# One metal-only change: NAME (its report NAME.txt), its SCRIPT and its edit procedures
# in their order. Each edit returns a dict of lines (its report's lines), nets (nets
# whose pins it changed) and rewired (instances whose connections it changed).
proc metal_round {name script edits} {
  global eco_folder eco_period ddm_layer_adjustments ddm_rcx_rules metal_variant
  foreach variable {DDM_ECO_START DDM_ECO_PARASITICS} {
    if {![info exists ::env($variable)]} {
      error "metal: $variable is not set (mk/metal.mk sets it)"
    }
  }
  set start_odb [file normalize $::env(DDM_ECO_START)]
  set spef_dir [file normalize $::env(DDM_ECO_PARASITICS)]
  set report [file join $eco_folder $name.txt]
  foreach stem [list $name.odb $name.def final.odb final.def final.gds] {
    file delete -force [file join $eco_folder $stem]
  }
  file delete -force $report

  eco_load $start_odb $spef_dir
  foreach {layer share} $ddm_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  set before [eco_slacks]
  ddm_step "metal: $name before: [eco_slack_text $before]"
  set start [metal_snapshot]
  set flops_start [metal_flop_snapshot]

  # Edits inside one incremental global route
  global_route -start_incremental
  set edit_lines {}
  set edit_nets {}
  set rewired {}
  foreach edit $edits {
    set result [$edit]
    lappend edit_lines {*}[dict get $result lines]
    lappend edit_nets {*}[dict get $result nets]
    lappend rewired {*}[dict get $result rewired]
  }
  metal_refuse_cell_changes $start "the edits"
  metal_refuse_flop_link_changes $flops_start "the edits"

  # Routing of the changed nets and the layout checks; no placement, no fill
  set touched [eco_touched_nets [dict create added {} resized {} moved {}] {} [lsort -unique $edit_nets]]
  set route_result [metal_route $touched]
  set finish [eco_finish 0]
  set failures [dict get $finish failures]
  metal_refuse_cell_changes $start "the routing"
  metal_refuse_flop_link_changes $flops_start "the routing"

  set text "Metal-only change $name of ddm ($metal_variant), timed at $eco_period ns\n"
  append text "script: [eco_relative $script]\n"
  append text "start database: [eco_relative $start_odb]\n"
  append text "parasitics: sign-off's extraction of the start database, [eco_relative $spef_dir]\n\n"
  append text "Timing of the start database with those parasitics:\n  [eco_slack_text $before]\n\n"
  append text "Edits:\n"
  foreach line $edit_lines {
    append text "  $line\n"
  }
  append text "\nInstances against the start: all [dict size $start] (fillers, tie cells, spares and macros included) with the same master, place and orientation; none added or removed\n"
  append text "Spare flip-flops against the start: all [dict size $flops_start] with the same CLK, RESET_B, SCE and SCD nets and scan link (DR-20)\n"
  append text "Rewired (master and place kept, connections changed): [join [lsort -unique $rewired] {, }]\n"
  append text "\nRouting: [dict size $touched] nets routed again ([join [lsort [dict keys $touched]] {, }]); antennas cured by metal bridges alone, [dict get $route_result rounds] bridge repair rounds, no diode; "
  append text "[dict get $finish markers] routing markers, [dict get $finish faults] wiring faults, [dict get $finish antennas] antenna violations\n"
  foreach failure $failures {
    puts "metal: FAIL $failure"
  }
  if {[llength $failures]} {
    append text "\nFAIL: [join $failures {; }]\n"
    ddm_write_file $report $text
    error "metal: $name: [llength $failures] failures"
  }

  # Database, written before any extraction, which would drop the router's patches
  metal_save $name $script $start_odb

  # The round's own estimate: wires extracted with the kit's nominal rules
  set_extraction_rules_file $ddm_rcx_rules
  ddm_extract_for_timing $ddm_rcx_rules
  set after [eco_slacks]
  set hold_check [eco_check_hold_changed [dict create added {} resized {} moved {}] $rewired]
  append text "\nTiming after the change, wires extracted by the script with the kit's rules (an estimate; sign-off's figures count):\n  [eco_slack_text $after]\n"
  append text "  hold on the pins of the rewired instances: [dict get $hold_check text]\n"
  ddm_write_file $report $text
  puts $text
  return [dict create before $before after $after hold $hold_check touched [lsort [dict keys $touched]] \
    rewired [lsort -unique $rewired] instances [dict size $start] spare_flops [dict size $flops_start]]
}
