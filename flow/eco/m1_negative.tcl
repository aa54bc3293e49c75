# -----------------------------------------------------------------------------
# flow/eco/m1_negative.tcl: a change that the metal-only mode must refuse (DR-20)
# -----------------------------------------------------------------------------

# The change of the base with one more edit: the used spare flip-flop's SCD moved from
# its chain to its own D net. A metal-only change moves D alone, so the mode must
# refuse it and write no database.
set m1_negative scd
source [file join [file dirname [info script]] m1_change.tcl]
