# -----------------------------------------------------------------------------
# flow/unit_counts.tcl: synthesized cells counted by unit
# -----------------------------------------------------------------------------
# Cell names of the flat netlist begin with their unit's instance path, such as
# u_array.g_group[2].g_lag[5].u_lag._340_; repeated units count under one pattern.
proc ddm_unit_counts {netlist path} {
  set by_top [dict create]
  set by_path [dict create]
  set instances [dict create]
  set total 0
  set channel [open $netlist r]
  set names {}
  while {[gets $channel line] >= 0} {
    # Instance line
    if {[regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\($} $line -> ref name]} {
      lappend names $name
    }
  }
  close $channel
  foreach name $names {
    incr total
    set parts [split $name .]
    if {[llength $parts] == 1} {
      dict incr by_top ddm
      continue
    }
    dict incr by_top [lindex $parts 0]
    set owner [join [lrange $parts 0 end-1] .]
    set pattern [regsub -all {\[[0-9]+\]} $owner {[*]}]
    dict incr by_path $pattern
    dict set instances $pattern $owner 1
  }
  set text "Synthesized cells by unit (slow corner), $total cells in all\n\n"
  append text [format "%-44s %8s\n" "top-level instance" cells]
  foreach unit [lsort [dict keys $by_top]] {
    append text [format "%-44s %8d\n" $unit [dict get $by_top $unit]]
  }
  append text "\n"
  append text [format "%-56s %8s %6s %8s\n" "instance path" cells count "each"]
  foreach pattern [lsort [dict keys $by_path]] {
    set cells [dict get $by_path $pattern]
    set count [dict size [dict get $instances $pattern]]
    append text [format "%-56s %8d %6d %8.0f\n" $pattern $cells $count [expr {double($cells) / $count}]]
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
