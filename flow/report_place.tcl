# -----------------------------------------------------------------------------
# flow/report_place.tcl: timing and ECO exposure of a checkpoint
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
set checkpoint [expr {[info exists ::env(DDM_CHECKPOINT)] ? $::env(DDM_CHECKPOINT) : "6_place"}]
set report [expr {[info exists ::env(DDM_REPORT)] ? $::env(DDM_REPORT) : [file join $report_dir ${checkpoint}_timing.txt]}]
ddm_read_views
read_db [file join $ddm_build $checkpoint.odb]
set tree [ddm_has_tree clk]
ddm_read_constraints $tree
if {$tree} {
  set_propagated_clock [all_clocks]
}
# Wires: sign-off's extraction of this layout where DDM_SPEF_DIR names its folder of
# SPEF files (slow and fast corner), else the flow's own.
if {[info exists ::env(DDM_SPEF_DIR)]} {
  set odb [file join $ddm_build $checkpoint.odb]
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef [file join $::env(DDM_SPEF_DIR) $name.spef]
    if {![file isfile $spef]} {
      error "report: no parasitics $spef"
    }
    # Parasitics of an older layout would time other wires
    if {[file mtime $spef] < [file mtime $odb]} {
      error "report: the parasitics $spef are older than $odb"
    }
    read_spef -corner $corner $spef
  }
  set wires "wires extracted by sign-off ([file tail [file dirname $::env(DDM_SPEF_DIR)]]/parasitics)"
} else {
  set wires [ddm_parasitics]
}
# The ECO period: the eco revision's, or another speed grade's (DDM_EXPOSURE_PERIOD)
set exposure_period $ddm_eco_period
if {[info exists ::env(DDM_EXPOSURE_PERIOD)]} {
  set exposure_period $::env(DDM_EXPOSURE_PERIOD)
}
set margin [expr {$ddm_base_period - $exposure_period}]

proc ddm_worst {args} {
  # Worst setup slack and its end, or none
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  set end ""
  foreach path $paths {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [$path pin]]
    }
  }
  if {$worst eq ""} {
    return [list none ""]
  }
  return [list [format %.3f $worst] $end]
}

proc ddm_is_clock_pin {object} {
  # Pins that a clock reaches
  if {[catch {sta::is_clock $object} clock]} {
    return 0
  }
  return $clock
}

proc ddm_registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Instances without fillers, which an ECO places anew
set instances 0
foreach inst [[ddm_block] getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr instances
  }
}

# SRAM read data to capture register (plan: about 50 um)
proc ddm_capture_distances {} {
  set text ""
  dict for {wrapper macro} [ddm_sram_macros] {
    set worst 0.0
    set total 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set box [[$load getInst] getBBox]
        set distance [ddm_um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
        set worst [expr {max($worst, $distance)}]
        set total [expr {$total + $distance}]
        incr count
      }
    }
    if {$count} {
      append text [format "  %-5s %3d read data pins, capture register at %5.1f um on average, %5.1f um at most\n" \
        $wrapper $count [expr {$total / $count}] $worst]
    }
  }
  return $text
}
set text [format "Timing of %s, slow corner (1.08 V, 125 C), %s, %s;\nwritten by flow/report_place.tcl (make).\n" $checkpoint $wires \
  [expr {$tree ? "propagated clocks" : "ideal clocks"}]]
append text "instances $instances (filler cells left out)\n\n"

append text "SRAM read data to their capture registers (Manhattan distance from the pin):\n"
append text "[ddm_capture_distances]\n"

# Base period
lassign [ddm_worst] base_worst base_end
append text [format "base period %.4f ns: worst setup slack %s ns at %s\n" $ddm_base_period $base_worst $base_end]
append text [format "  total negative slack %.3f ns\n" [total_negative_slack -max]]
if {$tree} {
  append text [format "  worst hold slack %.3f ns (slow and fast corners)\n" [worst_slack -min]]
}
append text "\n"

# Worst hold paths by class
proc ddm_hold_class {start end} {
  set end_pin [get_full_name $end]
  set pin_name [lindex [split $end_pin /] end]
  set cell [[ddm_block] findInst [join [lrange [split $end_pin /] 0 end-1] /]]
  if {$cell eq "NULL"} {
    return "output port"
  }
  if {[[$cell getMaster] isBlock]} {
    return "SRAM input"
  }
  if {$pin_name in {SCD SCE}} {
    return "scan shift"
  }
  if {$pin_name eq "RESET_B"} {
    return "reset removal"
  }
  if {[string match *lgcp* [[$cell getMaster] getName]]} {
    return "clock gate enable"
  }
  if {[regexp {(^|\.)stage[12]} [$cell getName]]} {
    return "synchronizer"
  }
  if {[llength [get_ports -quiet [get_full_name $start]]]} {
    return "port input"
  }
  return "register to register"
}
proc ddm_hold_paths {count} {
  set text ""
  foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    append text [format "  %7.3f ns  %-20s %s -> %s\n" [get_property $path slack] [ddm_hold_class $start $end] \
      [get_full_name $start] [get_full_name $end]]
  }
  return $text
}

# Designed paths at the ECO period: the slack at the base period less the difference
# of the periods, since every clk path spans one period and port delays are fixed
# times from the clock's pin
proc ddm_at_eco {worst} {
  global margin
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f [expr {$worst - $margin}]]
}
set macros [get_cells -quiet [lmap {wrapper inst} [ddm_sram_macros] {$inst getName}]]
set bc [ddm_registers_matching {_bc(\[|$|\$)}]
set acc [ddm_registers_matching {u_lag[./]acc_[iq](\[|$|\$)}]
append text [format "ECO period %.4f ns, designed paths (slack at the base period less %.4f ns):\n" $exposure_period $margin]
foreach {label selection} [list \
  "SRAM read (macro to capture register)" [list -from $macros] \
  "SRAM inputs (to the macro pins)" [list -to $macros] \
  "S2 to S3 broadcast (into *_bc)" [list -to $bc] \
  "S3 to S4 broadcast (out of *_bc)" [list -from $bc] \
  "accumulate loop (acc to acc)" [list -from $acc -to $acc]] {
  set count [llength [lindex $selection 1]]
  if {$count == 0} {
    append text [format "  %-40s no such registers in the netlist\n" $label]
    continue
  }
  lassign [ddm_worst {*}$selection] worst end
  append text [format "  %-40s worst slack %8s ns at %s\n" $label [ddm_at_eco $worst] $end]
}
lassign [ddm_worst] eco_worst eco_end
append text [format "  %-40s worst slack %8s ns at %s\n\n" "all paths" [ddm_at_eco $eco_worst] $eco_end]

# ECO exposure (DR-8): ends under the margin at the base period, and the cells with an
# output under it, against 4 % of the instances
set failing_ends 0
set ends [concat [all_registers -data_pins] [all_outputs]]
foreach cell $macros {
  lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
}
# Clock pins are no data ends
foreach pin $ends {
  if {[ddm_is_clock_pin $pin]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $margin} {
    incr failing_ends
  }
}
# Cells in failing cones
set failing [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output" || [ddm_is_clock_pin $pin]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $margin} {
    dict set failing [get_full_name [$pin instance]] 1
  }
}
set failing_cells [dict size $failing]
set allowance [expr {int(floor(0.04 * $instances))}]
append text "ECO exposure (DR-8): at the ECO period of [format %.4f $exposure_period] ns, equivalently under [format %.3f $margin] ns of slack at the base period\n"
append text [format "  failing ends            %6d\n" $failing_ends]
append text [format "  cells on failing paths  %6d\n" $failing_cells]
append text [format "  allowance (4 %% of %d)  %6d\n" $instances $allowance]
append text [format "  share of the allowance  %6.1f %%\n" [expr {100.0 * $failing_cells / $allowance}]]

if {$tree} {
  append text "\nWorst hold paths, slow and fast corners, one for each end:\n[ddm_hold_paths 12]"
}

puts $text
ddm_write_file $report $text
