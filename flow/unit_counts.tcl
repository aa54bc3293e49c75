# Cell counts by unit of the synthesized netlist, sourced by flow/synth.tcl, which calls
# ddm_unit_counts on the flat netlist that it has written. The units are kept apart as modules and the netlist is written flat with
# their paths, so every cell's name begins with the instance path of its unit:
#   u_corr.g_group[2].g_lag[5].u_lag._340_  is a cell of one ddm_lag.
# Table 1 counts by top-level instance (cells of the top itself under "ddm").
# Table 2 counts by instance path with indexes replaced by [*], with the number of
# instances, so that repeated units (the 64 lags) show their count each.
proc ddm_unit_counts {netlist path} {
  set by_top [dict create]
  set by_path [dict create]
  set instances [dict create]
  set total 0
  set channel [open $netlist r]
  set names {}
  while {[gets $channel line] >= 0} {
    # An instance: "  CELL NAME (" or "  CELL \ESCAPED.NAME  (".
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
  set text "Synthesized cells by unit (gatesyn, slow corner), $total cells in all\n\n"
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
