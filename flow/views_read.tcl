# Reads the views of a revision in a tool and lists what it found, for
# flow/views_check.tcl. The Liberty files are read alike in OpenSTA and in laypnr, the
# LEF abstract in laypnr:
#   sta -no_splash -exit flow/views_read.tcl
#   laypnr -exit flow/views_read.tcl
# Settings from the environment:
#   DDM_VIEWS_LIBS     the Liberty files, separated by spaces
#   DDM_VIEWS_LEF      instead, the technology LEF and the abstract, separated by a space
#   DDM_VIEWS_LISTING  the listing to write
# For Liberty files the listing has a line "library FILE NAME" for each file read, then
# "cell NAME" for each of its cells and "pin NAME DIRECTION CLOCK" for each scalar pin
# and bus bit of that cell (CLOCK is 1 for a clock pin). For a LEF it has a line
# "macro NAME CLASS WIDTH HEIGHT PINS OBSTRUCTIONS" for each macro that the abstract
# added. Either ends with the line "end"; a file that the tool refuses stops the session
# before "end" is written.
set listing $::env(DDM_VIEWS_LISTING)
set lines {}
if {[info exists ::env(DDM_VIEWS_LEF)]} {
  lassign $::env(DDM_VIEWS_LEF) tech abstract
  read_lef $tech
  set before [lmap lib [[ord::get_db] getLibs] { $lib getName }]
  read_lef $abstract
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] in $before} {
      continue
    }
    set dbu [$lib getDbUnitsPerMicron]
    foreach master [$lib getMasters] {
      lappend lines [format "macro %s %s %.3f %.3f %d %d" [$master getName] [$master getType] \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [llength [$master getMTerms]] [llength [$master getObstructions]]]
    }
  }
  set ::env(DDM_VIEWS_LIBS) {}
}
foreach path $::env(DDM_VIEWS_LIBS) {
  read_liberty $path
  # The library that this file holds: the one whose name is its "library (NAME)".
  if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} [read [set channel [open $path r]] 4096] -> name]} {
    error "views_read: $path names no library"
  }
  close $channel
  lappend lines "library $path $name"
  foreach cell [get_lib_cells $name/*] {
    set cell_name [get_property $cell name]
    lappend lines "cell $cell_name"
    foreach pin [get_lib_pins $name/$cell_name/*] {
      # OpenSTA lists a bus as a pin beside its bits; only the bits are ports.
      if {![catch {$pin is_bus} bus] && $bus} {
        continue
      }
      lappend lines "pin [get_property $pin name] [get_property $pin direction] [get_property $pin is_clock]"
    }
  }
}
lappend lines end
set channel [open $listing w]
puts $channel [join $lines \n]
close $channel
puts "views_read: wrote $listing"
