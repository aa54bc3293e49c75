# -----------------------------------------------------------------------------
# flow/reset_trees.tcl: reset distribution of a routed revision at each corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set reset_script [file normalize [info script]]
set reset_corners {slow typ fast}
set reset_corner_names [dict create slow "slow (1.08 V, 125 C)" typ "typical (1.2 V, 25 C)" fast "fast (1.32 V, -40 C)"]
set reset_spef_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

proc reset_fail {text} {
  puts stderr "reset_trees: $text"
  exit 1
}

# Names as the report gives them: relative to the repository, with the build folder
# (a link to a folder elsewhere, which file normalize follows) as build/
proc reset_relative {path} {
  global ddm_root
  set path [file normalize $path]
  set build [file dirname [file normalize [file join $ddm_root build _]]]
  foreach {root name} [list $build build $ddm_root {}] {
    if {[string first "$root/" $path] == 0} {
      return [string trimleft "$name/[string range $path [expr {[string length $root] + 1}] end]" /]
    }
  }
  return $path
}

# -----------------------------------------------------------------------------
# Inputs, checked by this session and by each corner's
# -----------------------------------------------------------------------------
foreach name {DDM_DATABASE DDM_SPEF_DIR DDM_CLK_PERIOD DDM_REPORT DDM_LABEL} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    reset_fail "$name is not set"
  }
}
set database [file normalize $::env(DDM_DATABASE)]
set spef_dir [file normalize $::env(DDM_SPEF_DIR)]
set period $::env(DDM_CLK_PERIOD)
set report [file normalize $::env(DDM_REPORT)]
set label $::env(DDM_LABEL)
set summary [expr {[info exists ::env(DDM_SUMMARY)] ? [file normalize $::env(DDM_SUMMARY)] : ""}]
# An old report goes first, so that a failure leaves none behind.
if {![info exists ::env(DDM_RESET_CORNER)]} {
  file delete -force $report
  if {$summary ne ""} {
    file delete -force $summary
  }
}
if {![file isfile $database]} {
  reset_fail "no database [reset_relative $database]"
}
if {![file isdirectory $spef_dir]} {
  reset_fail "no parasitics folder [reset_relative $spef_dir]"
}
foreach corner $reset_corners {
  set spef [file join $spef_dir [dict get $reset_spef_names $corner].spef]
  if {![file isfile $spef] || [file size $spef] == 0} {
    reset_fail "no parasitics of the [dict get $reset_corner_names $corner] corner: [reset_relative $spef] is missing or empty"
  }
}
if {![string is double -strict $period] || $period <= 0} {
  reset_fail "DDM_CLK_PERIOD '$period' is no period in ns"
}

# Figures
proc reset_ns {value} {
  return [format %.3f $value]
}
proc reset_slack {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format %+.3f $value]
}
proc reset_mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
}
# {value count ...} in rising order of value
proc reset_histogram {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set sorted {}
  foreach value [lsort -integer [dict keys $counts]] {
    lappend sorted $value [dict get $counts $value]
  }
  return $sorted
}
# Counts by key, largest first
proc reset_counts_text {counts} {
  set pairs {}
  dict for {key count} $counts {
    lappend pairs [list $key $count]
  }
  set words {}
  foreach pair [lsort -integer -decreasing -index 1 [lsort -index 0 $pairs]] {
    lappend words "[lindex $pair 0] [lindex $pair 1]"
  }
  return [join $words ", "]
}

# A name as the timer prints it, without the database's escapes
proc reset_name {name} {
  return [string map {\\ {}} $name]
}

# =============================================================================
# One corner (DDM_RESET_CORNER set by the first session)
# =============================================================================
if {[info exists ::env(DDM_RESET_CORNER)]} {
  set corner $::env(DDM_RESET_CORNER)
  if {![dict exists $reset_corner_names $corner]} {
    reset_fail "no corner $corner (slow, typ or fast)"
  }
  if {![info exists ::env(DDM_RESET_DATA)]} {
    reset_fail "DDM_RESET_DATA is not set"
  }
  set data_file $::env(DDM_RESET_DATA)
  file delete -force $data_file
  set spef [file join $spef_dir [dict get $reset_spef_names $corner].spef]

  # ---------------------------------------------------------------------------
  # Views, layout, parasitics and the functional constraints of this corner. The
  # SPEF is read before the SDC, so that the test ports' mean clock arrivals see
  # the extracted wires, and again after it, so that the SDC's port loads reach
  # every net's reduced model, as sign-off reads them.
  # ---------------------------------------------------------------------------
  ddm_read_views [list $corner]
  read_db $database
  set block [ddm_block]
  read_spef -corner $corner $spef
  ddm_read_constraints 1
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $spef
  set ::sta_recovery_removal_checks_enabled 1
  set analysis [sta::operating_condition_analysis_type]

  set clk_period [get_property [get_clocks clk] period]
  if {abs($clk_period - $period) > 1e-4} {
    reset_fail "clk has a period of $clk_period ns after the SDC, not DDM_CLK_PERIOD = $period ns"
  }
  set pclk_period [get_property [get_clocks pclk] period]

  # ---------------------------------------------------------------------------
  # The SPEF must annotate every loaded net of the database: a SPEF of another
  # layout would time other wires.
  # ---------------------------------------------------------------------------
  if {[catch {exec grep -c {^\*D_NET } $spef} spef_nets]} {
    set spef_nets 0
  }
  set loaded_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend loaded_nets $net
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
    reset_fail "cannot read the timer's report of the parasitic annotation"
  }
  set listed [dict create]
  foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne "" && ![string match "Found *" $name]} {
      dict set listed $name 1
    }
  }
  set unannotated {}
  foreach net $loaded_nets {
    set names [lmap iterm [$net getITerms] {$iterm getName}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    foreach name $names {
      if {[dict exists $listed [string map {\\ {}} $name]]} {
        lappend unannotated [$net getName]
        break
      }
    }
  }
  if {$spef_nets < [llength $loaded_nets] || [llength $unannotated]} {
    reset_fail [format "%s holds %d nets and leaves %d of the %d loaded nets of %s without parasitics (such as %s): it is not this layout's extraction" \
      [reset_relative $spef] $spef_nets [llength $unannotated] [llength $loaded_nets] [reset_relative $database] \
      [join [lrange $unannotated 0 2] {, }]]
  }

  # ---------------------------------------------------------------------------
  # Asynchronous pins by Liberty: the pins that recovery and removal checks end at,
  # with the clock pin that they are checked against.
  # ---------------------------------------------------------------------------
  set async_ports [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  foreach master [dict keys $masters] {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
      continue
    }
    foreach arcs [$lib_cell timing_arc_sets] {
      if {[$arcs from] eq "NULL" || [$arcs role] ni {recovery removal}} {
        continue
      }
      dict set async_ports $master [[$arcs to] bus_name] [[$arcs from] bus_name]
    }
  }
  if {![dict size $async_ports]} {
    reset_fail "no cell of [reset_relative $database] has an asynchronous pin with recovery and removal checks"
  }

  proc reset_is_async {iterm} {
    global async_ports
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[dict exists $async_ports $master] && [dict exists [dict get $async_ports $master] [[$iterm getMTerm] getName]]}]
  }
  # Cells that pass the reset on: buffers, inverters, delay cells and multiplexers
  proc reset_cell_kind {master} {
    if {[regexp {^sg13g2_inv_} $master]} {
      return inverter
    }
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} {
      return buffer
    }
    if {[regexp {^sg13g2_mux2_} $master]} {
      return multiplexer
    }
    return ""
  }
  # The input that a multiplexer passes under the case analysis of the mode, or ""
  proc reset_selected_input {inst} {
    set select [$inst findITerm S]
    if {$select eq "NULL"} {
      return ""
    }
    switch -- [sta::pin_sim_logic_value [sta::db_to_sta_pin $select]] {
      0 {return A0}
      1 {return A1}
    }
    return ""
  }
  proc reset_output {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
    return ""
  }
  proc reset_constant {iterm} {
    return [expr {[sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]] in {0 1}}]
  }

  # Source of a net through the cells that pass the reset on:
  # {register|port|logic|undriven NAME NET}
  set sources [dict create]
  proc reset_source {net} {
    global sources
    set start [$net getName]
    if {[dict exists $sources $start]} {
      return [dict get $sources $start]
    }
    set found ""
    for {set step 0} {$step < 1000 && $found eq ""} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set found [list port [$bterm getName] $net]
          }
        }
        if {$found eq ""} {
          set found [list undriven [$net getName] $net]
        }
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set kind [reset_cell_kind $master]
      set input ""
      if {$kind in {buffer inverter}} {
        set input [$inst findITerm A]
      } elseif {$kind eq "multiplexer" && [reset_selected_input $inst] ne ""} {
        set input [$inst findITerm [reset_selected_input $inst]]
      }
      if {$input ne "" && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        continue
      }
      if {[ddm_is_flop [$inst getMaster]]} {
        set found [list register [$inst getName] $net]
      } else {
        set found [list logic [$inst getName] $net]
      }
    }
    if {$found eq ""} {
      reset_fail "the source of net $start is not found within 1000 cells"
    }
    dict set sources $start $found
    return $found
  }

  # Every asynchronous pin, by its source: traced back through buffers, inverters and
  # the selected input of each multiplexer, the registers so found are the roots
  set constant_pins 0
  set raw_pins [dict create]
  set root_pins [dict create]
  set async_total 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $async_ports $master]} {
      continue
    }
    foreach port [dict keys [dict get $async_ports $master]] {
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr async_total
      if {[reset_constant $iterm]} {
        incr constant_pins
        continue
      }
      lassign [reset_source [$iterm getNet]] kind name net
      switch -- $kind {
        port {
          dict lappend raw_pins $name $iterm
        }
        register - logic {
          dict lappend root_pins [$net getName] [$iterm getName]
        }
        default {
          reset_fail "[$iterm getName] is driven by nothing (net [$net getName])"
        }
      }
    }
  }
  if {![dict size $root_pins]} {
    reset_fail "no reset tree: no asynchronous pin of [reset_relative $database] is reached from a register or logic ($async_total pins, $constant_pins constant)"
  }

  # Clock of a register's clock pin, by the timer
  proc reset_clock_of {inst port} {
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL"} {
      return "none"
    }
    set clocks [lmap clock [get_property [sta::db_to_sta_pin $iterm] clocks] {get_name $clock}]
    if {![llength $clocks]} {
      return "none"
    }
    return [join [lsort $clocks] +]
  }
  proc reset_clock_port {inst} {
    global async_ports
    set master [[$inst getMaster] getName]
    if {[dict exists $async_ports $master]} {
      return [lindex [dict values [dict get $async_ports $master]] 0]
    }
    return CLK
  }

  # ---------------------------------------------------------------------------
  # Trees: forward from each root through the cells that pass the reset on
  # ---------------------------------------------------------------------------
  # A tree: root_net, root_inst, root_kind; cells {name {level parent input_pin
  # output_pin kind master output_net}}; sinks {pin_name {level parent kind iterm}};
  # others {pin_name master}: loads that are no asynchronous or SRAM pin; below
  # {cell sinks}. The level of a sink is its depth, the cells between it and the root.
  set trees {}
  set roots {}
  foreach root_name [dict keys $root_pins] {
    lappend roots [list [lindex [reset_source [$block findNet $root_name]] 1] $root_name]
  }
  foreach root_name [lmap root [lsort -index 0 $roots] {lindex $root 1}] {
    set root_net [$block findNet $root_name]
    lassign [reset_source $root_net] root_kind root_inst_name
    set root_inst [$block findInst $root_inst_name]
    set cells [dict create]
    set sinks [dict create]
    set others [dict create]
    set frontier [list [list $root_net 0 ""]]
    set seen [dict create $root_name 1]
    while {[llength $frontier]} {
      set next {}
      foreach item $frontier {
        lassign $item net level parent
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[reset_is_async $iterm]} {
            dict set sinks [$iterm getName] [list $level $parent async $iterm]
            continue
          }
          if {[[$inst getMaster] isBlock]} {
            dict set sinks [$iterm getName] [list $level $parent sram $iterm]
            continue
          }
          set kind [reset_cell_kind $master]
          set passes [expr {$kind in {buffer inverter} || ($kind eq "multiplexer" && [reset_selected_input $inst] eq $pin)}]
          set output [reset_output $inst]
          if {!$passes || $output eq ""} {
            dict set others [$iterm getName] $master
            continue
          }
          set out_net [$output getNet]
          if {[dict exists $seen [$out_net getName]]} {
            reset_fail "the reset net [$out_net getName] is reached twice: the tree has a loop"
          }
          dict set seen [$out_net getName] 1
          dict set cells [$inst getName] [list $level $parent [$iterm getName] [$output getName] $kind $master [$out_net getName]]
          lappend next [list $out_net [expr {$level + 1}] [$inst getName]]
        }
      }
      set frontier $next
    }
    if {![dict size $sinks]} {
      reset_fail "the tree of $root_inst_name reaches no asynchronous pin"
    }
    # The pins that the backward trace gave this root, and no others
    set expected [lsort [dict get $root_pins $root_name]]
    set reached [lsort [dict keys [dict filter $sinks script {name value} {expr {[lindex $value 2] eq "async"}}]]]
    if {$expected ne $reached} {
      reset_fail "the tree of $root_inst_name reaches [llength $reached] asynchronous pins forward and [llength $expected] backward"
    }
    # Sinks below each cell; cells with none pass the reset to other loads alone
    set below [dict create]
    dict for {name sink} $sinks {
      set cell [lindex $sink 1]
      while {$cell ne ""} {
        dict incr below $cell
        set cell [lindex [dict get $cells $cell] 1]
      }
    }
    lappend trees [dict create root_net $root_name root_inst $root_inst_name root_kind $root_kind \
      cells $cells sinks $sinks others $others below $below]
  }

  # Short name of a tree: the root's unit, as u_rst_clk
  proc reset_tree_name {tree} {
    set name [dict get $tree root_inst]
    regsub {\..*$} $name {} short
    return $short
  }
  # Name family of a cell: its name without the trailing number
  proc reset_family {name} {
    if {[string index $name 0] eq "_"} {
      return "(synthesis names)"
    }
    regsub {[0-9]+$} $name {} family
    return [string trimright $family _]
  }
  # The chain of tree cells from the root to a sink
  proc reset_chain {tree sink_name} {
    set cells [dict get $tree cells]
    set chain {}
    set cell [lindex [dict get $tree sinks $sink_name] 1]
    while {$cell ne ""} {
      set chain [linsert $chain 0 $cell]
      set cell [lindex [dict get $cells $cell] 1]
    }
    return $chain
  }
  # The root register's synchronizer: {stages port}
  proc reset_synchronizer {inst} {
    set port [reset_synchronizer_port $inst]
    if {$port eq ""} {
      return [list 0 ""]
    }
    # Stages back through D while each is reset by the same port
    set stages 1
    set current $inst
    while {$stages < 8} {
      set data [$current findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        break
      }
      lassign [reset_source [$data getNet]] kind name
      if {$kind ne "register"} {
        break
      }
      set previous [[ddm_block] findInst $name]
      if {[reset_synchronizer_port $previous] ne $port} {
        break
      }
      incr stages
      set current $previous
    }
    return [list $stages $port]
  }
  proc reset_synchronizer_port {inst} {
    global async_ports
    set master [[$inst getMaster] getName]
    if {![dict exists $async_ports $master]} {
      return ""
    }
    foreach pin [dict keys [dict get $async_ports $master]] {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lassign [reset_source [$iterm getNet]] kind name
        if {$kind eq "port"} {
          return $name
        }
      }
    }
    return ""
  }

  # ---------------------------------------------------------------------------
  # Structure: the same at every corner; the first session checks that it is
  # ---------------------------------------------------------------------------
  set structure ""
  set signature {}
  set reset_cells_total 0
  set reset_masters [dict create]
  set reset_families [dict create]
  append structure [format "Asynchronous pins (Liberty's recovery and removal checks): %d; %d held constant in functional mode (registers without a reset)\n" \
    $async_total $constant_pins]
  dict for {port pins} $raw_pins {
    append structure [format "  %d driven by the port %s itself (the stages of its synchronizer): %s\n" \
      [llength $pins] $port [join [lsort [lmap pin $pins {reset_name [$pin getName]}]] {, }]]
  }
  set reached_total 0
  foreach tree $trees {
    incr reached_total [dict size [dict get $tree sinks]]
  }
  append structure [format "  %d reached from %d roots, one tree each, below\n\n" $reached_total [llength $trees]]

  set tree_index 0
  foreach tree $trees {
    incr tree_index
    set name [reset_tree_name $tree]
    set root_inst [$block findInst [dict get $tree root_inst]]
    set cells [dict get $tree cells]
    set sinks [dict get $tree sinks]
    set below [dict get $tree below]
    lassign [reset_synchronizer $root_inst] stages port
    set root_clock [reset_clock_of $root_inst [reset_clock_port $root_inst]]
    append structure "Tree $tree_index, $name: from [reset_name [dict get $tree root_inst]] ([[$root_inst getMaster] getName]), net [reset_name [dict get $tree root_net]]\n"
    if {$port ne ""} {
      append structure "  root: a register clocked by $root_clock, the last of $stages stages that the port $port resets\n"
    } else {
      append structure "  root: [dict get $tree root_kind] [dict get $tree root_inst], clocked by $root_clock\n"
    }
    # Multiplexers on the tree: the test-mode bypass
    dict for {cell info} $cells {
      if {[lindex $info 4] eq "multiplexer" && [dict exists $below $cell]} {
        set inst [$block findInst $cell]
        set other [expr {[reset_selected_input $inst] eq "A0" ? "A1" : "A0"}]
        set other_source "nothing"
        set other_iterm [$inst findITerm $other]
        if {$other_iterm ne "NULL" && [$other_iterm getNet] ne "NULL"} {
          lassign [reset_source [$other_iterm getNet]] kind other_name
          set other_source "$kind $other_name"
        }
        set select_source "?"
        set select_iterm [$inst findITerm S]
        if {$select_iterm ne "NULL" && [$select_iterm getNet] ne "NULL"} {
          lassign [reset_source [$select_iterm getNet]] kind select_name
          set select_source "$kind $select_name"
        }
        append structure [format "  bypass: %s (%s), cell %d from the root, passes its input %s (the reset from the root): its select S (%s) is %s by case analysis, and its input %s (%s) is off\n" \
          [reset_name $cell] [lindex $info 5] [expr {[lindex $info 0] + 1}] [reset_selected_input $inst] [reset_name $select_source] \
          [expr {[reset_selected_input $inst] eq "A0" ? 0 : 1}] $other [reset_name $other_source]]
      }
    }
    # Sinks
    set by_pin [dict create]
    set by_clock [dict create]
    set sram_pins 0
    set depths {}
    dict for {sink_name sink} $sinks {
      lassign $sink level parent kind iterm
      lappend depths $level
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "sram"} {
        incr sram_pins
        dict incr by_pin "SRAM [[$inst getMaster] getName]/$pin"
        continue
      }
      dict incr by_pin $pin
      dict incr by_clock [reset_clock_of $inst [reset_clock_port $inst]]
    }
    append structure [format "  sinks: %d (%s), on registers clocked by %s; SRAM pins: %d\n" \
      [dict size $sinks] [reset_counts_text $by_pin] [reset_counts_text $by_clock] $sram_pins]
    # Other loads: the reset as data, the scan chain
    set others [dict get $tree others]
    if {[dict size $others]} {
      set words {}
      foreach other [lsort [dict keys $others]] {
        lappend words "[reset_name $other] ([dict get $others $other])"
      }
      append structure [format "  other loads (no asynchronous pin): %d: %s\n" [dict size $others] [join $words {; }]]
    }
    # Depth
    append structure [format "  depth, cells between the root and a sink: least %d, most %d, mean %.1f\n" \
      [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [reset_mean $depths]]
    append structure "    depth  sinks\n"
    foreach {depth count} [reset_histogram $depths] {
      append structure [format "    %5d  %5d\n" $depth $count]
    }
    # Cells of the tree
    set tree_cells {}
    set idle_cells {}
    dict for {cell info} $cells {
      if {[dict exists $below $cell]} {
        lappend tree_cells $cell
      } else {
        lappend idle_cells $cell
      }
    }
    set kinds [dict create]
    set tree_masters [dict create]
    set tree_families [dict create]
    set fanouts {}
    set fanout_by_master [dict create]
    foreach cell $tree_cells {
      set info [dict get $cells $cell]
      set master [lindex $info 5]
      dict incr kinds [lindex $info 4]
      set net [$block findNet [lindex $info 6]]
      set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      lappend fanouts $fanout
      dict lappend fanout_by_master $master $fanout
      if {[lindex $info 4] ne "multiplexer"} {
        dict incr tree_masters $master
        dict incr reset_masters $master
        dict incr tree_families [reset_family $cell]
        dict incr reset_families [reset_family $cell]
        incr reset_cells_total
      }
    }
    append structure [format "  cells on the tree: %d (%s)\n" [llength $tree_cells] [reset_counts_text $kinds]]
    if {[llength $tree_cells]} {
      append structure [format "    buffers and inverters by master: %s\n" [reset_counts_text $tree_masters]]
      append structure [format "    by name: %s\n" [reset_counts_text $tree_families]]
      append structure [format "  fanout of the tree's cells (input pins on each output net): least %d, most %d, mean %.1f\n" \
        [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] [reset_mean $fanouts]]
      append structure "    fanout  cells\n"
      foreach {fanout count} [reset_histogram $fanouts] {
        append structure [format "    %6d  %5d\n" $fanout $count]
      }
      append structure "    master            cells  mean fanout\n"
      foreach master [lsort [dict keys $fanout_by_master]] {
        set values [dict get $fanout_by_master $master]
        append structure [format "    %-16s %6d  %11.1f\n" $master [llength $values] [reset_mean $values]]
      }
    } else {
      append structure "    the root drives its sinks directly\n"
    }
    if {[llength $idle_cells]} {
      set words {}
      foreach cell [lsort $idle_cells] {
        lappend words "[reset_name $cell] ([lindex [dict get $cells $cell] 5])"
      }
      append structure [format "  cells that reach other loads alone (not counted above): %d: %s\n" [llength $idle_cells] [join $words {, }]]
    }
    append structure "\n"
    lappend signature [list $name [dict get $tree root_inst] [dict size $sinks] [lsort -integer $depths] [llength $tree_cells]]
  }
  append structure [format "Reset buffers and inverters of all trees: %d\n  by master: %s\n  by name: %s\n" \
    $reset_cells_total [reset_counts_text $reset_masters] [reset_counts_text $reset_families]]

  # ---------------------------------------------------------------------------
  # Timing at this corner
  # ---------------------------------------------------------------------------
  # The release of a reset pin: rising for active-low pins (*_B), else falling
  proc reset_release_edge {pin_name} {
    return [expr {[string match *_B $pin_name] || [string match *_N $pin_name] ? "rise" : "fall"}]
  }
  proc reset_flip {edge} {
    return [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  proc reset_arrival {iterm edge} {
    set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_$edge]
    if {$value eq "" || abs($value) > 1e6} {
      return ""
    }
    return $value
  }
  # Arrivals of the timer's path to a sink: {pin arrival ...} from the root's output
  proc reset_path_points {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set ends [find_timing_paths -to $pin -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      return {}
    }
    set points {}
    foreach point [get_property [lindex $ends 0] points] {
      lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    return $points
  }
  # One chain as a table: cells from the root to the sink, with their delays
  proc reset_chain_table {tree sink_name root_output} {
    global block
    set cells [dict get $tree cells]
    set chain [reset_chain $tree $sink_name]
    set points [reset_path_points [lindex [dict get $tree sinks $sink_name] 3]]
    if {![llength $points]} {
      reset_fail "the timer has no path to $sink_name"
    }
    set arrival [dict create]
    foreach {pin value} $points {
      dict set arrival [string map {\\ {}} $pin] $value
    }
    set wanted [list $root_output]
    foreach cell $chain {
      lappend wanted [lindex [dict get $cells $cell] 2] [lindex [dict get $cells $cell] 3]
    }
    lappend wanted $sink_name
    # Bus bits of the 64-lag netlist carry escaped brackets in the database's names
    set wanted [lmap pin $wanted {string map {\\ {}} $pin}]
    foreach pin $wanted {
      if {![dict exists $arrival $pin]} {
        reset_fail "the timer's path to $sink_name does not pass $pin of the tree"
      }
    }
    set start [dict get $arrival [string map {\\ {}} $root_output]]
    set text [format "      %-3s %-34s %-14s %6s %9s %9s %10s\n" "" cell master fanout "wire ns" "cell ns" "arrival ns"]
    set previous $start
    set index 0
    foreach cell $chain {
      incr index
      set info [dict get $cells $cell]
      set in [dict get $arrival [string map {\\ {}} [lindex $info 2]]]
      set out [dict get $arrival [string map {\\ {}} [lindex $info 3]]]
      set net [$block findNet [lindex $info 6]]
      set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      append text [format "      %-3d %-34s %-14s %6d %9.3f %9.3f %10.3f\n" $index [reset_name $cell] [lindex $info 5] $fanout \
        [expr {$in - $previous}] [expr {$out - $in}] $out]
      set previous $out
    }
    set end [dict get $arrival [string map {\\ {}} $sink_name]]
    append text [format "      %-3s %-49s %6s %9.3f %9s %10.3f\n" "" "[reset_name $sink_name] (sink)" "" [expr {$end - $previous}] "" $end]
    return [list $text [llength $chain] [expr {$end - $start}] $end]
  }

  set timing ""
  set summaries {}
  set tree_index 0
  foreach tree $trees {
    incr tree_index
    set name [reset_tree_name $tree]
    set root_inst [$block findInst [dict get $tree root_inst]]
    set sinks [dict get $tree sinks]
    set clock_port [reset_clock_port $root_inst]
    set root_clock_iterm [$root_inst findITerm $clock_port]
    set root_output_iterm [reset_output $root_inst]
    set root_output [$root_output_iterm getName]
    set root_clock [reset_clock_of $root_inst $clock_port]
    append timing "  Tree $tree_index, $name (root [reset_name [dict get $tree root_inst]], clock $root_clock)\n"

    # Release at each sink, late arrival with derates, from the root clock's edge at its port
    set late {}
    set from_root {}
    set pins {}
    set deepest ""
    set latest ""
    set edges [dict create]
    dict for {sink_name sink} $sinks {
      lassign $sink level parent kind iterm
      set edge [reset_release_edge [[$iterm getMTerm] getName]]
      set value [reset_arrival $iterm $edge]
      if {$value eq ""} {
        reset_fail "the release of $sink_name has no arrival"
      }
      dict set edges $sink_name $edge
      lappend late [list $sink_name $value $level]
      lappend pins [sta::db_to_sta_pin $iterm]
      if {$deepest eq "" || $level > [lindex $deepest 2] || ($level == [lindex $deepest 2] && $value > [lindex $deepest 1])} {
        set deepest [list $sink_name $value $level]
      }
      if {$latest eq "" || $value > [lindex $latest 1]} {
        set latest [list $sink_name $value $level]
      }
    }
    # Root: its clock pin and the release at its output (even inversions on the path to the deepest sink)
    set inversions 0
    foreach cell [reset_chain $tree [lindex $deepest 0]] {
      if {[lindex [dict get $tree cells $cell] 4] eq "inverter"} {
        incr inversions
      }
    }
    set root_edge [dict get $edges [lindex $deepest 0]]
    if {$inversions % 2} {
      set root_edge [reset_flip $root_edge]
    }
    # A logic root (stepping m2's clear of clk_up's synchronizer, rst_pclk_n & rst_clk_n)
    # has no clock pin: its release comes from the trees that feed it
    set logic_root [expr {[dict get $tree root_kind] eq "logic"}]
    set clock_arrival [expr {$logic_root ? 0.0 : [reset_arrival $root_clock_iterm rise]}]
    set root_arrival [reset_arrival $root_output_iterm $root_edge]
    if {$clock_arrival eq "" || $root_arrival eq ""} {
      reset_fail "no arrival at the root's clock pin or output $root_output"
    }
    set values [lmap item $late {lindex $item 1}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest_value [tcl::mathfunc::max {*}$values]
    set earliest_sink [lindex [lsort -real -index 1 $late] 0 0]
    if {$logic_root} {
      append timing [format "    root: logic (%s) fed by the reset trees, release (%s) at its output %s at %s ns, from the clock edge that releases its latest input\n" \
        [[$root_inst getMaster] getName] $root_edge [lindex [split $root_output /] end] [reset_ns $root_arrival]]
    } else {
      append timing [format "    root: clock pin at %s ns, release (%s) at its output %s at %s ns, from the edge of %s at its port\n" \
        [reset_ns $clock_arrival] $root_edge [lindex [split $root_output /] end] [reset_ns $root_arrival] $root_clock]
    }
    append timing [format "    release at the %d sinks, late arrival with the 5 %% derates: earliest %s ns (%s), latest %s ns (%s), spread %s ns\n" \
      [llength $late] [reset_ns $earliest] [reset_name $earliest_sink] [reset_ns $latest_value] [reset_name [lindex $latest 0]] \
      [reset_ns [expr {$latest_value - $earliest}]]]
    if {$logic_root} {
      append timing [format "    distribution delay from the root's output: least %s ns, most %s ns\n" \
        [reset_ns [expr {$earliest - $root_arrival}]] [reset_ns [expr {$latest_value - $root_arrival}]]]
    } else {
      append timing [format "    distribution delay from the root's output: least %s ns, most %s ns; from its clock pin: least %s ns, most %s ns\n" \
        [reset_ns [expr {$earliest - $root_arrival}]] [reset_ns [expr {$latest_value - $root_arrival}]] \
        [reset_ns [expr {$earliest - $clock_arrival}]] [reset_ns [expr {$latest_value - $clock_arrival}]]]
    }

    # Recovery and removal in functional mode, each sink's worst
    set checks [dict create]
    set checked [dict create]
    foreach {side} {max min} {
      foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1] {
        set role [$end check_role]
        set pin_name [string map {\\ {}} [get_full_name [$end pin]]]
        set slack [expr {[$end slack] * 1e9}]
        set capture [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
        set key "$role $capture"
        dict set checked $pin_name 1
        if {![dict exists $checks $key] || $slack < [lindex [dict get $checks $key] 0]} {
          dict set checks $key [list $slack $pin_name [expr {[dict exists $checks $key] ? [lindex [dict get $checks $key] 2] + 1 : 1}]]
        } else {
          dict set checks $key [lreplace [dict get $checks $key] 2 2 [expr {[lindex [dict get $checks $key] 2] + 1}]]
        }
      }
    }
    set recovery ""
    set removal ""
    foreach key [lsort [dict keys $checks]] {
      lassign [dict get $checks $key] slack pin_name count
      lassign $key role capture
      set meanings [dict create recovery "setup of the release" removal "hold of the release"]
      set meaning [expr {[dict exists $meanings $role] ? [dict get $meanings $role] : "check"}]
      set capture_period [expr {$capture eq "none" ? "no clock" : "period [reset_ns [get_property [get_clocks $capture] period]] ns"}]
      append timing [format "    %s (%s) against %s, %s: worst slack %s ns at %s, %d sinks\n" \
        $role $meaning $capture $capture_period [reset_slack $slack] [reset_name $pin_name] $count]
      if {$role eq "recovery" && ($recovery eq "" || $slack < $recovery)} {
        set recovery $slack
      }
      if {$role eq "removal" && ($removal eq "" || $slack < $removal)} {
        set removal $slack
      }
    }
    set unchecked [expr {[dict size $sinks] - [dict size $checked]}]
    if {$unchecked} {
      append timing "    $unchecked sinks have no timing check\n"
    }

    # Deepest chain and, if another, the latest sink's
    lassign [reset_chain_table $tree [lindex $deepest 0] $root_output] table deep_cells deep_delay deep_end
    append timing [format "    deepest chain: %d cells to %s, %s ns from the root's output (arrival %s ns)\n" \
      $deep_cells [reset_name [lindex $deepest 0]] [reset_ns $deep_delay] [reset_ns $deep_end]]
    append timing $table
    if {[lindex $latest 0] ne [lindex $deepest 0]} {
      lassign [reset_chain_table $tree [lindex $latest 0] $root_output] table late_cells late_delay late_end
      append timing [format "    latest sink: %d cells to %s, %s ns from the root's output (arrival %s ns)\n" \
        $late_cells [reset_name [lindex $latest 0]] [reset_ns $late_delay] [reset_ns $late_end]]
      append timing $table
    } else {
      set late_cells $deep_cells
      set late_delay $deep_delay
      append timing "    latest sink: the deepest one\n"
    }
    append timing "\n"
    set depths [lmap item $late {lindex $item 2}]
    lappend summaries [dict create tree $name sinks [dict size $sinks] \
      depth_least [tcl::mathfunc::min {*}$depths] depth_most [tcl::mathfunc::max {*}$depths] \
      spread [expr {$latest_value - $earliest}] recovery $recovery removal $removal \
      deep_cells $deep_cells deep_delay $deep_delay late_cells $late_cells late_delay $late_delay]
  }

  # The raw reset ports at their synchronizers' own asynchronous pins (no tree)
  dict for {port iterms} $raw_pins {
    set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
    set words {}
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [$end check_role] [reset_name [get_full_name [$end pin]]]]
        }
      }
      if {$worst eq ""} {
        lappend words "no [dict get {max recovery min removal} $side] check"
      } else {
        lappend words [format "%s worst slack %s ns at %s" [lindex $worst 1] [reset_slack [lindex $worst 0]] [lindex $worst 2]]
      }
    }
    append timing [format "  The port %s at its synchronizer's %d asynchronous pins (no tree): %s\n\n" $port [llength $pins] [join $words {; }]]
  }

  # ---------------------------------------------------------------------------
  # Stepping m2's function (DDM_RESET_FALL = 1): the fall of rst_n to pslverr through
  # the clears of the clk reset copy u_rst_clk and of clk_up's synchronizer, which
  # the constraints leave off (doc/crossings.rst, section 7). The clear arcs of those
  # two units alone are followed; the path is asynchronous, so its delay is reported
  # from the port's edge, with no clock.
  # ---------------------------------------------------------------------------
  set fall ""
  if {[info exists ::env(DDM_RESET_FALL)] && $::env(DDM_RESET_FALL) eq "1"} {
    set ::sta_preset_clear_arcs_enabled 1
    set others {}
    set followed {}
    foreach pin [all_registers -async_pins] {
      set cell [get_cells -of_objects $pin]
      set cell_name [reset_name [get_full_name $cell]]
      if {[string match u_rst_clk.* $cell_name] || [string match u_cdc.u_clk_up.* $cell_name]} {
        lappend followed $cell_name
      } else {
        lappend others $cell
      }
    }
    if {[llength [lsort -unique $followed]] != 4} {
      reset_fail "the fall of rst_n: [llength [lsort -unique $followed]] registers of u_rst_clk and u_cdc.u_clk_up, not 4"
    }
    set_disable_timing -from RESET_B -to Q $others
    set ends [find_timing_paths -from [get_ports rst_n] -to [get_ports pslverr] -path_delay max -unconstrained \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      reset_fail "the fall of rst_n: the timer has no path from rst_n to pslverr through the clears"
    }
    set points [get_property [lindex $ends 0] points]
    set through {}
    foreach point $points {
      set name [reset_name [get_full_name [get_property $point pin]]]
      if {[string match u_rst_clk.stage2*/RESET_B $name] || [string match u_cdc.u_clk_up.stage2*/RESET_B $name]} {
        lappend through $name [get_property $point arrival]
      }
    }
    if {[llength $through] != 4} {
      reset_fail "the fall of rst_n: the longest path to pslverr does not pass the clears of u_rst_clk.stage2 and u_cdc.u_clk_up.stage2"
    }
    set arrival [get_property [lindex $points end] arrival]
    set fall [format "%.3f" $arrival]
    set fall_text [format "  The fall of rst_n to pslverr through the clears of u_rst_clk.stage2 and u_cdc.u_clk_up.stage2 (clear arcs of those two units followed): %s ns, %d pins on the path; at %s %s ns, at %s %s ns\n\n" \
      [reset_ns $arrival] [llength $points] [lindex $through 0] [reset_ns [lindex $through 1]] [lindex $through 2] [reset_ns [lindex $through 3]]]
    append timing $fall_text
  }

  set parasitics [format "%s: %d nets; annotates all %d loaded nets" [file tail $spef] $spef_nets [llength $loaded_nets]]
  set channel [open $data_file.tmp w]
  puts $channel [list structure $structure signature $signature timing $timing summaries $summaries \
    parasitics $parasitics analysis $analysis pclk_period $pclk_period instances [llength [$block getInsts]] fall $fall]
  close $channel
  file rename -force $data_file.tmp $data_file
  exit 0
}

# =============================================================================
# The first session: one session a corner, then the report
# =============================================================================
# Each corner gets a session of its own that loads its views and parasitics alone,
# because with several corners in one session the timer mixes them.
if {![info exists ::env(DDM_PNR)] || [string trim $::env(DDM_PNR)] eq ""} {
  reset_fail "DDM_PNR is not set (tools/tools.mk exports it under make)"
}
set work [file rootname $report]_corners
file mkdir $work
set results [dict create]
set times {}
foreach corner $reset_corners {
  set data_file [file join $work $corner.data]
  set log [file join $work $corner.log]
  file delete -force $data_file
  set ::env(DDM_RESET_CORNER) $corner
  set ::env(DDM_RESET_DATA) $data_file
  set start [clock milliseconds]
  set code [catch {exec {*}$::env(DDM_PNR) $reset_script > $log 2>@1} message]
  unset ::env(DDM_RESET_CORNER) ::env(DDM_RESET_DATA)
  lappend times [format "%s %.0f s" $corner [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {$code || ![file isfile $data_file]} {
    set lines [split [string trim [exec tail -n 40 $log]] \n]
    set reason [lmap line [lsearch -all -inline -regexp $lines {^(reset_trees:|Error|\[ERROR)}] {
      regsub {^reset_trees: } $line {}
    }]
    if {![llength $reason]} {
      set reason [lrange $lines end-2 end]
    }
    reset_fail "the session of the [dict get $reset_corner_names $corner] corner failed: [join $reason { }] (log [reset_relative $log])"
  }
  set channel [open $data_file]
  dict set results $corner [read $channel]
  close $channel
}

# The trees are the database's: the same in every session
set first [dict get $results slow]
foreach corner $reset_corners {
  if {[dict get $results $corner signature] ne [dict get $first signature]} {
    reset_fail "the session of the [dict get $reset_corner_names $corner] corner found other trees than the slow corner's"
  }
}

set revision_line "Reset distribution of [reset_relative $database] ($label)"
set text "$revision_line\n"
append text "written by flow/reset_trees.tcl; a report, not a check: sign-off judges recovery and removal.\n\n"
append text "Read:\n"
append text [format "  database     %s, %d instances (fill cells included)\n" [reset_relative $database] [dict get $first instances]]
append text [format "  parasitics   %s\n" [reset_relative $spef_dir]]
foreach corner $reset_corners {
  append text [format "               %s\n" [dict get $results $corner parasitics]]
}
append text [format "  constraints  constraints/ddm_func.sdc, functional mode (case analysis test_mode = 0, scan_en = 0)\n"]
append text [format "  periods      clk %s ns (DDM_CLK_PERIOD), pclk %s ns\n" $period [format %g [dict get $first pclk_period]]]
append text [format "  corners      %s; one session each (%s), %s analysis, clocks propagated\n\n" \
  [join [lmap corner $reset_corners {dict get $reset_corner_names $corner}] {, }] [join $times {, }] [dict get $first analysis]]
append text "Trees (the same at every corner)\n"
append text [dict get $first structure]
append text "\n"
foreach corner $reset_corners {
  append text "Timing at the [dict get $reset_corner_names $corner] corner, [dict get $results $corner parasitics]\n"
  append text [dict get $results $corner timing]
}

# Summary: one line per tree and corner
set short "[reset_relative $database], clk $period ns, parasitics [reset_relative $spef_dir]"
set block_text "$label: $short\n"
append block_text [format "  %-11s %-7s %6s %6s %10s %12s %11s  %s\n" tree corner sinks depth "spread ns" "recovery ns" "removal ns" "deepest chain; latest sink's"]
set tree_names [lmap entry [dict get $first summaries] {dict get $entry tree}]
foreach tree_name $tree_names {
  foreach corner $reset_corners {
    set entry [lsearch -inline -index 1 [dict get $results $corner summaries] $tree_name]
    append block_text [format "  %-11s %-7s %6d %6s %10s %12s %11s  %d cells %s ns; %d cells %s ns\n" \
      [dict get $entry tree] $corner [dict get $entry sinks] "[dict get $entry depth_least]-[dict get $entry depth_most]" \
      [reset_ns [dict get $entry spread]] [reset_slack [dict get $entry recovery]] [reset_slack [dict get $entry removal]] \
      [dict get $entry deep_cells] [reset_ns [dict get $entry deep_delay]] \
      [dict get $entry late_cells] [reset_ns [dict get $entry late_delay]]]
  }
}
if {[dict get $first fall] ne ""} {
  append block_text [format "  fall of rst_n to pslverr through the clears: %s ns\n" \
    [join [lmap corner $reset_corners {format "%s %s" $corner [dict get $results $corner fall]}] {, }]]
}
append text "Summary (chain delays from the root's output to the sink)\n"
append text $block_text

ddm_write_file $report $text
if {$summary ne ""} {
  ddm_write_file $summary $block_text
}
puts $block_text
puts "reset_trees: wrote [reset_relative $report]"
