# -----------------------------------------------------------------------------
# flow/eco/m2_timing.tcl: m2 revision timed against its start
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal.tcl]

foreach name {DDM_M2_START DDM_M2_START_PARASITICS DDM_M2_ODB DDM_M2_PARASITICS DDM_REPORT} {
  if {![info exists ::env($name)]} {
    error "m2: $name is not set (mk/m2.mk sets it)"
  }
}
# The record check's bound: clk's worst setup and hold within 2 % of the clk period of
# the start's
set bound_pct 2.0

proc m2_clock_slacks {} {
  set found [dict create]
  foreach {side corner key} {max slow setup min fast hold} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      if {$clock eq ""} {
        continue
      }
      set name [get_full_name $clock]
      set slack [get_property $path slack]
      if {![dict exists $found $name $key] || $slack < [dict get $found $name $key]} {
        dict set found $name $key $slack
      }
    }
  }
  return $found
}

# One session a database: the start's clocks into DDM_REPORT with DDM_M2_CLOCKS_ONLY,
# else the m2 revision against the start's clocks in DDM_M2_START_CLOCKS
if {[info exists ::env(DDM_M2_CLOCKS_ONLY)]} {
  eco_load [file normalize $::env(DDM_M2_START)] [file normalize $::env(DDM_M2_START_PARASITICS)]
  ddm_write_file $::env(DDM_REPORT) "[m2_clock_slacks]\n"
  exit 0
}
set channel [open $::env(DDM_M2_START_CLOCKS) r]
set before [string trim [read $channel]]
close $channel

eco_load [file normalize $::env(DDM_M2_ODB)] [file normalize $::env(DDM_M2_PARASITICS)]
set after [m2_clock_slacks]
set block [ddm_block]

set failures {}
set text "Timing of $metal_variant at $eco_period ns against its start, with sign-off's parasitics of each\n"
append text "start: [eco_relative $::env(DDM_M2_START)], parasitics [eco_relative $::env(DDM_M2_START_PARASITICS)]\n"
append text "m2: [eco_relative $::env(DDM_M2_ODB)], parasitics [eco_relative $::env(DDM_M2_PARASITICS)]\n\n"
append text "Clocks (worst setup at the slow corner, worst hold at the fast corner; bound $bound_pct % of $eco_period ns = [format %.4f [expr {$bound_pct * $eco_period / 100.0}]] ns):\n"
foreach clock [lsort [dict keys $before]] {
  foreach key {setup hold} {
    set a [dict get $before $clock $key]
    set b [dict get $after $clock $key]
    set delta [expr {$b - $a}]
    set within [expr {abs($delta) <= $bound_pct * $eco_period / 100.0}]
    append text [format "  %-5s %-5s start %8.4f ns  m2 %8.4f ns  change %+8.4f ns (%+.2f %% of the period)%s\n" \
      $clock $key $a $b $delta [expr {100.0 * $delta / $eco_period}] [expr {$clock eq "clk" && !$within ? "  OVER THE BOUND" : ""}]]
    if {$clock eq "clk" && !$within} {
      lappend failures "clk $key slack moved by [format %.4f $delta] ns"
    }
  }
}

# Changed paths: through the outputs of the spares that the revision uses
set outputs {}
set channel [open [file join $eco_folder m2_spares.txt] r]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    lappend failures "m2_spares.txt names [lindex $line 0], which the database lacks"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "Q"} {
      lappend outputs [get_pins [eco_exact [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
}
close $channel
set ends {}
foreach output $outputs {
  foreach path [find_timing_paths -path_delay max -through $output -group_path_count 100 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
}
set ends [lsort -unique $ends]
append text "\nChanged paths (through the used spares; pclk ends against the APB budgets, 8.0 ns max and 0 ns min input and output delay on the 20 ns pclk; clk ends at the revision's period):\n"
set counts [dict create]
foreach end $ends {
  set pin [get_pins -quiet [eco_exact $end]]
  if {![llength $pin]} {
    set pin [get_ports [eco_exact $end]]
  }
  foreach {side corner label} {max slow setup min fast hold} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -through $outputs -to $pin] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    set clock [get_full_name [get_property $path endpoint_clock]]
    dict lappend counts "$clock $label" $slack
    append text [format "  %-5s %-4s %-5s %-42s %8.3f ns  from %s\n" $label $corner $clock $end $slack \
      [get_full_name [get_property $path startpoint]]]
    if {$slack < 0} {
      lappend failures "$label at $end [format %.3f $slack] ns"
    }
  }
}

# pslverr from the APB inputs (the new combinational path) and from its registers
append text "\npslverr (port budget: 20 - 8.0 - 8.0 = 4.0 ns from psel and penable; hold at the fast corner against 0 ns):\n"
foreach from {psel penable} {
  foreach {side corner label} {max slow setup min fast hold} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -from [get_ports $from] -to [get_ports pslverr]] 0]
    if {$path eq ""} {
      lappend failures "no $label path from $from to pslverr"
      continue
    }
    set slack [get_property $path slack]
    append text [format "  %-5s %-4s %-8s -> pslverr %8.3f ns  (arrival %.3f ns)\n" $label $corner $from $slack [get_property $path arrival]]
    if {$slack < 0} {
      lappend failures "$label from $from to pslverr [format %.3f $slack] ns"
    }
  }
}
foreach {side corner label} {max slow setup min fast hold} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_ports pslverr]] 0]
  set slack [get_property $path slack]
  append text [format "  %-5s %-4s worst   -> pslverr %8.3f ns  from %s\n" $label $corner $slack [get_full_name [get_property $path startpoint]]]
  if {$slack < 0} {
    lappend failures "$label to pslverr [format %.3f $slack] ns"
  }
}
if {![llength $ends]} {
  lappend failures "no path through the used spares"
}
if {[llength $failures]} {
  append text "\nFAIL m2 timing: [join $failures {; }]\n"
} else {
  append text "\nPASS m2 timing: clk within $bound_pct % of the period of its start, the changed paths and pslverr within their budgets\n"
}
ddm_write_file $::env(DDM_REPORT) $text
puts $text
if {[llength $failures]} {
  error "m2: [join $failures {; }]"
}
