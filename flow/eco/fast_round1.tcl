# -----------------------------------------------------------------------------
# flow/eco/fast_round1.tcl: ECO round 1 of the fast revision on the routed base
# -----------------------------------------------------------------------------
# Edits, planned from the base's paths at 7.6368 ns (doc/eco.rst, section 7): hold
# delay chains moved to the branch that needs them, buffers after weak drivers of long
# nets on the paths under 0.25 ns, then the repair of what stays under the margins.
source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] eco.tcl]

eco_round 1 [info script] {eco_edit_hold_chains eco_edit_long_wires eco_edit_repair}
