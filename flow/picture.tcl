# A picture of a layout, for the reports: OpenROAD reads the DEF (it cannot read laypnr's
# database) and saves an image of the whole die: cells, macros and pins, without the
# power grid and the upper metal; for a routed layout, with its signal wires.
#   QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl   (DDM_DEF, DDM_PICTURE from the environment)
source [file join [file dirname [info script]] config.tcl]
read_lef $ddm_tech_lef
read_lef $ddm_cell_lef
read_lef $ddm_sram_lef
read_def $::env(DDM_DEF)
# A routed layout (DDM_ROUTED=1) shows its signal wires on Metal2 to Metal5 as well.
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false}]
if {![info exists ::env(DDM_ROUTED)]} {
  lappend options -display_option {Layers/Metal5 false}
}
save_image -width 1000 {*}$options $::env(DDM_PICTURE)
