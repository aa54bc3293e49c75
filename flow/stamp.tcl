# Content stamps for make: a stage is redone when the content of its inputs changes,
# not their dates.
#   tclsh flow/stamp.tcl STAMP FILE... [-- SETTING...]
# Writes the SHA-256 of the named files' contents and of the settings into STAMP, but
# only where it differs from what STAMP holds, so that the stamp's date moves only
# when an input's content or a setting has changed. A missing input is an error.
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
