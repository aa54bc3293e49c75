# -----------------------------------------------------------------------------
# flow/scan_swap.tcl: every flip-flop swapped for its scan twin
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set report_dir $::env(DDM_REPORTS)
ddm_load [file join $ddm_build 2_floorplan.odb]

# Scan twins (same pins, plus SCD and SCE); SCE joins scan_en, SCD stays open until
# the chains are stitched.
set twins [dict create \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set block [ddm_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: the netlist has no net scan_en"
}

set swapped 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set plain [$master getName]
  if {![dict exists $twins $plain]} {
    if {[ddm_is_flop $master] && ![string match sg13g2_sdf* $plain]} {
      error "scan_swap: flip-flop [$inst getName] of $plain has no scan twin"
    }
    continue
  }
  set twin [$db findMaster [dict get $twins $plain]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  # Twin under the same name
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  odb::dbInst_destroy $inst
  incr swapped
  dict incr by_master "$plain -> [dict get $twins $plain]"
}

# No plain flip-flop left
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] is still a plain flip-flop"
  }
}

set report "flip-flops swapped for their scan twins: $swapped\n"
dict for {pair count} $by_master {
  append report [format "  %-36s %6d\n" $pair $count]
}
ddm_write_file [file join $report_dir scan_swap.txt] $report
puts $report
ddm_save 3_scan_swap
