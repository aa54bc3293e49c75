# -----------------------------------------------------------------------------
# flow/eco/fast_round2.tcl: ECO round 2 of the fast revision on round 1's database
# -----------------------------------------------------------------------------
# Edits, planned from round 1's paths at 7.6368 ns with its sign-off parasitics
# (doc/eco.rst, section 7.7): the ends under 0.30 ns are the status flags of u_nci
# behind the bin adder's carry chain and the stream valid register; the gates on
# their worst paths take other sizes in place, each kept for its gain on those ends
# with hold on its pins kept, then the repair of what stays under the margins.
source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] eco.tcl]

eco_round 2 [info script] {eco_edit_path_sizes eco_edit_repair}
