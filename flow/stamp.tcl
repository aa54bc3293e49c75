# -----------------------------------------------------------------------------
# flow/stamp.tcl: content stamps of a stage's inputs
# -----------------------------------------------------------------------------

# Stamp file, input files, then -- and the settings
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
# Rewritten only when the sums differ, so that make redoes a stage for a change of
# content or setting and never for a date
if {$old ne $text} {
  file mkdir [file dirname $stamp]
  set channel [open $stamp.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $stamp.tmp $stamp
  puts "stamp: [file tail $stamp] changed"
}
