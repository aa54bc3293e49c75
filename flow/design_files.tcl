# Prints one entry of the design description design.json, one word a line:
#   tclsh flow/design_files.tcl design.json files|top|inc
# The flow's make rules use it to hand the RTL list to synthesis.
package require json
lassign $argv design_json key
set channel [open $design_json r]
set design [json::json2dict [read $channel]]
close $channel
if {![dict exists $design $key]} {
  puts stderr "design_files: $design_json has no key '$key'"
  exit 1
}
foreach word [dict get $design $key] {
  puts $word
}
