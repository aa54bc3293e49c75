# -----------------------------------------------------------------------------
# flow/eco/m1_change.tcl: stepping m1 in the metal layers alone
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] metal.tcl]
source [file join [file dirname [info script]] m1_logic.tcl]

# Both reference netlists, from make
foreach name {DDM_M1_BASE_NETLIST DDM_M1_NETLIST} {
  if {![info exists ::env($name)]} {
    error "m1: $name is not set (mk/m1.mk sets it)"
  }
}

# The m1 register that the spare flip-flop holds, and the registers whose D the change
# edits: the difference of the reference netlists (flow/eco/m1_diff.tcl)
set m1_register u_apb.ie_binsat
set m1_changed {u_apb.irq_q {u_apb.prdata_q[0]} {u_apb.prdata_q[12]} {u_apb.prdata_q[1]}}
set m1_enables {{u_apb.ie[0]} {u_apb.ie[1]} {u_apb.ie[2]} {u_apb.ie[3]}}
# Functional mode for the comparisons: scan and test inputs at 0
set m1_func_ports {scan_en test_mode}
# Filled by the edit: the report's facts
set m1_facts [dict create spares {} nets {} wire_before {} lines {} paths {}]

# Instance of a register by the name that synthesis gave it
proc m1_register_inst {key} {
  foreach inst [[ddm_block] getInsts] {
    if {[m1_cell_key [$inst getName]] eq $key && [ddm_is_flop [$inst getMaster]]} {
      return $inst
    }
  }
  error "m1: no register $key in the database"
}

# Input port of a clock net: through the tree's one-input cells up to a port, or ""
proc m1_clock_port {net} {
  for {set k 0} {$k < 64 && $net ne "NULL"} {incr k} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [eco_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      # A clock gate: its clock pin
      set clk [[$driver getInst] findITerm CLK]
      if {$clk eq "NULL"} {
        return ""
      }
      set inputs [list $clk]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Manhattan distance in um between two instances' centres
proc m1_distance {a b} {
  lassign [eco_inst_centre $a] ax ay
  lassign [eco_inst_centre $b] bx by
  return [ddm_um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Word of an input port, and the functional-mode forces of a model
proc m1_port {name} {
  return [m1_leaf_word "port $name"]
}

proc m1_func_forces {model} {
  global m1_func_ports
  set force {}
  dict for {net entry} [dict get $model leaves] {
    if {[lindex $entry 0] eq "is" && [regexp {^port (.*)$} [lindex $entry 1] -> port] && $port in $m1_func_ports} {
      dict set force $net 0
    }
  }
  return $force
}

# Nets of the database whose word is WORD, nearest first to an instance: the driver's
# distance; {distance net_name} pairs
proc m1_nets_of {values word near} {
  set block [ddm_block]
  set found {}
  dict for {net value} $values {
    if {$value != $word} {
      continue
    }
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      continue
    }
    set driver [eco_net_driver $db_net]
    set distance 1e9
    if {$driver ne "NULL"} {
      set distance [m1_distance [$driver getInst] $near]
    }
    lappend found [list $distance $net]
  }
  return [lsort -real -index 0 $found]
}

# A net that existing logic takes: one of its loads is neither a buffer nor a delay cell
proc m1_logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[eco_is_buffer [$master getName]] || [$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $loads
}

# The nearest free spare of a master to an instance, taken off its ties. A gate of any
# group serves, whatever its flip-flop's clock, since a gate holds no state.
proc m1_take_nearest {master_name near} {
  lassign [eco_inst_centre $near] x y
  set spares [metal_free_spares $master_name $x $y]
  if {![llength $spares]} {
    error "m1: no free spare $master_name"
  }
  lassign [lindex $spares 0] distance inst
  metal_take_spare $inst
  return $inst
}

# Pin connections that the change makes, recorded for m1_spares.txt and the report
proc m1_wire {inst pin net_name} {
  global m1_facts
  set block [ddm_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "m1: [$inst getName] has no pin $pin"
  }
  metal_connect $iterm $net
  dict lappend m1_facts spares [list [$inst getName] [[$inst getMaster] getName] $pin $net_name]
  dict lappend m1_facts nets $net_name
  return $net
}

# A register's D moves from its net to a new net that a spare drives: returns the old
# D net's name
proc m1_move_d {register net_name} {
  global m1_facts
  set d [$register findITerm D]
  set old [[$d getNet] getName]
  set net [[ddm_block] findNet $net_name]
  metal_connect $d $net
  dict lappend m1_facts nets $old
  return $old
}

# Output net name of a spare: the convention of flow/eco/metal.tcl
proc m1_out_net {inst} {
  return "[$inst getName]_net"
}

# Loads of a net: input pins and output ports
proc m1_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Of {distance net_name} pairs, those whose net takes one more load within the kit's
# fanout limit (flow/config.tcl)
proc m1_with_room {pairs} {
  global ddm_fanout_limit
  set kept {}
  foreach pair $pairs {
    if {[m1_load_count [[ddm_block] findNet [lindex $pair 1]]] < $ddm_fanout_limit} {
      lappend kept $pair
    }
  }
  return $kept
}

# A net of the database that carries WORD, nearest to NEAR; where only its complement
# exists, a spare inverter nearest to NEAR makes it. LABEL names it in the report.
proc m1_signal {values word near label} {
  global m1_facts
  set found [m1_with_room [m1_nets_of $values $word $near]]
  if {[llength $found]} {
    return [lindex $found 0 1]
  }
  set found [m1_with_room [m1_nets_of $values [expr {[m1_mask] ^ $word}] $near]]
  if {![llength $found]} {
    error "m1: no net of the database carries $label or its complement"
  }
  set inv [m1_take_nearest sg13g2_inv_2 $near]
  m1_wire $inv A [lindex $found 0 1]
  m1_wire $inv Y [m1_out_net $inv]
  dict lappend m1_facts lines "$label: [$inv getName] inverts [lindex $found 0 1]"
  return [m1_out_net $inv]
}

proc m1_edit_change {} {
  global m1_register m1_changed m1_enables m1_facts m1_negative
  set block [ddm_block]
  set lines {}

  # The difference of the reference netlists, by simulation
  set base_model [m1_read_verilog $::env(DDM_M1_BASE_NETLIST)]
  set m1_model [m1_read_verilog $::env(DDM_M1_NETLIST)]
  set base_values [m1_simulate $base_model [m1_func_forces $base_model]]
  set m1_values [m1_simulate $m1_model [m1_func_forces $m1_model]]
  set diff [m1_compare $base_model $base_values $m1_model $m1_values]
  set differ [m1_point_cells [dict get $diff differ]]
  set new [m1_point_cells [dict get $diff only_b]]
  if {$differ ne [lsort $m1_changed] || $new ne [list $m1_register] || [llength [dict get $diff only_a]]} {
    error "m1: the reference netlists differ in [join $differ {, }] and have [join [concat $new [dict get $diff only_a]] {, }] alone, not in the registers that this change edits"
  }
  lappend lines "reference netlists: [eco_relative $::env(DDM_M1_BASE_NETLIST)] and [eco_relative $::env(DDM_M1_NETLIST)] differ by simulation ($::m1_sim_bits vectors, scan_en and test_mode at 0) in the D of [join $differ {, }] and in the new register $m1_register alone; [dict get $diff equal] compare points equal"

  # The start database against the first stepping's netlist
  set start_model [m1_read_block]
  set values [m1_simulate $start_model [m1_func_forces $start_model]]
  set check [m1_compare $start_model $values $base_model $base_values]
  if {[llength [dict get $check differ]] || [llength [dict get $check only_b]]} {
    error "m1: the start database is not the first stepping's logic: [join [lrange [concat [dict get $check differ] [dict get $check only_b]] 0 9] {, }]"
  }
  lappend lines "start database: equal to the first stepping's netlist at all [dict get $check equal] compare points of the netlist"

  # Registers
  set enables [lmap key $m1_enables {m1_register_inst $key}]
  set changed [dict create]
  foreach key $m1_changed {
    dict set changed $key [m1_register_inst $key]
  }
  set sticky [m1_register_inst {u_apb.sticky[4]}]

  # The pclk spare flip-flop nearest to the CTRL enables
  set flop ""
  foreach inst [$block getInsts] {
    if {![metal_is_spare $inst] || ![ddm_is_flop [$inst getMaster]] || ![metal_is_free_spare $inst]} {
      continue
    }
    if {[m1_clock_port [[$inst findITerm CLK] getNet]] ne "pclk"} {
      continue
    }
    set distance [m1_distance $inst [lindex $enables 0]]
    lappend lines [format "pclk spare flip-flop %s, free, %.1f um from %s" [$inst getName] $distance [[lindex $enables 0] getName]]
    if {$flop eq "" || $distance < [m1_distance $flop [lindex $enables 0]]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    error "m1: no free spare flip-flop on pclk"
  }
  if {![regexp {^spare_([0-9]+)_ff$} [$flop getName] -> group]} {
    error "m1: [$flop getName] is no group's flip-flop"
  }
  set mux [$block findInst spare_${group}_mux]
  if {$mux eq "NULL" || ![metal_is_free_spare $mux]} {
    error "m1: the mux of group $group is not free"
  }
  set q_net [[[$flop findITerm Q] getNet] getName]

  # wr_ctrl: the net S with D(ie[k]) = S ? pwdata[8+k] : Q(ie[k]) for every k
  set mask [m1_mask]
  set selects {}
  dict for {net value} $values {
    set ok 1
    for {set k 0} {$k < 4} {incr k} {
      set inst [lindex $enables $k]
      set d [dict get $values [[[$inst findITerm D] getNet] getName]]
      set q [m1_leaf_word "[m1_cell_key [$inst getName]]/IQ"]
      set expect [expr {($value & [m1_port "pwdata\[[expr {8 + $k}]\]"]) | (($mask ^ $value) & $q)}]
      if {$d != $expect} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend selects $net
    }
  }
  # Among equal nets, the one that most of the enables' D drivers take
  set select ""
  set best -1
  foreach net $selects {
    set takes 0
    foreach inst $enables {
      set driver [eco_net_driver [[$inst findITerm D] getNet]]
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
          incr takes
        }
      }
    }
    if {$takes > $best} {
      set select $net
      set best $takes
    }
  }
  if {$select eq ""} {
    error "m1: no net loads u_apb.ie\[*\] as wr_ctrl does"
  }
  set select_loads [m1_logic_loads [$block findNet $select]]
  lappend lines "wr_ctrl: $select, the net whose 1 loads pwdata\[11:8\] into u_apb.ie\[3:0\] and whose 0 holds them (by simulation of their D; [llength $selects] such nets, this one on the D drivers of $best of them; its loads [join $select_loads {, }])"

  # pwdata[12] where existing logic takes it: nets equal to the port that feed a cell
  # other than a buffer or delay cell, the nearest to the mux. The tap must lie behind
  # the port's input buffer and hold buffers, because a metal-only change adds no hold
  # buffer of its own.
  set tap ""
  foreach entry [m1_nets_of $values [m1_port {pwdata[12]}] $mux] {
    lassign $entry distance net
    set db_net [$block findNet $net]
    if {[llength [$db_net getBTerms]]} {
      continue
    }
    set loads [m1_logic_loads $db_net]
    if {[llength $loads]} {
      set tap $net
      lappend lines [format "pwdata\[12\] tap: %s (driver %s, %.1f um from the mux), which existing logic takes (%s), after the input buffer and the hold buffers" \
        $net [[[eco_net_driver $db_net] getInst] getName] $distance [join [lrange $loads 0 3] {, }]]
      set tap_driver [[[eco_net_driver $db_net] getInst] getName]
      break
    }
  }
  if {$tap eq ""} {
    error "m1: no net carries pwdata\[12\] into existing logic"
  }

  # Read decodes by simulation: the setup phase of a read (psel & !penable & !pwrite),
  # the upper address zero (paddr[11:6] == 0) and the word index (paddr[5:2]) of ID (0)
  # and CTRL (1); in_map holds for both words
  set setup_read [expr {[m1_port psel] & ($mask ^ [m1_port penable]) & ($mask ^ [m1_port pwrite])}]
  set upper_zero $mask
  for {set b 6} {$b <= 11} {incr b} {
    set upper_zero [expr {$upper_zero & ($mask ^ [m1_port "paddr\[$b\]"])}]
  }
  set word_zero $mask
  for {set b 3} {$b <= 5} {incr b} {
    set word_zero [expr {$word_zero & ($mask ^ [m1_port "paddr\[$b\]"])}]
  }
  set index_id [expr {$word_zero & ($mask ^ [m1_port {paddr[2]}])}]
  set index_ctrl [expr {$word_zero & [m1_port {paddr[2]}]}]
  if {($setup_read & $upper_zero & $index_id) == 0 || ($setup_read & $upper_zero & $index_ctrl) == 0} {
    error "m1: the simulation has no vector of an ID or CTRL read"
  }

  # The edits. IE_BINSAT: spare flip-flop and mux.
  metal_take_spare $flop
  metal_take_spare $mux
  set d_net [m1_out_net $mux]
  m1_wire $mux A0 $q_net
  m1_wire $mux A1 $tap
  m1_wire $mux S $select
  m1_wire $mux X $d_net
  m1_wire $flop D $d_net
  dict lappend m1_facts nets $q_net
  set qn_net [m1_out_net $flop]
  m1_wire $flop Q_N $qn_net
  lappend lines "IE_BINSAT: [$flop getName] holds it: D from [$mux getName] (X on $d_net), A0 = its own Q ($q_net), A1 = pwdata\[12\] ($tap), S = wr_ctrl ($select); its Q_N ($qn_net) gives !IE_BINSAT"

  # irq_q: D = D_old | (sticky[4] & IE_BINSAT)
  set irq [dict get $changed u_apb.irq_q]
  set sticky_net [[[$sticky findITerm Q] getNet] getName]
  set aoi [m1_take_nearest sg13g2_a21oi_1 $irq]
  set inv [m1_take_nearest sg13g2_inv_2 $aoi]
  set old [[[$irq findITerm D] getNet] getName]
  m1_wire $aoi A1 $sticky_net
  m1_wire $aoi A2 $q_net
  m1_wire $aoi B1 $old
  m1_wire $aoi Y [m1_out_net $aoi]
  m1_wire $inv A [m1_out_net $aoi]
  m1_wire $inv Y [m1_out_net $inv]
  m1_move_d $irq [m1_out_net $inv]
  lappend lines "irq_q: D = D_old | (sticky\[4\] & IE_BINSAT): [$aoi getName] (A1 sticky\[4\] $sticky_net, A2 IE_BINSAT $q_net, B1 D_old $old) and [$inv getName] into [$irq getName]/D"

  # prdata_q[12]: D = D_old | (setup_read & upper_zero & index_ctrl & IE_BINSAT)
  set p12 [dict get $changed {u_apb.prdata_q[12]}]
  set aoi [m1_take_nearest sg13g2_a21oi_1 $p12]
  set nand [m1_take_nearest sg13g2_nand2_1 $aoi]
  set nor [m1_take_nearest sg13g2_nor2_1 $aoi]
  set inv [m1_take_nearest sg13g2_inv_2 $aoi]
  set index_net [m1_signal $values $index_ctrl $nand "paddr\[5:2\] == 1"]
  set upper_net [m1_signal $values $upper_zero $nand "paddr\[11:6\] == 0"]
  set read_net [m1_signal $values $setup_read $aoi "setup phase of a read"]
  set old [[[$p12 findITerm D] getNet] getName]
  m1_wire $nand A $index_net
  m1_wire $nand B $upper_net
  m1_wire $nand Y [m1_out_net $nand]
  m1_wire $nor A [m1_out_net $nand]
  m1_wire $nor B $qn_net
  m1_wire $nor Y [m1_out_net $nor]
  m1_wire $aoi A1 [m1_out_net $nor]
  m1_wire $aoi A2 $read_net
  m1_wire $aoi B1 $old
  m1_wire $aoi Y [m1_out_net $aoi]
  m1_wire $inv A [m1_out_net $aoi]
  m1_wire $inv Y [m1_out_net $inv]
  m1_move_d $p12 [m1_out_net $inv]
  lappend lines "prdata_q\[12\]: D = D_old | (CTRL read & IE_BINSAT): [$nand getName] (paddr\[5:2\] == 1 $index_net, paddr\[11:6\] == 0 $upper_net), [$nor getName] (with !IE_BINSAT $qn_net), [$aoi getName] (A2 setup phase of a read $read_net, B1 D_old $old) and [$inv getName] into [$p12 getName]/D"

  # prdata_q[1]: D = D_old | ID read; prdata_q[0]: D = D_old & !(ID read), with
  # ID read = (setup_read & index_id) & upper_zero, the first term made once
  set p1 [dict get $changed {u_apb.prdata_q[1]}]
  set p0 [dict get $changed {u_apb.prdata_q[0]}]
  set aoi [m1_take_nearest sg13g2_a21oi_1 $p1]
  set nor [m1_take_nearest sg13g2_nor2_1 $aoi]
  set read_b [m1_signal $values [expr {$mask ^ $setup_read}] $nor "not the setup phase of a read"]
  set index_b [m1_signal $values [expr {$mask ^ $index_id}] $nor "paddr\[5:2\] != 0"]
  m1_wire $nor A $read_b
  m1_wire $nor B $index_b
  m1_wire $nor Y [m1_out_net $nor]
  set id_term [m1_out_net $nor]
  set inv [m1_take_nearest sg13g2_inv_2 $aoi]
  set upper_net [m1_signal $values $upper_zero $aoi "paddr\[11:6\] == 0"]
  set old [[[$p1 findITerm D] getNet] getName]
  m1_wire $aoi A1 $id_term
  m1_wire $aoi A2 $upper_net
  m1_wire $aoi B1 $old
  m1_wire $aoi Y [m1_out_net $aoi]
  m1_wire $inv A [m1_out_net $aoi]
  m1_wire $inv Y [m1_out_net $inv]
  m1_move_d $p1 [m1_out_net $inv]
  lappend lines "prdata_q\[1\]: D = D_old | ID read: [$nor getName] (not a read $read_b, paddr\[5:2\] != 0 $index_b: read of word 0 on $id_term), [$aoi getName] (A2 paddr\[11:6\] == 0 $upper_net, B1 D_old $old) and [$inv getName] into [$p1 getName]/D"

  set aoi [m1_take_nearest sg13g2_a21oi_1 $p0]
  set d_old [[[$p0 findITerm D] getNet] getName]
  set old_b [m1_signal $values [expr {$mask ^ [dict get $values $d_old]}] $aoi "!D_old of prdata_q\[0\]"]
  set upper_net [m1_signal $values $upper_zero $aoi "paddr\[11:6\] == 0"]
  m1_wire $aoi A1 $id_term
  m1_wire $aoi A2 $upper_net
  m1_wire $aoi B1 $old_b
  m1_wire $aoi Y [m1_out_net $aoi]
  m1_move_d $p0 [m1_out_net $aoi]
  lappend lines "prdata_q\[0\]: D = D_old & !(ID read) = !(!D_old | ID read): [$aoi getName] (A1 $id_term, A2 paddr\[11:6\] == 0 $upper_net, B1 !D_old $old_b) into [$p0 getName]/D (D_old was $d_old)"

  # The negative case of make negative-m1-scd: the used spare flip-flop's scan input
  # moved, which the mode must refuse
  if {[info exists m1_negative] && $m1_negative eq "scd"} {
    set scd [$flop findITerm SCD]
    set from [[$scd getNet] getName]
    metal_connect $scd [$block findNet $d_net]
    dict lappend m1_facts nets $from $d_net
    lappend lines "NEGATIVE: [$flop getName]/SCD moved from $from to $d_net"
    ddm_step "m1: moved [$flop getName]/SCD from $from to $d_net (negative case)"
  }

  # The database against stepping m1's netlist, the spare flip-flop as the m1 register
  set flop_key [$flop getName]
  set after_model [m1_read_block [dict create $flop_key $m1_register]]
  set after_values [m1_simulate $after_model [m1_func_forces $after_model]]
  set check [m1_compare $after_model $after_values $m1_model $m1_values]
  if {[llength [dict get $check differ]] || [llength [dict get $check only_b]]} {
    error "m1: after the edits the database is not stepping m1's logic: differ [join [dict get $check differ] {, }]; missing [join [dict get $check only_b] {, }]"
  }
  lappend lines "after the edits: equal to stepping m1's netlist at all [dict get $check equal] compare points of the netlist, [$flop getName] standing for $m1_register (simulation; sign-off's equivalence is the proof)"

  set nets [lsort -unique [dict get $m1_facts nets]]
  # Every net that the change loads stays within the fanout limit
  global ddm_fanout_limit
  foreach net $nets {
    set db_net [$block findNet $net]
    if {$db_net ne "NULL" && [m1_load_count $db_net] > $ddm_fanout_limit} {
      error "m1: the change leaves $net with [m1_load_count $db_net] loads, over the fanout limit of $ddm_fanout_limit"
    }
  }
  lappend lines "fanout: every net that the change connected has at most $ddm_fanout_limit loads"
  foreach net $nets {
    set db_net [$block findNet $net]
    dict set m1_facts wire_before $net [expr {$db_net eq "NULL" ? 0.0 : [metal_wire_um $db_net]}]
  }
  dict set m1_facts flop [$flop getName]
  dict set m1_facts group $group
  dict set m1_facts changed [lmap key $m1_changed {[dict get $changed $key] getName}]
  set lines [concat $lines [dict get $m1_facts lines]]
  dict set m1_facts lines $lines
  foreach line $lines {
    ddm_step "m1: $line"
  }
  set rewired [lsort -unique [concat [lmap entry [dict get $m1_facts spares] {lindex $entry 0}] [dict get $m1_facts changed]]]
  return [dict create lines $lines nets $nets rewired $rewired]
}

# Worst setup (slow corner) and hold (fast corner) of each clock's group: dict clock ->
# {setup hold}
proc m1_clock_slacks {} {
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

proc m1_clock_text {slacks} {
  set parts {}
  dict for {clock entry} $slacks {
    lappend parts [format "%s setup %.3f ns, hold %.3f ns" $clock \
      [expr {[dict exists $entry setup] ? [dict get $entry setup] : "nan"}] [expr {[dict exists $entry hold] ? [dict get $entry hold] : "nan"}]]
  }
  return [join $parts {; }]
}

# The clocks before the edits, with the start's sign-off parasitics
proc m1_edit_clocks_before {} {
  global m1_facts
  dict set m1_facts clocks_before [m1_clock_slacks]
  return [dict create lines [list "clocks of the start database, sign-off's parasitics: [m1_clock_text [dict get $m1_facts clocks_before]]"] nets {} rewired {}]
}

if {[info exists m1_negative]} {
  metal_round negative_$m1_negative [info script] {m1_edit_clocks_before m1_edit_change}
  return
}
set outcome [metal_round m1_change [info script] {m1_edit_clocks_before m1_edit_change}]

# The lists that the equivalence and placed-design checks read
set block [ddm_block]
set by_inst [dict create]
foreach entry [dict get $m1_facts spares] {
  lassign $entry inst master pin net
  dict set by_inst $inst master $master
  dict set by_inst $inst pins $pin $net
}
set text "# Spare cells that stepping m1's change uses in [eco_relative [file join $eco_folder final.def]], written by [eco_relative [info script]]\n"
append text "# One line a used spare: INSTANCE MASTER PIN=NET for every signal pin that the change connected.\n"
append text "# [dict get $m1_facts flop] keeps its CLK, RESET_B, SCE and SCD nets and its Q net (the scan link, now also read by the change's gates).\n"
foreach inst [lsort -dictionary [dict keys $by_inst]] {
  set pins {}
  dict for {pin net} [dict get $by_inst $inst pins] {
    lappend pins "$pin=$net"
  }
  append text "$inst [dict get $by_inst $inst master] [join $pins { }]\n"
}
ddm_write_file [file join $eco_folder m1_spares.txt] $text
ddm_write_file [file join $eco_folder m1_pairing.txt] \
  "# The used spare flip-flop and the register of stepping m1's reference netlist that it holds, written by [eco_relative [info script]]\n[dict get $m1_facts flop] $m1_register\n"

# Report: spares by group, nets, wire, the changed pclk paths and the clocks
set report [file join $eco_folder m1_change.txt]
set text "\nStepping m1: spares used, by group\n"
set groups [dict create]
foreach inst [dict keys $by_inst] {
  regexp {^spare_([0-9]+)_} $inst -> group
  dict lappend groups $group $inst
}
foreach group [lsort -integer [dict keys $groups]] {
  set ff [$block findInst spare_${group}_ff]
  set clock [m1_clock_port [[$ff findITerm CLK] getNet]]
  lassign [eco_inst_centre $ff] gx gy
  append text [format "  group %s (%.1f, %.1f um; flip-flop on %s):\n" $group [ddm_um $gx] [ddm_um $gy] $clock]
  foreach inst [lsort -dictionary [dict get $groups $group]] {
    set pins {}
    dict for {pin net} [dict get $by_inst $inst pins] {
      lappend pins "$pin=$net"
    }
    append text "    $inst ([dict get $by_inst $inst master]): [join $pins {, }]\n"
  }
}
set added 0.0
append text "\nNets changed (routed wire before -> after, um):\n"
dict for {net before} [dict get $m1_facts wire_before] {
  set db_net [$block findNet $net]
  set after [expr {$db_net eq "NULL" ? 0.0 : [metal_wire_um $db_net]}]
  set added [expr {$added + $after - $before}]
  append text [format "  %-40s %9.1f -> %9.1f\n" $net $before $after]
}
append text [format "Wire added: %.1f um on %d nets\n" $added [dict size [dict get $m1_facts wire_before]]]

append text "\nChanged pclk paths (through the used spares into the changed registers and the spare flip-flop), wires extracted by the script (an estimate; sign-off's figures count):\n"
set ends [concat [dict get $m1_facts changed] [list [dict get $m1_facts flop]]]
set outputs {}
foreach inst [dict keys $by_inst] {
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "Q_N"} {
      lappend outputs [get_pins [eco_exact $inst]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach end $ends {
  set d [get_pins [eco_exact $end]/D]
  foreach {side corner label} {max slow setup min fast hold} {
    set paths [find_timing_paths -path_delay $side -corner $corner -through $outputs -to $d]
    if {![llength $paths]} {
      error "m1: no $label path through the used spares to $end/D"
    }
    set path [lindex $paths 0]
    append text [format "  %-5s %-4s %-40s %8.3f ns  from %s\n" $label $corner $end/D [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
set clocks_after [m1_clock_slacks]
append text "\nClocks before (start database, sign-off's parasitics): [m1_clock_text [dict get $m1_facts clocks_before]]\n"
append text "Clocks after (script's extraction, an estimate): [m1_clock_text $clocks_after]\n"
append text "Sign-off's own figures for both come from the --only runs (mk/m1.mk, m1-check-REV).\n"
set channel [open $report a]
puts -nonewline $channel $text
close $channel
puts $text
