# -----------------------------------------------------------------------------
# flow/eco/fast_round1.tcl: fast revision, ECO round 1 on the routed base
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] eco.tcl]

# Planned from the base's paths at 7.6368 ns: hold chains moved to the branch that
# needs them, buffers after weak drivers of long nets on paths under 0.25 ns
eco_round 1 [info script] {eco_edit_hold_chains eco_edit_long_wires eco_edit_repair}
