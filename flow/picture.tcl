# -----------------------------------------------------------------------------
# flow/picture.tcl: picture of a layout from its DEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
read_def $::env(DDM_DEF)
# No grid or top metal; Metal5 signal wires of a routed layout
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false}]
if {![info exists ::env(DDM_ROUTED)]} {
  lappend options -display_option {Layers/Metal5 false}
}
save_image -width 1000 {*}$options $::env(DDM_PICTURE)
