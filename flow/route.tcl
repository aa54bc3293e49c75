# -----------------------------------------------------------------------------
# flow/route.tcl: detailed route, antennas, fill, final database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
set variant [expr {[info exists ::env(DDM_VARIANT)] ? $::env(DDM_VARIANT) : "base"}]
ddm_load [file join $ddm_build 9_groute.odb] 1
set_propagated_clock [all_clocks]
read_guides [file join $ddm_build 9_groute.guide]
set_extraction_rules_file $ddm_rcx_rules
set block [ddm_block]
file mkdir [file join $ddm_build reports]

ddm_step "route: detailed route"
detailed_route -output_drc [file join $ddm_build reports 10_route_drc.rpt] -verbose 1
set markers [ddm_route_markers]
ddm_step "route: $markers markers after the route"

ddm_step "route: antenna check"
set antennas [check_antennas -report_file [file join $ddm_build reports 10_route_antenna.rpt]]
set diodes 0
set rounds 0
while {$antennas > 0 && $rounds < $ddm_antenna_rounds} {
  incr rounds
  ddm_step "route: $antennas antenna violations, repair round $rounds"
  set diodes [expr {$diodes + [llength [repair_antennas sg13g2_antennanp]]}]
  detailed_placement
  detailed_route -output_drc [file join $ddm_build reports 10_route_drc.rpt] -verbose 1
  set antennas [check_antennas -report_file [file join $ddm_build reports 10_route_antenna.rpt]]
}

ddm_step "route: filler cells"
filler_placement $ddm_fill_cells
global_connect

# Checks
set failures {}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set markers [ddm_route_markers]
if {$markers > 0} {
  lappend failures "$markers routing markers (build/ddm/reports/10_route_drc.rpt)"
}
set faults [ddm_wiring_faults]
if {$faults > 0} {
  lappend failures "$faults wiring faults"
}
if {$antennas > 0} {
  lappend failures "$antennas antenna violations (build/ddm/reports/10_route_antenna.rpt)"
}
# Supply pins joined
set unjoined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unjoined
    }
  }
}
if {$unjoined} {
  lappend failures "$unjoined supply pins on no net"
}

set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set routed [$net getWire]
  if {$routed ne "NULL"} {
    set wire [expr {$wire + [ddm_um [$routed getLength]]}]
  }
}
set text "Detailed route (stage 10), variant $variant.\n"
append text "routing markers: $markers\n"
append text "wiring faults: $faults\n"
append text "antenna violations: $antennas after $rounds repair rounds, $diodes diodes added\n"
append text [format "signal wire length: %.0f um\n" $wire]
ddm_write_file [file join $report_dir 10_route.txt] $text
puts $text

foreach failure $failures {
  puts "route: FAIL $failure"
}
if {[llength $failures]} {
  error "route: [llength $failures] failures"
}

# Final database and DEF, written before any extraction, which would drop the
# router's patches
set out [file join $ddm_build $variant]
file mkdir $out
write_db [file join $out final.odb.tmp]
write_def [file join $out final.def]
file rename -force [file join $out final.odb.tmp] [file join $out final.odb]
ddm_step "saved [file join $out final.odb] and final.def"
