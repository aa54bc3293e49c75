# Timing reports of a checkpoint at the slow corner: the placement (stage 6, ideal
# clocks, wires estimated from the places) or a routed variant (propagated clocks, wires
# extracted with the kit's rules; hold also at the fast corner).
#   laypnr -exit flow/report_place.tcl
#   (DDM_CHECKPOINT, default 6_place; DDM_REPORT, default runs/CHECKPOINT_timing.txt)
# 1. Timing at the base period of clk (8.4268 ns): worst setup slack and failing ends.
# 2. The paths that the plan designs for the ECO period (8.1459 ns), timed there:
#    SRAM read paths (macro clock to the capture registers), the S3 broadcast (into and
#    out of the *_bc registers) and the accumulate loop (accumulator to accumulator).
#    The slack at the ECO period is the slack at the base period less the difference of
#    the periods, 0.2809 ns: every clk path spans one period, and port delays are fixed
#    times from the clock's pin.
# 3. The ECO's exposure (DR-8): the ends under 0.2809 ns of slack at the base period,
#    which fail at the ECO period, and the cells in their failing cones (cells with an
#    output under that slack), against 4 % of the instances.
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
set wires [ddm_parasitics]
set margin $ddm_eco_margin

proc ddm_worst {args} {
  # Worst setup slack of the paths that the arguments select, and its end; "none" if none.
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
  # Ports are no clock pins here; a pin is one if a clock reaches it.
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

# Instances, filler cells left out: they carry no function and an ECO moves them freely.
set instances 0
foreach inst [[ddm_block] getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr instances
  }
}

# Distance from each SRAM output pin to the register that captures it (plan: about 50 um).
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
set text [format "Timing of %s, slow corner (1.08 V, 125 C), %s, %s.\n" $checkpoint $wires \
  [expr {$tree ? "propagated clocks" : "ideal clocks"}]]
append text "instances $instances (filler cells left out)\n\n"

append text "SRAM read data to their capture registers (Manhattan distance from the pin):\n"
append text "[ddm_capture_distances]\n"

# 1. Base period.
lassign [ddm_worst] base_worst base_end
append text [format "base period %.4f ns: worst setup slack %s ns at %s\n" $ddm_base_period $base_worst $base_end]
append text [format "  total negative slack %.3f ns\n" [total_negative_slack -max]]
if {$tree} {
  append text [format "  worst hold slack %.3f ns (slow and fast corners)\n" [worst_slack -min]]
}
append text "\n"

# 2. The designed paths at the ECO period: slack at the base period less the margin.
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
append text [format "ECO period %.4f ns, designed paths (slack at the base period less %.4f ns):\n" $ddm_eco_period $margin]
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

# 3. ECO exposure: ends and cells on failing paths at the ECO period, that is under the
# margin at the base period.
set failing_ends 0
set ends [concat [all_registers -data_pins] [all_outputs]]
foreach cell $macros {
  lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
}
# Clock pins are no data ends: their pulse-width checks wait for the tree.
foreach pin $ends {
  if {[ddm_is_clock_pin $pin]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $margin} {
    incr failing_ends
  }
}
# A cell is on a failing path when one of its outputs has less slack than the margin.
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
append text "ECO exposure (DR-8): at the ECO period, equivalently under [format %.3f $ddm_eco_margin] ns of slack at the base period\n"
append text [format "  failing ends            %6d\n" $failing_ends]
append text [format "  cells on failing paths  %6d\n" $failing_cells]
append text [format "  allowance (4 %% of %d)  %6d\n" $instances $allowance]
append text [format "  share of the allowance  %6.1f %%\n" [expr {100.0 * $failing_cells / $allowance}]]

puts $text
ddm_write_file $report $text
