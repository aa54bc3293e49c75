# -----------------------------------------------------------------------------
# flow/stream.tcl: GDS of a routed variant
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] common.tcl]

set variant [expr {[info exists ::env(DDM_VARIANT)] ? $::env(DDM_VARIANT) : "base"}]
set folder [file join $ddm_build $variant]
ddm_read_views
read_db [file join $folder final.odb]

set gds [file join $folder final.gds]
ddm_step "stream: $gds"
ddm_write_gds $ddm_lyt $ddm_gds $ddm_gds_allow_empty $gds.tmp
file rename -force $gds.tmp $gds
ddm_step "stream: wrote $gds, [file size $gds] bytes"
