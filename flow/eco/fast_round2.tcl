# -----------------------------------------------------------------------------
# flow/eco/fast_round2.tcl: fast revision, ECO round 2 on round 1's database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] eco.tcl]

# Planned from round 1's paths at 7.6368 ns with its sign-off parasitics: the gates on
# the worst paths of the ends under 0.30 ns (status flags of u_nci behind the bin
# adder's carry chain, the stream valid register) take other sizes in place, each kept
# for its gain on those ends with the hold on its pins kept
eco_round 2 [info script] {eco_edit_path_sizes eco_edit_repair}
