# -----------------------------------------------------------------------------
# flow/eco/m2_query.tcl: queries shared by the m2 scripts
# -----------------------------------------------------------------------------

# Width of the simulation words of stepping m2, in bits (a multiple of 96). The split
# lag's decrement needs about a dozen register bits at given values at once, which
# 3,072 random vectors seldom hit.
set m2_sim_bits 24576

# Input port that a clock pin's net comes from: up through the tree's buffers and
# clock gates, or ""
proc m2_clock_port {net} {
  for {set k 0} {$k < 64 && $net ne "NULL"} {incr k} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          set next $iterm
        }
      }
      if {$next eq ""} {
        return ""
      }
    }
    set net [$next getNet]
  }
  return ""
}

# Clock domain of an instance with a CLK pin, or ""
proc m2_inst_domain {inst} {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
    return ""
  }
  return [m2_clock_port [$clk getNet]]
}

# Spare groups of the loaded database: group number -> dict domain (the clock of the
# group's flip-flop) and x, y (its centre in um)
proc m2_spare_groups {} {
  set groups [dict create]
  foreach inst [[ddm_block] getInsts] {
    if {![regexp {^spare_([0-9]+)_ff$} [$inst getName] -> group]} {
      continue
    }
    lassign [eco_inst_centre $inst] x y
    dict set groups $group [dict create domain [m2_inst_domain $inst] x [ddm_um $x] y [ddm_um $y]]
  }
  return $groups
}

# Free spares of the loaded database counted by master and by the domain of their
# group: dict master -> domain -> count
proc m2_free_spare_counts {} {
  set groups [m2_spare_groups]
  set counts [dict create]
  foreach inst [[ddm_block] getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group] || ![metal_is_spare $inst] || ![metal_is_free_spare $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set domain [dict get $groups $group domain]
    m2_count counts $master $domain
  }
  return $counts
}

# Table of counts by master and domain, one line a master
proc m2_count_lines {counts domains} {
  set lines {}
  foreach master [lsort [dict keys $counts]] {
    set parts {}
    set total 0
    foreach domain $domains {
      set n [expr {[dict exists $counts $master $domain] ? [dict get $counts $master $domain] : 0}]
      incr total $n
      lappend parts [format "%-5s %3d" $domain $n]
    }
    lappend lines [format "  %-18s %s  total %3d" $master [join $parts "  "] $total]
  }
  return $lines
}

# Register, clock gate or macro of the loaded database by the name that synthesis gave
# it (m1_cell_key)
proc m2_cell {key} {
  foreach inst [[ddm_block] getInsts] {
    if {[m1_cell_key [$inst getName]] eq $key} {
      return $inst
    }
  }
  error "m2: no cell $key in the database"
}

# One more in a two-level count: dict KEY -> SUBKEY -> count
proc m2_count {var key subkey} {
  upvar $var counts
  set n [expr {[dict exists $counts $key $subkey] ? [dict get $counts $key $subkey] : 0}]
  dict set counts $key $subkey [incr n]
}
