# -----------------------------------------------------------------------------
# flow/eco/m2_change.tcl: stepping m2 in the metal layers alone
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal.tcl]
source [file join [file dirname [info script]] m1_logic.tcl]
source [file join [file dirname [info script]] m2_query.tcl]

# Both reference netlists and the start's pairing list (none for a start without a
# used spare flip-flop), from make
foreach name {DDM_M2_M1_NETLIST DDM_M2_NETLIST DDM_M2_START_PAIRING} {
  if {![info exists ::env($name)]} {
    error "m2: $name is not set (mk/m2.mk sets it)"
  }
}
set m1_sim_bits $m2_sim_bits

# Registers that the change reads or edits, by the names that synthesis keeps
set m2_clk_up u_cdc.u_clk_up.stage2
set m2_clk_up_first u_cdc.u_clk_up.stage1
set m2_rst_clk u_rst_clk.stage2
set m2_acc u_apb.acc_q
set m2_prdata0 {u_apb.prdata_q[0]}
set m2_lag_rd u_ctm.lag_rd
set m2_j_rd u_ctm.j_rd
set m2_ab_lag u_ctm.ab_lag
set m2_func_ports {scan_en test_mode}
# Filled by the edits
set m2_facts [dict create spares {} nets {} lines {} released {} changed {}]

# ---------------------------------------------------------------------------------
# Words of the loaded database
# ---------------------------------------------------------------------------------

proc m2_func_forces {model} {
  global m2_func_ports
  set force {}
  dict for {net entry} [dict get $model leaves] {
    if {[lindex $entry 0] eq "is" && [regexp {^port (.*)$} [lindex $entry 1] -> port] && $port in $m2_func_ports} {
      dict set force $net 0
    }
  }
  return $force
}

# Hash of a word for the index of nets by word
proc m2_hash {word} {
  return [expr {$word % 2305843009213693951}]
}

# Index of the database's nets by word: hash -> net names
proc m2_index {} {
  global m2_values m2_by_hash
  set m2_by_hash [dict create]
  dict for {net word} $m2_values {
    dict lappend m2_by_hash [m2_hash $word] $net
  }
}

proc m2_set_word {net word} {
  global m2_values m2_by_hash
  dict set m2_values $net $word
  dict lappend m2_by_hash [m2_hash $word] $net
}

proc m2_word {net} {
  global m2_values
  if {![dict exists $m2_values $net]} {
    error "m2: no word for the net $net"
  }
  return [dict get $m2_values $net]
}

# Word of a register's output by its key
proc m2_reg_word {key} {
  return [m1_leaf_word "$key/IQ"]
}

# Word of an input port
proc m2_port_word {name} {
  return [m1_leaf_word "port $name"]
}

# Loads of a net: input pins and output ports
proc m2_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A net that existing logic takes: one of its loads is neither a buffer nor a delay
# cell, and it is no port's net
proc m2_is_tap {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![eco_is_buffer [$master getName]] && [$master getType] ne "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}

# Nets of the database that carry WORD and take ROOM more loads, nearest driver first
# to an instance: net names
proc m2_nets_of {word near {tap 0} {room 1}} {
  global m2_by_hash m2_values ddm_fanout_limit
  set block [ddm_block]
  set key [m2_hash $word]
  if {![dict exists $m2_by_hash $key]} {
    return {}
  }
  set found {}
  foreach name [lsort -unique [dict get $m2_by_hash $key]] {
    if {[dict get $m2_values $name] != $word} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_tie_* $name]} {
      continue
    }
    if {[m2_loads $net] + $room > $ddm_fanout_limit || ($tap && ![m2_is_tap $net])} {
      continue
    }
    set driver [eco_net_driver $net]
    if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
      continue
    }
    set distance 1e9
    if {$driver ne "NULL"} {
      set distance [m2_distance [$driver getInst] $near]
    }
    lappend found [list $distance $name]
  }
  return [lmap pair [lsort -real -index 0 $found] {lindex $pair 1}]
}

proc m2_distance {a b} {
  lassign [eco_inst_centre $a] ax ay
  lassign [eco_inst_centre $b] bx by
  return [ddm_um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# ---------------------------------------------------------------------------------
# Spare gates
# ---------------------------------------------------------------------------------

# Point that a new gate is placed nearest to: the centre of the drivers of its input
# nets and of the instance NEAR (its load, or the region of the change), in database
# units. The drivers pull a chain of spares along its path instead of scattering it.
proc m2_centre {nets near} {
  set points [list [eco_inst_centre $near]]
  foreach name $nets {
    set net [[ddm_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [eco_net_driver $net]
    if {$driver ne "NULL"} {
      lappend points [eco_inst_centre [$driver getInst]]
    }
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The nearest free spare of a master to a point, taken off its ties
proc m2_take {master point} {
  lassign $point x y
  set spares [metal_free_spares $master $x $y]
  if {![llength $spares]} {
    error "m2: no free spare $master"
  }
  set inst [lindex $spares 0 1]
  # Tie nets are held against repairs, and the mode removes one that the spare leaves
  # without load: the hold is lifted first and put back on those that remain
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_tie_* [$net getName]] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held [$net getName]
    }
  }
  metal_take_spare $inst
  foreach name [lsort -unique $held] {
    set net [[ddm_block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  return $inst
}

# A pin onto a net (made if new), recorded for the lists and the report
proc m2_wire {inst pin net_name} {
  global m2_facts
  set block [ddm_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "m2: [$inst getName] has no pin $pin"
  }
  metal_connect $iterm $net
  dict lappend m2_facts nets $net_name
  return $net
}

# A spare gate of MASTER, nearest to its inputs' drivers and NEAR, with its inputs on the given nets ({PIN NET
# ...}); its output drives the new net INST_net, whose word it sets. Returns the net.
proc m2_gate {master inputs near label} {
  global m2_facts
  set inst [m2_take $master [m2_centre [dict values $inputs] $near]]
  set info [m1_master_info $master]
  set M [m1_mask]
  foreach {pin net} $inputs {
    m2_wire $inst $pin $net
    set p($pin) [m2_word $net]
  }
  lassign [dict get $info outputs] out compiled
  lassign $compiled expression used
  set output "[$inst getName]_net"
  m2_wire $inst $out $output
  m2_set_word $output [expr $expression]
  dict lappend m2_facts spares [$inst getName]
  dict lappend m2_facts lines [format "%s: %s (%s) %s -> %s" $label [$inst getName] $master \
    [join [lmap {pin net} $inputs {format %s=%s $pin $net}] { }] $output]
  return $output
}

# A net that carries WORD and takes USES more loads (a tap behind the input buffers
# where TAP is set), nearest to NEAR; where only its complement exists, a spare inverter
# makes it, and where the net has room for one load alone, a spare buffer copies it.
# "" if no net carries the word or its complement.
proc m2_signal {word near label {tap 0} {uses 1}} {
  set found [m2_nets_of $word $near $tap $uses]
  if {[llength $found]} {
    return [lindex $found 0]
  }
  set found [m2_nets_of [expr {[m1_mask] ^ $word}] $near $tap]
  if {[llength $found]} {
    return [m2_gate sg13g2_inv_2 [list A [lindex $found 0]] $near "$label (inverted)"]
  }
  set found [m2_nets_of $word $near $tap]
  if {[llength $found]} {
    return [m2_gate sg13g2_buf_4 [list A [lindex $found 0]] $near "$label (copy)"]
  }
  return ""
}

# As m2_signal, but an error where no net carries the word or its complement
proc m2_need {word near label {tap 0} {uses 1}} {
  set net [m2_signal $word $near $label $tap $uses]
  if {$net eq ""} {
    error "m2: no net of the database carries $label or its complement with room for a load"
  }
  return $net
}

# A spare that the start used and whose output now drives nothing goes back to its
# group's ties: every signal input onto a tie net of its group with room for a load.
# Returns 1 if it released the cell.
proc m2_release {inst} {
  global m2_facts ddm_fanout_limit
  set block [ddm_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [m2_loads [$iterm getNet]] > 0} {
      return 0
    }
  }
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  set ties {}
  foreach net [$block getNets] {
    if {[string match "spare_tie_${group}_*_net" [$net getName]]} {
      lappend ties $net
    }
  }
  set lines {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict lappend m2_facts nets [$net getName]
        metal_connect $iterm NULL
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
          $net setDoNotTouch 0
          odb::dbNet_destroy $net
        }
      }
      continue
    }
    set tie ""
    foreach net $ties {
      if {[m2_loads $net] < $ddm_fanout_limit} {
        set tie $net
        break
      }
    }
    if {$tie eq ""} {
      error "m2: group $group has no tie net with room for [$inst getName]"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict lappend m2_facts nets [$old getName]
    }
    metal_connect $iterm $tie
    dict lappend m2_facts nets [$tie getName]
    lappend lines "[[$iterm getMTerm] getName]=[$tie getName]"
  }
  dict lappend m2_facts released [$inst getName]
  dict lappend m2_facts lines "released: [$inst getName] drove no load and is back on its ties ([join $lines {, }])"
  if {![metal_is_free_spare $inst]} {
    error "m2: [$inst getName] is not free after its release"
  }
  return 1
}

# ---------------------------------------------------------------------------------
# Cones of the database model
# ---------------------------------------------------------------------------------

# Combinational cells in the fan-in of NET down to DEPTH cells, inputs first:
# list of model cells {inst master ins outs}
proc m2_cone {net depth} {
  global m2_driver m2_model
  set order {}
  set seen [dict create]
  m2_cone_walk $net $depth order seen
  return $order
}

proc m2_cone_walk {net depth order_var seen_var} {
  global m2_driver m2_model
  upvar $order_var order
  upvar $seen_var seen
  if {$depth <= 0 || ![dict exists $m2_driver $net]} {
    return
  }
  set index [dict get $m2_driver $net]
  if {[dict exists $seen $index]} {
    return
  }
  dict set seen $index 1
  set cell [lindex [dict get $m2_model cells] $index]
  foreach {pin input} [lindex $cell 2] {
    m2_cone_walk $input [expr {$depth - 1}] order seen
  }
  lappend order $cell
}

# Words of a cone's nets with one input pin's word replaced: dict net -> word
proc m2_cone_eval {cone override_inst override_pin override_word} {
  set M [m1_mask]
  set local [dict create]
  foreach cell $cone {
    lassign $cell inst master ins outs
    array unset p
    foreach {pin net} $ins {
      if {$inst eq $override_inst && $pin eq $override_pin} {
        set p($pin) $override_word
      } elseif {[dict exists $local $net]} {
        set p($pin) [dict get $local $net]
      } else {
        set p($pin) [m2_word $net]
      }
    }
    foreach {pin net compiled} $outs {
      lassign $compiled expression used
      dict set local $net [expr $expression]
    }
  }
  return $local
}

# The input pin of the cone of NET, nearest to NET first, whose word W, replaced by
# W | TERM (or W & ~TERM for a pin of the other sense), makes NET's word equal TARGET on
# the bits of CARE: {inst pin net sense}, or ""
proc m2_find_pin {net depth term target care} {
  set M [m1_mask]
  set cone [m2_cone $net $depth]
  set want [expr {$target & $care}]
  if {(([m2_word $net]) & $care) == $want} {
    error "m2: $net already has the function sought"
  }
  foreach cell [lreverse $cone] {
    lassign $cell inst master ins outs
    foreach {pin input} $ins {
      set word [m2_word $input]
      foreach sense {or and} {
        set changed [expr {$sense eq "or" ? ($word | $term) : ($word & ($M ^ $term))}]
        if {$changed == $word} {
          continue
        }
        set local [m2_cone_eval $cone $inst $pin $changed]
        if {[dict exists $local $net] && ([dict get $local $net] & $care) == $want} {
          return [list $inst $pin $input $sense]
        }
      }
    }
  }
  return ""
}

# Move one pin of an instance (by name) onto a net
proc m2_move_pin {inst_name pin net_name} {
  global m2_facts
  set inst [[ddm_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [[$iterm getNet] getName]
  metal_connect $iterm [[ddm_block] findNet $net_name]
  dict lappend m2_facts nets $old $net_name
  dict lappend m2_facts changed $inst_name
  return $old
}

# ---------------------------------------------------------------------------------
# The change
# ---------------------------------------------------------------------------------

proc m2_edit_change {} {
  global m2_facts m2_values m2_model m2_driver m2_clk_up m2_acc m2_prdata0 m2_lag_rd m2_j_rd m2_ab_lag
  global m2_clk_up_first m2_rst_clk
  set block [ddm_block]
  set M [m1_mask]
  set lines {}

  # Pairing of the start: a spare flip-flop that holds a register of the references
  set rename [dict create]
  set pairing $::env(DDM_M2_START_PAIRING)
  if {$pairing ne ""} {
    set channel [open $pairing r]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2 && [string index $line 0] ne "#"} {
        dict set rename {*}$line
      }
    }
    close $channel
  }

  # Both references, and the start against the m1 reference
  set m1_model [m1_read_verilog $::env(DDM_M2_M1_NETLIST)]
  set m1_values [m1_simulate $m1_model [m2_func_forces $m1_model]]
  set m2_ref [m1_read_verilog $::env(DDM_M2_NETLIST)]
  set m2_ref_values [m1_simulate $m2_ref [m2_func_forces $m2_ref]]
  set m2_model [m1_read_block $rename]
  set m2_values [m1_simulate $m2_model [m2_func_forces $m2_model]]
  set check [m1_compare $m2_model $m2_values $m1_model $m1_values]
  if {[llength [dict get $check differ]] || [llength [dict get $check only_b]]} {
    error "m2: the start database is not stepping m1's logic: [join [lrange [concat [dict get $check differ] [dict get $check only_b]] 0 9] {, }]"
  }
  lappend lines "start database: equal to [eco_relative [file normalize $::env(DDM_M2_M1_NETLIST)]] at all [dict get $check equal] compare points of the netlist (simulation, $::m1_sim_bits vectors, scan_en and test_mode at 0[expr {[dict size $rename] ? ", [join [lmap {spare register} $rename {format "%s as %s" $spare $register}] {, }]" : ""}])"
  set m2_driver [dict create]
  set index 0
  foreach cell [dict get $m2_model cells] {
    foreach {pin net compiled} [lindex $cell 3] {
      dict set m2_driver $net $index
    }
    incr index
  }
  m2_index
  set target [dict create]
  dict for {point net} [dict get $m2_ref points] {
    dict set target $point [m1_point_value $m2_ref $m2_ref_values $point]
  }

  # E2, the refused command: err gains want_cmd_q & ~clk_up. The pin sought is the one
  # whose OR with ~clk_up gives pslverr the m2 function wherever acc_q is 1; it is the
  # cmd_pending input of the gate that forms err, whose output feeds pslverr and wr_ok.
  set acc [m2_reg_word $m2_acc]
  set up [m2_reg_word $m2_clk_up]
  set pslverr_net [[[$block findBTerm pslverr] getNet] getName]
  set found [m2_find_pin $pslverr_net 8 [expr {$M ^ $up}] [dict get $target {port pslverr}] $acc]
  if {$found eq ""} {
    error "m2: no input pin in the cone of pslverr takes the term ~clk_up"
  }
  lassign $found err_inst err_pin err_net sense
  set near [$block findInst $err_inst]
  set word [m2_word $err_net]
  set clk_up_net [m2_need $up $near "clk_up"]
  if {$sense eq "or"} {
    # net | ~clk_up = !(!net & clk_up)
    set inverse [m2_need [expr {$M ^ $word}] $near "!$err_net"]
    set new_net [m2_gate sg13g2_nand2_1 [list A $inverse B $clk_up_net] $near "err: $err_net | !clk_up"]
  } else {
    set new_net [m2_gate sg13g2_nor2_1 [list A [m2_need [expr {$M ^ $word}] $near "!$err_net"] B [m2_need [expr {$M ^ $up}] $near "!clk_up"]] $near "err: $err_net & clk_up"]
  }
  m2_move_pin $err_inst $err_pin $new_net
  lappend lines "E2 err: $err_inst/$err_pin moved from $err_net to $new_net ($err_net [expr {$sense eq "or" ? "| !clk_up" : "& clk_up"}]), the pin found by query in the cone of pslverr"

  # E2, the transfer set up in reset: pslverr gains psel & penable & !acc_q, in front of
  # the port's output buffer
  set net [$block findNet $pslverr_net]
  set buffer [eco_net_driver $net]
  set last ""
  while {$buffer ne "NULL" && [eco_is_buffer [[[$buffer getInst] getMaster] getName]]} {
    set input [eco_single_input [$buffer getInst]]
    set old [$input getNet]
    set last $buffer
    set buffer [eco_net_driver $old]
  }
  if {$last eq ""} {
    error "m2: pslverr has no output buffer"
  }
  set out_buffer [$last getInst]
  set old_net [[[eco_single_input $out_buffer] getNet] getName]
  set near $out_buffer
  set pe [expr {[m2_port_word psel] & [m2_port_word penable]}]
  set acc_b [expr {$M ^ $acc}]
  set pe_net [m2_signal $pe $near "psel & penable"]
  if {$pe_net ne ""} {
    set acc_b_net [m2_need $acc_b $near "!acc_q"]
    set nor_net [m2_gate sg13g2_a21oi_1 [list A1 $pe_net A2 $acc_b_net B1 $old_net] $near "pslverr: !(psel & penable & !acc_q | pslverr)"]
  } else {
    set psel_net [m2_need [m2_port_word psel] $near psel 1]
    set penable_net [m2_need [m2_port_word penable] $near penable 1]
    set pe_b_net [m2_gate sg13g2_nand2_1 [list A $psel_net B $penable_net] $near "pslverr: !(psel & penable)"]
    set acc_net [m2_need $acc $near acc_q]
    set term_net [m2_gate sg13g2_nor2_1 [list A $pe_b_net B $acc_net] $near "pslverr: psel & penable & !acc_q"]
    set nor_net [m2_gate sg13g2_nor2_1 [list A $term_net B $old_net] $near "pslverr: !(term | pslverr)"]
  }
  set new_net [m2_gate sg13g2_inv_2 [list A $nor_net] $near "pslverr"]
  m2_move_pin [$out_buffer getName] [[[eco_single_input $out_buffer] getMTerm] getName] $new_net
  lappend lines "E2 pslverr: [$out_buffer getName] (the port's output buffer) moved from $old_net to $new_net"

  # E2 at the fall of rst_n: both registers of clk_up's synchronizer are cleared by
  # rst_pclk_n & rst_clk_n, so that clk_up falls with rst_n. The clears leave the pclk
  # reset tree's net for a spare and2 (nand2_1 and inv_2) next to the second stage, whose
  # other input taps the clk reset tree.
  set up_last [m2_cell $m2_clk_up]
  set up_first [m2_cell $m2_clk_up_first]
  set rp_net [[[$up_last findITerm RESET_B] getNet] getName]
  if {[[[$up_first findITerm RESET_B] getNet] getName] ne $rp_net} {
    error "m2: the two registers of clk_up's synchronizer are not cleared by one net"
  }
  set rc_net [m2_need [m2_reg_word $m2_rst_clk] $up_last "rst_clk_n"]
  set clear_b [m2_gate sg13g2_nand2_1 [list A $rp_net B $rc_net] $up_last "clk_up clear: !(rst_pclk_n & rst_clk_n)"]
  set clear [m2_gate sg13g2_inv_2 [list A $clear_b] $up_last "clk_up clear: rst_pclk_n & rst_clk_n"]
  foreach register [list $up_first $up_last] {
    m2_move_pin [$register getName] RESET_B $clear
  }
  lappend lines "E2 at the fall: [$up_first getName]/RESET_B and [$up_last getName]/RESET_B moved from $rp_net (rst_pclk_n) to $clear (rst_pclk_n & rst_clk_n, with $rc_net)"

  # ID version 0x03: prdata_q[0]'s D onto a net that carries the m2 function if one
  # exists, else D | (setup phase of an ID read)
  set p0 [m2_cell $m2_prdata0]
  set d_net [[[$p0 findITerm D] getNet] getName]
  set want [dict get $target "$m2_prdata0/D"]
  set found [m2_nets_of $want $p0]
  if {[llength $found]} {
    m2_move_pin [$p0 getName] D [lindex $found 0]
    lappend lines "ID version: $m2_prdata0/D moved from $d_net to [lindex $found 0], which carries the m2 function"
  } else {
    set read [expr {[m2_port_word psel] & ($M ^ [m2_port_word penable]) & ($M ^ [m2_port_word pwrite])}]
    set upper $M
    for {set b 6} {$b <= 11} {incr b} {
      set upper [expr {$upper & ($M ^ [m2_port_word "paddr\[$b\]"])}]
    }
    set index_id $M
    for {set b 2} {$b <= 5} {incr b} {
      set index_id [expr {$index_id & ($M ^ [m2_port_word "paddr\[$b\]"])}]
    }
    set d_word [m2_word $d_net]
    if {($d_word | ($read & $upper & $index_id)) != $want} {
      error "m2: $m2_prdata0/D of m2 is not D | (ID read)"
    }
    set id_net [m2_signal [expr {$read & $index_id}] $p0 "ID read, paddr\[5:2\] == 0"]
    if {$id_net eq ""} {
      set id_net [m2_gate sg13g2_nor2_1 [list A [m2_need [expr {$M ^ $read}] $p0 "not the setup phase of a read"] B [m2_need [expr {$M ^ $index_id}] $p0 "paddr\[5:2\] != 0"]] $p0 "ID read"]
    }
    set upper_net [m2_signal $upper $p0 "paddr\[11:6\] == 0"]
    if {$upper_net eq ""} {
      # No decode of the upper address with room: three pairs of address taps
      set pairs {}
      foreach {a b} {6 7 8 9 10 11} {
        lappend pairs [m2_gate sg13g2_nor2_1 [list A [m2_need [m2_port_word "paddr\[$a\]"] $p0 "paddr\[$a\]" 1] B [m2_need [m2_port_word "paddr\[$b\]"] $p0 "paddr\[$b\]" 1]] $p0 "paddr\[$b:$a\] == 0"]
      }
      set low_b [m2_gate sg13g2_nand2_1 [list A [lindex $pairs 0] B [lindex $pairs 1]] $p0 "paddr\[9:6\] != 0"]
      set high_b [m2_gate sg13g2_inv_2 [list A [lindex $pairs 2]] $p0 "paddr\[11:10\] != 0"]
      set upper_net [m2_gate sg13g2_nor2_1 [list A $low_b B $high_b] $p0 "paddr\[11:6\] == 0"]
    }
    set aoi [m2_gate sg13g2_a21oi_1 [list A1 $id_net A2 $upper_net B1 $d_net] $p0 "prdata_q\[0\]: !(ID read | D)"]
    set new_net [m2_gate sg13g2_inv_2 [list A $aoi] $p0 "prdata_q\[0\]"]
    m2_move_pin [$p0 getName] D $new_net
    lappend lines "ID version: $m2_prdata0/D moved from $d_net to $new_net (D | ID read)"
  }
  dict lappend m2_facts changed [$p0 getName]

  # Spares of the start left without load go back to their ties
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {[metal_is_spare $inst] && ![ddm_is_flop [$inst getMaster]] && ![metal_is_free_spare $inst]} {
        if {[m2_release $inst]} {
          set again 1
        }
      }
    }
  }

  # E1: split = lag_rd - ab_back, ab_back = (j_rd == 0) & (lag_rd != 0), into the
  # lag_rd[i] input of each ab_lag[i]'s D cone
  set anchor [m2_cell "$m2_ab_lag\[0\]"]
  set lw {}
  for {set i 0} {$i < 6} {incr i} {
    lappend lw [m2_reg_word "$m2_lag_rd\[$i\]"]
  }
  set jw {}
  for {set i 0} {$i < 4} {incr i} {
    lappend jw [m2_reg_word "$m2_j_rd\[$i\]"]
  }
  # Loads that the decrement puts on each lag_rd bit
  set uses {3 3 4 3 4 2}
  for {set i 0} {$i < 6} {incr i} {
    set L($i) [m2_need [lindex $lw $i] $anchor "lag_rd\[$i\]" 0 [lindex $uses $i]]
  }
  for {set i 0} {$i < 4} {incr i} {
    set J($i) [m2_need [lindex $jw $i] $anchor "j_rd\[$i\]"]
  }
  for {set i 0} {$i < 6} {incr i} {
    set to($i) [m2_cell "$m2_ab_lag\[$i\]"]
  }

  # Shared terms: j_rd == 0, lag_rd != 0 and ab_back, in the groups nearest the read
  # counters
  set j01 [m2_gate sg13g2_nor2_1 [list A $J(0) B $J(1)] $anchor "E1: j_rd\[1:0\] == 0"]
  set j23 [m2_gate sg13g2_nor2_1 [list A $J(2) B $J(3)] $anchor "E1: j_rd\[3:2\] == 0"]
  set jz_b [m2_gate sg13g2_nand2_1 [list A $j01 B $j23] $anchor "E1: j_rd != 0"]
  set p01 [m2_gate sg13g2_nor2_1 [list A $L(0) B $L(1)] $anchor "E1: lag_rd\[1:0\] == 0"]
  set p23 [m2_gate sg13g2_nor2_1 [list A $L(2) B $L(3)] $anchor "E1: lag_rd\[3:2\] == 0"]
  set p45 [m2_gate sg13g2_nor2_1 [list A $L(4) B $L(5)] $anchor "E1: lag_rd\[5:4\] == 0"]
  set r_b [m2_gate sg13g2_nand2_1 [list A $p01 B $p23] $anchor "E1: lag_rd\[3:0\] != 0"]
  set r [m2_gate sg13g2_inv_2 [list A $r_b] $anchor "E1: lag_rd\[3:0\] == 0"]
  set back [m2_gate sg13g2_a21oi_1 [list A1 $r A2 $p45 B1 $jz_b] $anchor "E1: ab_back"]
  set back_b [m2_gate sg13g2_inv_2 [list A $back] $anchor "E1: !ab_back"]

  # Each bit: its borrow c, then split = lag_rd ^ c by a mux (select c or lag_rd) or by
  # an o21ai with a nand2 (from !c), next to the bit's register
  set split {}
  lappend split [m2_gate sg13g2_mux2_1 [list S $L(0) A0 $back A1 $back_b] $to(0) "E1: split\[0\]"]
  set c1 [m2_gate sg13g2_nor2_1 [list A $back_b B $L(0)] $to(1) "E1: borrow into bit 1"]
  set l1_b [m2_need [expr {$M ^ [lindex $lw 1]}] $to(1) "!lag_rd\[1\]"]
  lappend split [m2_gate sg13g2_mux2_1 [list S $c1 A0 $L(1) A1 $l1_b] $to(1) "E1: split\[1\]"]
  set c2_b [m2_gate sg13g2_nand2_1 [list A $back B $p01] $to(2) "E1: no borrow into bit 2"]
  set x2 [m2_gate sg13g2_nand2_1 [list A $L(2) B $c2_b] $to(2) "E1: split\[2\], nand"]
  lappend split [m2_gate sg13g2_o21ai_1 [list A1 $L(2) A2 $c2_b B1 $x2] $to(2) "E1: split\[2\]"]
  set c3 [m2_gate sg13g2_nor2_1 [list A $c2_b B $L(2)] $to(3) "E1: borrow into bit 3"]
  set l3_b [m2_need [expr {$M ^ [lindex $lw 3]}] $to(3) "!lag_rd\[3\]"]
  lappend split [m2_gate sg13g2_mux2_1 [list S $c3 A0 $L(3) A1 $l3_b] $to(3) "E1: split\[3\]"]
  set c4_b [m2_gate sg13g2_nand2_1 [list A $back B $r] $to(4) "E1: no borrow into bit 4"]
  set x4 [m2_gate sg13g2_nand2_1 [list A $L(4) B $c4_b] $to(4) "E1: split\[4\], nand"]
  lappend split [m2_gate sg13g2_o21ai_1 [list A1 $L(4) A2 $c4_b B1 $x4] $to(4) "E1: split\[4\]"]
  set s5_b [m2_gate sg13g2_o21ai_1 [list A1 $c4_b A2 $L(4) B1 $L(5)] $to(5) "E1: !split\[5\]"]
  lappend split [m2_gate sg13g2_inv_2 [list A $s5_b] $to(5) "E1: split\[5\]"]

  # The split's words against the subtraction itself
  set jz [expr {$M ^ ([lindex $jw 0] | [lindex $jw 1] | [lindex $jw 2] | [lindex $jw 3])}]
  set nonzero 0
  foreach word $lw {
    set nonzero [expr {$nonzero | $word}]
  }
  set borrow [expr {$jz & $nonzero}]
  for {set i 0} {$i < 6} {incr i} {
    set li [lindex $lw $i]
    if {[m2_word [lindex $split $i]] != ($li ^ $borrow)} {
      error "m2: split\[$i\] is not bit $i of lag_rd - ab_back"
    }
    set borrow [expr {$borrow & ($M ^ $li)}]
  }
  lappend lines "E1: split\[5:0\] equal to lag_rd - ab_back on every vector"

  for {set i 0} {$i < 6} {incr i} {
    set register [m2_cell "$m2_ab_lag\[$i\]"]
    set d [[[$register findITerm D] getNet] getName]
    set cone [m2_cone $d 4]
    set chosen ""
    foreach cell [lreverse $cone] {
      lassign $cell inst master ins outs
      foreach {pin input} $ins {
        if {$chosen eq "" && [m2_word $input] == [lindex $lw $i]} {
          set chosen [list $inst $pin $input]
        }
      }
    }
    if {$chosen eq ""} {
      error "m2: no input of $m2_ab_lag\[$i\]'s D cone carries lag_rd\[$i\]"
    }
    lassign $chosen inst pin input
    set local [m2_cone_eval $cone $inst $pin [m2_word [lindex $split $i]]]
    if {[dict get $local $d] != [dict get $target "$m2_ab_lag\[$i\]/D"]} {
      error "m2: with split\[$i\] at $inst/$pin, $m2_ab_lag\[$i\]/D is not the m2 function"
    }
    m2_move_pin $inst $pin [lindex $split $i]
    dict lappend m2_facts changed [$register getName]
    lappend lines "E1: $inst/$pin ($m2_ab_lag\[$i\]'s D cone) moved from $input (lag_rd\[$i\]) to [lindex $split $i]"
  }

  # The database against the m2 reference
  set after [m1_read_block $rename]
  set after_values [m1_simulate $after [m2_func_forces $after]]
  set check [m1_compare $after $after_values $m2_ref $m2_ref_values]
  if {[llength [dict get $check differ]] || [llength [dict get $check only_b]]} {
    error "m2: after the edits the database is not stepping m2's logic: differ [join [dict get $check differ] {, }]; missing [join [dict get $check only_b] {, }]"
  }
  lappend lines "after the edits: equal to [eco_relative [file normalize $::env(DDM_M2_NETLIST)]] at all [dict get $check equal] compare points of the netlist (simulation; sign-off's equivalence is the proof)"

  # Fanout of every net that the change loads
  global ddm_fanout_limit
  set nets [lsort -unique [lmap name [dict get $m2_facts nets] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
  foreach net $nets {
    if {[m2_loads [$block findNet $net]] > $ddm_fanout_limit} {
      error "m2: the change leaves $net with [m2_loads [$block findNet $net]] loads, over the fanout limit of $ddm_fanout_limit"
    }
  }
  lappend lines "fanout: every net that the change connected has at most $ddm_fanout_limit loads"
  foreach net $nets {
    dict set m2_facts wire_before $net [metal_wire_um [$block findNet $net]]
  }
  set lines [concat $lines [dict get $m2_facts lines]]
  foreach line $lines {
    ddm_step "m2: $line"
  }
  dict set m2_facts report $lines
  set rewired [lsort -unique [concat [dict get $m2_facts spares] [dict get $m2_facts released] [dict get $m2_facts changed]]]
  return [dict create lines $lines nets $nets rewired $rewired]
}

# Worst setup (slow corner) and hold (fast corner) of each clock: dict clock -> {setup hold}
proc m2_clock_slacks {} {
  set found [dict create]
  foreach {side corner key} {max slow setup min fast hold} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      if {$clock eq ""} {
        continue
      }
      set name [get_full_name $clock]
      set slack [get_property $path slack]
      if {![dict exists $found $name $key] || $slack < [dict get $found $name $key]} {
        dict set found $name $key $slack
      }
    }
  }
  return $found
}

proc m2_clock_text {slacks} {
  set parts {}
  dict for {clock entry} $slacks {
    lappend parts [format "%s setup %.3f ns, hold %.3f ns" $clock [dict get $entry setup] [dict get $entry hold]]
  }
  return [join $parts {; }]
}

proc m2_edit_clocks_before {} {
  global m2_facts
  dict set m2_facts clocks_before [m2_clock_slacks]
  return [dict create lines [list "clocks of the start database, sign-off's parasitics: [m2_clock_text [dict get $m2_facts clocks_before]]"] nets {} rewired {}]
}

set outcome [metal_round m2_change [info script] {m2_edit_clocks_before m2_edit_change}]

# ---------------------------------------------------------------------------------
# Lists and report
# ---------------------------------------------------------------------------------

# Every spare in use in the revision (the start's and the change's): INSTANCE MASTER
# PIN=NET for each signal pin off its ties; the spare flip-flops' CLK, RESET_B, SCE, SCD
# and Q (the scan link) are the flow's and not listed
set block [ddm_block]
set groups [m2_spare_groups]
set used {}
foreach inst [$block getInsts] {
  if {![metal_is_spare $inst] || [metal_is_free_spare $inst]} {
    continue
  }
  # A spare flip-flop is in use when its D has left the tie; the few that the flow's
  # chain order leaves outside the free rule stay unlisted
  set d [$inst findITerm D]
  if {$d ne "NULL" && ([$d getNet] eq "NULL" || [string match spare_tie_* [[$d getNet] getName]])} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || [string match spare_tie_* [[$iterm getNet] getName]]} {
      continue
    }
    if {[ddm_is_flop [$inst getMaster]] && $pin in {CLK RESET_B SCE SCD Q}} {
      continue
    }
    lappend pins "$pin=[[$iterm getNet] getName]"
  }
  lappend used [list [$inst getName] [[$inst getMaster] getName] $pins]
}
set used [lsort -dictionary -index 0 $used]
set new_spares [lsort -unique [dict get $m2_facts spares]]
set text "# Spare cells in use in [eco_relative [file join $eco_folder final.def]] (stepping m1's where the start has them, and stepping m2's), written by [eco_relative [info script]]\n"
append text "# One line a used spare: INSTANCE MASTER PIN=NET for every signal pin off its ties.\n"
foreach entry $used {
  lassign $entry name master pins
  append text "$name $master [join $pins { }]\n"
}
ddm_write_file [file join $eco_folder m2_spares.txt] $text
set pairing_text "# The used spare flip-flops and the registers of stepping m2's reference netlist that they hold, written by [eco_relative [info script]]\n"
set pairing $::env(DDM_M2_START_PAIRING)
if {$pairing ne ""} {
  set channel [open $pairing r]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2 && [string index $line 0] ne "#"} {
      append pairing_text "$line\n"
    }
  }
  close $channel
} else {
  append pairing_text "# none: stepping m2 uses no spare flip-flop, and the start holds none in use\n"
}
ddm_write_file [file join $eco_folder m2_pairing.txt] $pairing_text

# Report: spares by class and domain, nets, wire and the clocks
set report [file join $eco_folder m2_change.txt]
set counts [dict create]
foreach name $new_spares {
  regexp {^spare_([0-9]+)_} $name -> group
  m2_count counts [[[$block findInst $name] getMaster] getName] [dict get $groups $group domain]
}
set text "\nStepping m2: spare cells that the change takes ([llength $new_spares]), by master and the clock of their group's flip-flop\n"
append text "[join [m2_count_lines $counts [lsort -unique [lmap {group entry} $groups {dict get $entry domain}]]] \n]\n"
foreach name $new_spares {
  regexp {^spare_([0-9]+)_} $name -> group
  set inst [$block findInst $name]
  lassign [eco_inst_centre $inst] x y
  append text [format "  %-18s %-16s group %-3s %-5s (%.1f, %.1f um)\n" $name [[$inst getMaster] getName] $group [dict get $groups $group domain] [ddm_um $x] [ddm_um $y]]
}
append text "Released to their ties: [expr {[llength [dict get $m2_facts released]] ? [join [dict get $m2_facts released] {, }] : "none"}]\n"
append text "Spares in use in the revision: [llength $used] (m2_spares.txt)\n"
set added 0.0
append text "\nNets changed (routed wire before -> after, um):\n"
dict for {net before} [dict get $m2_facts wire_before] {
  set db_net [$block findNet $net]
  set after [expr {$db_net eq "NULL" ? 0.0 : [metal_wire_um $db_net]}]
  set added [expr {$added + $after - $before}]
  append text [format "  %-40s %9.1f -> %9.1f\n" $net $before $after]
}
append text [format "Wire added: %.1f um on %d nets\n" $added [dict size [dict get $m2_facts wire_before]]]
set clocks_after [m2_clock_slacks]
append text "\nClocks before (start database, sign-off's parasitics): [m2_clock_text [dict get $m2_facts clocks_before]]\n"
append text "Clocks after (script's extraction, an estimate): [m2_clock_text $clocks_after]\n"
append text "Sign-off's own figures come from the sign-off subsets and the timing check (mk/m2.mk).\n"
set channel [open $report a]
puts -nonewline $channel $text
close $channel
puts $text
