# -----------------------------------------------------------------------------
# flow/stamp.tcl: content stamps of a stage's inputs
# -----------------------------------------------------------------------------
# Usage: tclsh flow/stamp.tcl STAMP FILE... [-- SETTING...]
# A stage is redone when the content of its inputs or a setting changes, not a date:
# the stamp is rewritten only when the SHA-256 sums differ from what it holds.
set separator [lsearch -exact $argv --]
if {$separator < 0} {
  set files [lrange $argv 1 end]
  set settings {}
} else {
  set files [lrange $argv 1 [expr {$separator - 1}]]
  set settings [lrange $argv [expr {$separator + 1}] end]
}
set stamp [lindex $argv 0]

set lines {}
foreach file $files {
  if {![file isfile $file]} {
    puts stderr "stamp: input $file is missing"
    exit 1
  }
  lappend lines "[lindex [exec sha256sum $file] 0]  $file"
}
foreach setting $settings {
  lappend lines "setting  $setting"
}
set text "[join $lines \n]\n"

set old ""
if {[file exists $stamp]} {
  set channel [open $stamp r]
  set old [read $channel]
  close $channel
}
if {$old ne $text} {
  file mkdir [file dirname $stamp]
  set channel [open $stamp.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $stamp.tmp $stamp
  puts "stamp: [file tail $stamp] changed"
}
