# -----------------------------------------------------------------------------
# flow/design_files.tcl: one entry of design.json, a word a line
# -----------------------------------------------------------------------------

package require json
# A key of the design file: files, top, inc or defines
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
