# -----------------------------------------------------------------------------
# flow/eco/m1_logic.tcl: logic of a netlist or database by simulation
# -----------------------------------------------------------------------------

# Width of a simulation word in bits, a multiple of 96
set m1_sim_bits 3072

# Liberty function into a Tcl expression over $p(PIN) and the mask $M
proc m1_tokens {function} {
  set tokens {}
  set i 0
  set n [string length $function]
  while {$i < $n} {
    set c [string index $function $i]
    if {[string is space $c]} {
      lappend tokens " "
      incr i
    } elseif {[string first $c "!'*&+|^()"] >= 0} {
      lappend tokens $c
      incr i
    } elseif {[regexp -start $i {\A[A-Za-z0-9_\[\]]+} $function word]} {
      lappend tokens $word
      incr i [string length $word]
    } else {
      error "m1: cannot read the Liberty function [list $function] at [list $c]"
    }
  }
  # Spaces count as AND between two operands only
  set out {}
  for {set k 0} {$k < [llength $tokens]} {incr k} {
    set t [lindex $tokens $k]
    if {$t ne " "} {
      lappend out $t
      continue
    }
    set prev [lindex $out end]
    set j $k
    while {$j < [llength $tokens] && [lindex $tokens $j] eq " "} {
      incr j
    }
    set next [lindex $tokens $j]
    if {$prev ne "" && [string first $prev "!*&+|^("] < 0 && $next ne "" && [string first $next "*&+|^)'"] < 0} {
      lappend out "*"
    }
    set k [expr {$j - 1}]
  }
  return $out
}

proc m1_parse_or {} {
  set left [m1_parse_xor]
  while {[lindex $::m1_toks $::m1_pos] in {+ |}} {
    incr ::m1_pos
    set left "($left | [m1_parse_xor])"
  }
  return $left
}

proc m1_parse_xor {} {
  set left [m1_parse_and]
  while {[lindex $::m1_toks $::m1_pos] eq "^"} {
    incr ::m1_pos
    set left "($left ^ [m1_parse_and])"
  }
  return $left
}

proc m1_parse_and {} {
  set left [m1_parse_unary]
  while {[lindex $::m1_toks $::m1_pos] in {* &}} {
    incr ::m1_pos
    set left "($left & [m1_parse_unary])"
  }
  return $left
}

proc m1_parse_unary {} {
  set t [lindex $::m1_toks $::m1_pos]
  if {$t eq "!"} {
    incr ::m1_pos
    set value "(\$M ^ [m1_parse_unary])"
  } elseif {$t eq "("} {
    incr ::m1_pos
    set value [m1_parse_or]
    if {[lindex $::m1_toks $::m1_pos] ne ")"} {
      error "m1: unbalanced Liberty function [join $::m1_toks {}]"
    }
    incr ::m1_pos
  } elseif {$t eq "0"} {
    incr ::m1_pos
    set value 0
  } elseif {$t eq "1"} {
    incr ::m1_pos
    set value "\$M"
  } elseif {[regexp {^[A-Za-z_]} $t]} {
    incr ::m1_pos
    lappend ::m1_used $t
    set value "\$p($t)"
  } else {
    error "m1: unexpected [list $t] in the Liberty function [join $::m1_toks {}]"
  }
  while {[lindex $::m1_toks $::m1_pos] eq "'"} {
    incr ::m1_pos
    set value "(\$M ^ $value)"
  }
  return $value
}

# {expression used-pins} of a Liberty function
proc m1_function_expr {function} {
  set ::m1_toks [m1_tokens $function]
  set ::m1_pos 0
  set ::m1_used {}
  set expression [m1_parse_or]
  if {$::m1_pos != [llength $::m1_toks]} {
    error "m1: cannot read the Liberty function [list $function]"
  }
  return [list $expression [lsort -unique $::m1_used]]
}

# A master: dict kind (comb, leaf or none), outputs {PIN {expr pins} ...} of a
# combinational cell, or states {PIN STATE} of a leaf cell, and inputs (signal inputs).
# The functions come from the kit's Liberty, which must be loaded (ddm_read_views).
proc m1_master_info {master_name} {
  if {[info exists ::m1_masters($master_name)]} {
    return $::m1_masters($master_name)
  }
  set cells [get_lib_cells -quiet */$master_name]
  set info [dict create kind none outputs {} states {} inputs {}]
  set lef [[ord::get_db] findMaster $master_name]
  if {$lef ne "NULL" && [$lef isBlock]} {
    # A macro: every output a leaf, its inputs compared; pins by bit from the LEF
    set inputs {}
    set states {}
    foreach mterm [$lef getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        lappend states [$mterm getName] [$mterm getName]
      }
    }
    set info [dict create kind leaf outputs {} states $states inputs $inputs]
  } elseif {[llength $cells]} {
    set inputs {}
    set outputs {}
    set states {}
    set comb 1
    # One library's pins (each corner's Liberty has the cell)
    set seen {}
    foreach lib_pin [get_lib_pins -quiet */$master_name/*] {
      set pin [get_property $lib_pin name]
      if {[dict exists $seen $pin]} {
        continue
      }
      dict set seen $pin 1
      set direction [get_property $lib_pin direction]
      if {$direction eq "input"} {
        lappend inputs $pin
      } elseif {$direction in {output tristate}} {
        set function [get_property $lib_pin function]
        lappend outputs $pin $function
      }
    }
    set compiled {}
    foreach {pin function} $outputs {
      if {$function eq ""} {
        set comb 0
        lappend states $pin $pin
        continue
      }
      lassign [m1_function_expr $function] expression used
      foreach name $used {
        if {$name ni $inputs} {
          set comb 0
        }
      }
      lappend states $pin $function
      lappend compiled $pin [list $expression $used]
    }
    if {![llength $outputs]} {
      set kind none
    } elseif {$comb} {
      set kind comb
    } else {
      set kind leaf
    }
    set info [dict create kind $kind outputs [expr {$comb ? $compiled : {}}] states $states inputs $inputs]
  }
  set ::m1_masters($master_name) $info
  return $info
}

# Name of a register, clock gate or macro: backslashes and the suffix after "$" gone
proc m1_cell_key {name} {
  set name [string map {\\ {}} $name]
  set cut [string first \$ $name]
  if {$cut > 0} {
    set name [string range $name 0 [expr {$cut - 1}]]
  }
  return $name
}

# Compare pins of a leaf cell: D and RESET_B of a register, GATE of a clock gate, every
# input of a macro
proc m1_compare_pins {master_name inputs} {
  if {[regexp {^sg13g2_s?df} $master_name]} {
    return [lsearch -all -inline -regexp $inputs {^(D|RESET_B)$}]
  }
  if {[regexp {lgcp} $master_name]} {
    return [lsearch -all -inline -exact $inputs GATE]
  }
  if {[regexp {^sg13g2_} $master_name]} {
    return {}
  }
  return [lsearch -all -inline -not -regexp $inputs {^(CLK|A_CLK|B_CLK)$}]
}

# A new, empty model
proc m1_model_new {} {
  return [dict create cells {} leaves {} points {} driven {} nets {} rename {}]
}

# One instance into the model: its master, its name, its pins {PIN NET ...}
proc m1_model_add {model_var inst master_name pins} {
  upvar $model_var model
  set info [m1_master_info $master_name]
  set kind [dict get $info kind]
  if {$kind eq "none"} {
    return
  }
  set key [m1_cell_key $inst]
  if {[dict exists $model rename $key]} {
    set key [dict get $model rename $key]
  }
  if {$kind eq "comb"} {
    set outs {}
    foreach {pin compiled} [dict get $info outputs] {
      if {[dict exists $pins $pin]} {
        set net [dict get $pins $pin]
        lappend outs $pin $net $compiled
        dict set model driven $net $inst
      }
    }
    if {[llength $outs]} {
      set ins {}
      foreach pin [dict get $info inputs] {
        if {[dict exists $pins $pin]} {
          lappend ins $pin [dict get $pins $pin]
        }
      }
      dict lappend model cells [list $inst $master_name $ins $outs]
    }
    return
  }
  foreach {pin state} [dict get $info states] {
    if {[dict exists $pins $pin]} {
      set net [dict get $pins $pin]
      if {$state eq "IQN"} {
        dict set model leaves $net [list not "$key/IQ"]
      } elseif {$state eq "IQ"} {
        dict set model leaves $net [list is "$key/IQ"]
      } else {
        dict set model leaves $net [list is "$key/$pin"]
      }
      dict set model driven $net $inst
    }
  }
  foreach pin [m1_compare_pins $master_name [dict get $info inputs]] {
    if {[dict exists $pins $pin]} {
      dict set model points "$key/$pin" [dict get $pins $pin]
    }
  }
}

# A synthesized netlist (one flat module, no assign) into a model. RENAME maps a cell's
# key to another (a spare flip-flop to the register that it holds).
proc m1_read_verilog {path {rename {}}} {
  set model [m1_model_new]
  dict set model rename $rename
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set ports_in {}
  set ports_out {}
  foreach {- direction range names} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\])?\s*([^;]+);} $text] {
    foreach name [split [string map {, " "} $names]] {
      if {$name eq ""} {
        continue
      }
      set bits [list $name]
      if {$range ne ""} {
        regexp {\[([0-9]+):([0-9]+)\]} $range -> high low
        set bits {}
        for {set b $low} {$b <= $high} {incr b} {
          lappend bits "$name\[$b\]"
        }
      }
      if {$direction eq "input"} {
        lappend ports_in {*}$bits
      } else {
        lappend ports_out {*}$bits
      }
    }
  }
  set inst ""
  foreach line [split $text \n] {
    if {$inst eq ""} {
      if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\($} $line -> master inst]} {
        set pins {}
      }
      continue
    }
    if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
      set net [string trim $net]
      if {[string index $net 0] eq "\{"} {
        # A bus: the concatenation's first net is the highest bit
        set bits [lmap part [split [string trim $net "\{\} "] ,] {string trim [string map {\\ {}} $part]}]
        set high [expr {[llength $bits] - 1}]
        foreach bit $bits {
          if {$bit ne ""} {
            dict set pins "$pin\[$high\]" $bit
          }
          incr high -1
        }
      } elseif {$net ne ""} {
        dict set pins $pin [string map {\\ {}} $net]
      }
    } elseif {[regexp {^\s*\);} $line]} {
      m1_model_add model [string map {\\ {}} $inst] $master $pins
      set inst ""
    } else {
      error "m1: cannot read the line [list $line] of $path"
    }
  }
  foreach port $ports_in {
    dict set model leaves $port [list is "port $port"]
  }
  foreach port $ports_out {
    dict set model points "port $port" $port
  }
  return $model
}

# The loaded database into a model; RENAME as for m1_read_verilog
proc m1_read_block {{rename {}}} {
  set model [m1_model_new]
  dict set model rename $rename
  set block [ddm_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict set pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    m1_model_add model [$inst getName] [$master getName] $pins
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      dict set model leaves [$net getName] [list is "port [$bterm getName]"]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      dict set model points "port [$bterm getName]" [$net getName]
    }
  }
  return $model
}

# The word of a leaf: the same for the same name in every model. A third of the bits is
# 1 with probability 1/2, a third with 1/8 and a third with 7/8, so that wide decodes
# (an address compared with a constant) are hit too.
proc m1_leaf_word {name} {
  global m1_sim_bits
  if {[info exists ::m1_words($name)]} {
    return $::m1_words($name)
  }
  expr {srand([zlib crc32 $name])}
  set third [expr {$m1_sim_bits / 3}]
  set hex ""
  foreach kind {half eighth seven} {
    for {set k 0} {$k < $third / 16} {incr k} {
      set a [expr {int(rand() * 65536)}]
      if {$kind eq "eighth"} {
        set a [expr {$a & int(rand() * 65536) & int(rand() * 65536)}]
      } elseif {$kind eq "seven"} {
        set a [expr {$a | int(rand() * 65536) | int(rand() * 65536)}]
      }
      append hex [format %04x $a]
    }
  }
  set ::m1_words($name) [expr "0x$hex"]
  return $::m1_words($name)
}

proc m1_mask {} {
  global m1_sim_bits
  return [expr {(1 << $m1_sim_bits) - 1}]
}

# Word of a leaf entry {is NAME} or {not NAME}
proc m1_leaf_value {entry} {
  lassign $entry how name
  set word [m1_leaf_word $name]
  if {$how eq "not"} {
    return [expr {[m1_mask] ^ $word}]
  }
  return $word
}

# Simulation: a dict net -> word for every net of the model. FORCE: net -> word, values
# that replace a net's own (leaves or driven nets).
proc m1_simulate {model {force {}}} {
  set M [m1_mask]
  set values [dict create]
  dict for {net entry} [dict get $model leaves] {
    dict set values $net [m1_leaf_value $entry]
  }
  dict for {net word} $force {
    dict set values $net $word
  }
  # Cells in order (Kahn): a cell waits for its inputs that other cells drive
  set cells [dict get $model cells]
  set count [llength $cells]
  set waiting [lrepeat $count 0]
  set fanout [dict create]
  set driven [dict create]
  for {set i 0} {$i < $count} {incr i} {
    foreach {pin net expression} [lindex $cells $i 3] {
      dict set driven $net $i
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set wait 0
    foreach {pin net} [lindex $cells $i 2] {
      if {[dict exists $driven $net] && ![dict exists $force $net]} {
        incr wait
        dict lappend fanout $net $i
      }
    }
    lset waiting $i $wait
  }
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $waiting $i] == 0} {
      lappend queue $i
    }
  }
  set done 0
  while {[llength $queue]} {
    set next {}
    foreach i $queue {
      incr done
      lassign [lindex $cells $i] inst master ins outs
      array unset p
      foreach {pin net} $ins {
        if {[dict exists $values $net]} {
          set p($pin) [dict get $values $net]
        } else {
          # An input on a net that nothing drives: a leaf of its own
          set p($pin) [m1_leaf_word "float $net"]
          dict set values $net $p($pin)
        }
      }
      foreach {pin net compiled} $outs {
        if {[dict exists $force $net]} {
          continue
        }
        lassign $compiled expression used
        foreach name $used {
          if {![info exists p($name)]} {
            set p($name) [m1_leaf_word "float $inst/$name"]
          }
        }
        dict set values $net [expr $expression]
        if {[dict exists $fanout $net]} {
          foreach j [dict get $fanout $net] {
            set left [expr {[lindex $waiting $j] - 1}]
            lset waiting $j $left
            if {$left == 0} {
              lappend next $j
            }
          }
        }
      }
    }
    set queue $next
  }
  if {$done != $count} {
    error "m1: [expr {$count - $done}] of $count cells lie on combinational loops; no simulation"
  }
  return $values
}

# Word at a compare point of a simulated model
proc m1_point_value {model values point} {
  set net [dict get $model points $point]
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  return [m1_leaf_word "float $net"]
}

# Compare points of two models: dict differ (points whose words differ), only_a,
# only_b (points of one model alone), equal (count). Equal words mean equal functions
# on the vectors simulated, a strong hint and no proof; sign-off's equivalence is the
# proof.
proc m1_compare {model_a values_a model_b values_b} {
  set differ {}
  set only_a {}
  set only_b {}
  set equal 0
  set points_b [dict get $model_b points]
  dict for {point net} [dict get $model_a points] {
    if {![dict exists $points_b $point]} {
      lappend only_a $point
      continue
    }
    if {[m1_point_value $model_a $values_a $point] == [m1_point_value $model_b $values_b $point]} {
      incr equal
    } else {
      lappend differ $point
    }
  }
  dict for {point net} $points_b {
    if {![dict exists [dict get $model_a points] $point]} {
      lappend only_b $point
    }
  }
  return [dict create differ [lsort $differ] only_a [lsort $only_a] only_b [lsort $only_b] equal $equal]
}

# Registers of a list of compare points (their key before "/")
proc m1_point_cells {points} {
  set cells {}
  foreach point $points {
    lappend cells [string range $point 0 [expr {[string last / $point] - 1}]]
  }
  return [lsort -unique $cells]
}
