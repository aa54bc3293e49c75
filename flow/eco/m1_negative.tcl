# -----------------------------------------------------------------------------
# flow/eco/m1_negative.tcl: a change that the metal-only mode must refuse (DR-20)
# -----------------------------------------------------------------------------
# Bad input of make negative-m1-scd. Stepping m1's change (flow/eco/m1_change.tcl) on
# the base, with one more edit: the used spare flip-flop's scan data input SCD moves
# from the previous flip-flop of its chain to the net of its own D. A spare flip-flop
# taken by a metal-only change moves D alone, so metal_round must stop with
# "metal: refused" and write no database.
set m1_negative scd
source [file join [file dirname [info script]] m1_change.tcl]
