# -----------------------------------------------------------------------------
# flow/eco/round1.tcl: eco revision, ECO round 1 on the routed base
# -----------------------------------------------------------------------------
# Edits: a buffer at every port that switches without one, then setup and hold repair
# by sizing and buffering where the slack is under the margins (doc/eco.rst, section 2).
source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] eco.tcl]

eco_round 1 [info script] {eco_edit_port_buffers eco_edit_repair}
