# -----------------------------------------------------------------------------
# flow/eco/metal_negative.tcl: edits that the metal-only mode must refuse
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal.tcl]

# The edit that a timing round would make: the trial's weak driver resized, or a new
# buffer after it. Both change the base layers, so the mode must refuse them and write
# no database.
if {![info exists ::env(DDM_METAL_NEGATIVE)] || $::env(DDM_METAL_NEGATIVE) ni {resize add}} {
  error "metal: DDM_METAL_NEGATIVE is resize or add"
}

# Another size of a master's function: the next larger, else the next smaller, or ""
proc negative_other_size {master_name} {
  set larger [metal_larger_master $master_name]
  if {$larger ne ""} {
    return $larger
  }
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> stem size]} {
    return ""
  }
  set smaller ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" [$master getName] -> other] && $other < $size} {
        if {$smaller eq "" || $other > [lindex $smaller 1]} {
          set smaller [list [$master getName] $other]
        }
      }
    }
  }
  return [lindex $smaller 0]
}

# A weak driver of a long net on a path that the trial looks at: the one that spends
# the most time on its path; with RESIZABLE, the one among those that have another size
proc negative_driver {{resizable 0}} {
  set chosen ""
  foreach candidate [metal_long_net_candidates 0.25 150] {
    if {$resizable && [negative_other_size [dict get $candidate master]] eq ""} {
      continue
    }
    if {$chosen eq "" || [dict get $candidate delay] > [dict get $chosen delay]} {
      set chosen $candidate
    }
  }
  if {$chosen eq ""} {
    error "metal: no candidate net for the negative case"
  }
  return $chosen
}

proc metal_edit_negative_resize {} {
  set chosen [negative_driver 1]
  set inst [[ddm_block] findInst [dict get $chosen driver]]
  set larger [negative_other_size [dict get $chosen master]]
  if {$larger eq ""} {
    error "metal: [dict get $chosen master] has no other size"
  }
  $inst swapMaster [[ord::get_db] findMaster $larger]
  set line "resized [$inst getName] from [dict get $chosen master] to $larger"
  ddm_step "metal: $line"
  return [dict create lines [list $line] nets [list [dict get $chosen net]] rewired {}]
}

proc metal_edit_negative_add {} {
  set chosen [negative_driver]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [eco_exact [dict get $chosen net]]] \
    -buffer_name metal_negative_buffer -net_name metal_negative_net]
  set line "added [get_full_name $buffer] (sg13g2_buf_4) after [dict get $chosen driver] on [dict get $chosen net]"
  ddm_step "metal: $line"
  return [dict create lines [list $line] nets [list [dict get $chosen net]] rewired {}]
}

metal_round negative_$::env(DDM_METAL_NEGATIVE) [info script] [list metal_edit_negative_$::env(DDM_METAL_NEGATIVE)]
