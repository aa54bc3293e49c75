# -----------------------------------------------------------------------------
# flow/cell_growth.tcl: cells added and removed by stage and cause
# -----------------------------------------------------------------------------

# Report, then STAGE=LIST for each stage in flow order (lists of flow/cell_list.tcl)
set report [lindex $argv 0]
set stages {}
foreach pair [lrange $argv 1 end] {
  if {![regexp {^([^=]+)=(.+)$} $pair -> stage path]} {
    puts stderr "cell_growth: '$pair' is no STAGE=LIST"
    exit 1
  }
  lappend stages $stage $path
}
if {[llength $stages] < 4} {
  puts stderr "cell_growth: two stages at least"
  exit 1
}

# Kind of a master, as runs/layout.txt counts them
proc kind {master} {
  foreach {pattern kind} {
    {^sg13g2_s?df} flip-flops
    {^sg13g2_(buf|inv)_} buffers_inverters
    {^sg13g2_dlygate} delay_cells
    {^sg13g2_tie} ties
    {^sg13g2_antennanp} antenna_diodes
    {lgcp} clock_gates
  } {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  return logic
}

proc read_list {path} {
  if {![file isfile $path]} {
    puts stderr "cell_growth: no list $path"
    exit 1
  }
  set cells [dict create]
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} {
      puts stderr "cell_growth: $path: unread line '$line'"
      exit 1
    }
    lassign $line name master cause
    dict set cells $name [list $master $cause]
  }
  close $channel
  return $cells
}

set causes {netlist spares clock_tree scan reset_trees port_buffers ties constant_buffers hold timing_buffers fanout_slew antenna}
set kinds {logic flip-flops clock_gates buffers_inverters delay_cells ties antenna_diodes}
set lists {}
foreach {stage path} $stages {
  lappend lists $stage [read_list $path]
}

set text "Placed cells by stage and cause (filler cells and macros left out); written by\nflow/cell_growth.tcl from the lists of flow/cell_list.tcl (make).\n"
set first_stage [lindex $lists 0]
set first [lindex $lists 1]
set last [lindex $lists end]
append text [format "%s: %d cells; %s: %d cells; %+d\n\n" $first_stage [dict size $first] [lindex $lists end-1] \
  [dict size $last] [expr {[dict size $last] - [dict size $first]}]]

# Added cells by their cause in the new list, removed ones by that in the old
set net [dict create]
append text [format "%-12s %-17s %8s %8s %8s\n" stage cause added removed net]
foreach {stage cells} [lrange $lists 2 end] {
  set added [dict create]
  set removed [dict create]
  dict for {name entry} $cells {
    if {![dict exists $first $name]} {
      dict incr added [lindex $entry 1]
    }
  }
  dict for {name entry} $first {
    if {![dict exists $cells $name]} {
      dict incr removed [lindex $entry 1]
    }
  }
  set total_added 0
  set total_removed 0
  foreach cause $causes {
    set plus [expr {[dict exists $added $cause] ? [dict get $added $cause] : 0}]
    set minus [expr {[dict exists $removed $cause] ? [dict get $removed $cause] : 0}]
    if {$plus || $minus} {
      append text [format "%-12s %-17s %8d %8d %+8d\n" $stage $cause $plus $minus [expr {$plus - $minus}]]
      dict incr net $cause [expr {$plus - $minus}]
    }
    incr total_added $plus
    incr total_removed $minus
  }
  append text [format "%-12s %-17s %8d %8d %+8d   (%d cells)\n" $stage "all" $total_added $total_removed \
    [expr {$total_added - $total_removed}] [dict size $cells]]
  set first $cells
}

append text "\nNet change by cause, first to last stage:\n"
set sum 0
foreach cause $causes {
  if {[dict exists $net $cause]} {
    append text [format "  %-17s %+8d\n" $cause [dict get $net $cause]]
    incr sum [dict get $net $cause]
  }
}
append text [format "  %-17s %+8d\n" all $sum]

# Kinds at each stage
append text "\nCells by kind:\n[format %-18s kind]"
foreach {stage cells} $lists {
  append text [format " %11s" $stage]
}
append text "\n"
foreach kind $kinds {
  append text [format %-18s $kind]
  foreach {stage cells} $lists {
    set count 0
    dict for {name entry} $cells {
      if {[kind [lindex $entry 0]] eq $kind} {
        incr count
      }
    }
    append text [format " %11d" $count]
  }
  append text "\n"
}

set channel [open $report w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
