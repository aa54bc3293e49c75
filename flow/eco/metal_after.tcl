# -----------------------------------------------------------------------------
# flow/eco/metal_after.tcl: the trial's path timed with sign-off's parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal.tcl]

# Run twice by make: on the base with the probe's parasitics, through the driver's
# output, and on the trial with its sign-off's, through the spare's output
foreach name {DDM_ECO_START DDM_ECO_PARASITICS DDM_METAL_THROUGH DDM_REPORT} {
  if {![info exists ::env($name)]} {
    error "metal: $name is not set (mk/metal.mk sets it)"
  }
}
set path_file [file join $eco_folder trial_path.txt]
if {![file isfile $path_file]} {
  error "metal: no $path_file (the trial writes it)"
}
set channel [open $path_file r]
set trial_path [dict create {*}[read $channel]]
close $channel
set key $::env(DDM_METAL_THROUGH)
if {$key ni {through spare}} {
  error "metal: DDM_METAL_THROUGH is through or spare"
}

set odb [file normalize $::env(DDM_ECO_START)]
set spef_dir [file normalize $::env(DDM_ECO_PARASITICS)]
eco_load $odb $spef_dir
set start [dict get $trial_path start]
set start_object [get_ports -quiet [eco_exact $start]]
if {![llength $start_object]} {
  set start_object [get_pins [eco_exact $start]]
}
set through [dict get $trial_path $key]
set end [dict get $trial_path end]
set paths [find_timing_paths -path_delay max -from $start_object -through [get_pins [eco_exact $through]] -to [get_pins [eco_exact $end]]]
if {![llength $paths]} {
  error "metal: no setup path from $start through $through to $end in [eco_relative $odb]"
}
set slack [get_property [lindex $paths 0] slack]
set slacks [eco_slacks]

set text "Trial path at $eco_period ns in [eco_relative $odb], parasitics [eco_relative $spef_dir] (sign-off's extraction of that layout)\n"
append text [format "path %s -> %s through %s: setup slack %.4f ns (slow corner)\n" $start $end $through $slack]
append text "whole layout at $eco_period ns: [eco_slack_text $slacks]\n"
# Hold through the net's cells (hold does not depend on the period)
foreach pin_name [list $through] {
  set pin [get_pins [eco_exact $pin_name]]
  foreach corner {slow fast} {
    set hold [lindex [find_timing_paths -path_delay min -through $pin -corner $corner] 0]
    if {$hold ne ""} {
      append text [format "hold through %s at the %s corner: %.4f ns, %s -> %s\n" $pin_name $corner \
        [get_property $hold slack] [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]
    }
  }
}
ddm_write_file $::env(DDM_REPORT) $text
puts $text
report_checks -path_delay max -from $start_object -through [get_pins [eco_exact $through]] -to [get_pins [eco_exact $end]] \
  -fields {capacitance slew fanout net} -digits 3 > $::env(DDM_REPORT).path
