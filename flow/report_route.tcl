# -----------------------------------------------------------------------------
# flow/report_route.tcl: trial global route of a checkpoint
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
set checkpoint $::env(DDM_CHECKPOINT)
ddm_load [file join $ddm_build $checkpoint.odb] 1
foreach {layer share} $ddm_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file mkdir [file join $ddm_build reports]
set congestion [file join $ddm_build reports ${checkpoint}_congestion.rpt]
global_route -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing

set text "Trial global route of $checkpoint (nothing saved); layer adjustments [join $ddm_layer_adjustments { }].\n"
set overflow 0
set places 0
if {[file exists $congestion]} {
  set channel [open $congestion r]
  while {[gets $channel line] >= 0} {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
      incr overflow [expr {$usage - $capacity}]
      incr places
    }
  }
  close $channel
}
append text "gcell edges over capacity: $places, tracks short: $overflow\n"
append text [format "worst setup slack on the global routes (slow corner, propagated clocks): %.3f ns\n" \
  [worst_slack -max]]
puts $text
ddm_write_file [file join $report_dir ${checkpoint}_route_trial.txt] $text
