# -----------------------------------------------------------------------------
# tests/layout/placed_m1_bad.tcl: faulty copies of an m1 layout and spare list
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {DDM_DATABASE DDM_USED_SPARES DDM_BAD DDM_BAD_SPARES} {
  if {![info exists ::env($name)]} {
    error "placed_m1_bad: $name is not set"
  }
}
read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
read_db $::env(DDM_DATABASE)
set block [ddm_block]

set channel [open $::env(DDM_USED_SPARES) r]
set list_text [read $channel]
close $channel
foreach name {spare_0_nand0 spare_1_buf} {
  if {[regexp -line "^$name\\s" $list_text]} {
    error "placed_m1_bad: $::env(DDM_USED_SPARES) already names $name"
  }
}

# 1. an unlisted spare off its tie: spare_0_nand0/A onto input A's net of the first
# NAND2 of the stream unit
set spare [$block findInst spare_0_nand0]
if {$spare eq "NULL"} {
  error "placed_m1_bad: no spare_0_nand0"
}
set target ""
foreach inst [$block getInsts] {
  if {[string match u_axis.* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    set target $inst
    break
  }
}
if {$target eq "" || [[$target findITerm A] getNet] eq "NULL"} {
  error "placed_m1_bad: no sg13g2_nand2_1 of u_axis with a net on A"
}
set net [[$target findITerm A] getNet]
set pin [$spare findITerm A]
set tie [$pin getNet]
# the spare cells are kept from repairs (dont_touch); the copy lifts that for this cell
$spare setDoNotTouch 0
if {$tie ne "NULL"} {
  $tie setDoNotTouch 0
}
$net setDoNotTouch 0
$pin disconnect
$pin connect $net
puts "placed_m1_bad: spare_0_nand0/A moved from [expr {$tie eq "NULL" ? "no net" : [$tie getName]}] to [$net getName] (input A of [$target getName])"
write_db $::env(DDM_BAD)

# 2. a listed spare still on its tie
set buffer [$block findInst spare_1_buf]
if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] eq "NULL"} {
  error "placed_m1_bad: no spare_1_buf with a net on A"
}
set channel [open $::env(DDM_BAD_SPARES) w]
puts -nonewline $channel $list_text
puts $channel "spare_1_buf [[$buffer getMaster] getName] A=[[[$buffer findITerm A] getNet] getName]"
close $channel
puts "placed_m1_bad: spare_1_buf added to the list of used spares, on its tie [[[$buffer findITerm A] getNet] getName]"
