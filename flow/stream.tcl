# Stage 11: the GDS of a routed variant.
#   laypnr -exit flow/stream.tcl   (DDM_VARIANT from the environment; default base)
# Streams build/ddm/VARIANT/final.odb with the layouts of the kit's cells and of the
# SRAM, by the layer map of KLayout's technology file for the kit. The database is
# written straight to GDS, so the vias and pins come from it and no LEF is looked up by
# a path. The SRAM's layout holds empty placeholder cells of its bit array, which may
# stay empty. Nothing is added to the GDS alone: no fill, no seal ring.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set variant [expr {[info exists ::env(DDM_VARIANT)] ? $::env(DDM_VARIANT) : "base"}]
set folder [file join $ddm_build $variant]
ddm_read_views
read_db [file join $folder final.odb]

set gds [file join $folder final.gds]
ddm_step "stream: $gds"
write_gds -tech $ddm_lyt -cells $ddm_gds -allow_empty $ddm_gds_allow_empty $gds.tmp
file rename -force $gds.tmp $gds
ddm_step "stream: wrote $gds, [file size $gds] bytes"
