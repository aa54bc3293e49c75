# -----------------------------------------------------------------------------
# flow/eco/m1_timing.tcl: m1 revision timed against its start
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal.tcl]

foreach name {DDM_M1_START DDM_M1_START_PARASITICS DDM_M1_ODB DDM_M1_PARASITICS DDM_REPORT} {
  if {![info exists ::env($name)]} {
    error "m1: $name is not set (mk/m1.mk sets it)"
  }
}
# The record check's bound: each clock's worst setup and hold within 2 % of the clk
# period of the start's
set bound_pct 2.0

# Worst setup (slow) and hold (fast) of each clock: dict clock -> {setup hold}
proc m1_clock_slacks {} {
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

# The start is timed with the parasitics that the change read, the m1 revision with
# those that its sign-off extracted.
# Run once a database (a session reads one): with DDM_M1_CLOCKS_ONLY, the start's
# clocks are written to DDM_REPORT; otherwise the m1 revision is timed and compared with
# the start's clocks in DDM_M1_START_CLOCKS.
if {[info exists ::env(DDM_M1_CLOCKS_ONLY)]} {
  eco_load [file normalize $::env(DDM_M1_START)] [file normalize $::env(DDM_M1_START_PARASITICS)]
  ddm_write_file $::env(DDM_REPORT) "[m1_clock_slacks]\n"
  exit 0
}
set channel [open $::env(DDM_M1_START_CLOCKS) r]
set before [string trim [read $channel]]
close $channel

# m1 revision
eco_load [file normalize $::env(DDM_M1_ODB)] [file normalize $::env(DDM_M1_PARASITICS)]
set after [m1_clock_slacks]
set block [ddm_block]

set failures {}
set text "Timing of $metal_variant at $eco_period ns against its start, with sign-off's parasitics of each\n"
append text "start: [eco_relative $::env(DDM_M1_START)], parasitics [eco_relative $::env(DDM_M1_START_PARASITICS)]\n"
append text "m1: [eco_relative $::env(DDM_M1_ODB)], parasitics [eco_relative $::env(DDM_M1_PARASITICS)]\n\n"
append text "Clocks (worst setup at the slow corner, worst hold at the fast corner; bound $bound_pct % of $eco_period ns = [format %.4f [expr {$bound_pct * $eco_period / 100.0}]] ns):\n"
foreach clock [lsort [dict keys $before]] {
  foreach key {setup hold} {
    set a [dict get $before $clock $key]
    set b [dict get $after $clock $key]
    set delta [expr {$b - $a}]
    set within [expr {abs($delta) <= $bound_pct * $eco_period / 100.0}]
    append text [format "  %-5s %-5s start %8.4f ns  m1 %8.4f ns  change %+8.4f ns (%+.2f %% of the period)%s\n" \
      $clock $key $a $b $delta [expr {100.0 * $delta / $eco_period}] [expr {$clock eq "clk" && !$within ? "  OVER THE BOUND" : ""}]]
    if {$clock eq "clk" && !$within} {
      lappend failures "clk $key slack moved by [format %.4f $delta] ns"
    }
  }
}

# Changed pclk paths: through the used spares' outputs into the changed registers
set spares_file [file join $eco_folder m1_spares.txt]
set outputs {}
set channel [open $spares_file r]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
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
append text "\nChanged pclk paths (through the used spares; APB budgets: setup and hold slack at least 0 with 8.0 ns max and 0 ns min APB input delay on the 20 ns pclk):\n"
foreach end $ends {
  set pin [get_pins [eco_exact $end]]
  foreach {side corner label} {max slow setup min fast hold} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -through $outputs -to $pin] 0]
    set slack [get_property $path slack]
    set clock [get_full_name [get_property $path endpoint_clock]]
    append text [format "  %-5s %-4s %-42s %8.3f ns  from %s (%s)\n" $label $corner $end $slack \
      [get_full_name [get_property $path startpoint]] $clock]
    if {$slack < 0} {
      lappend failures "$label at $end [format %.3f $slack] ns"
    }
    if {$clock ne "pclk"} {
      lappend failures "$end is on $clock, not pclk"
    }
  }
}
if {[llength $failures]} {
  append text "\nFAIL m1 timing: [join $failures {; }]\n"
} else {
  append text "\nPASS m1 timing: clk within $bound_pct % of the period of its start, the changed pclk paths within the APB budgets\n"
}
ddm_write_file $::env(DDM_REPORT) $text
puts $text
if {[llength $failures]} {
  error "m1: [join $failures {; }]"
}
