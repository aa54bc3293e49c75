# ---------------------------------------------------------------------------------
# signoff/ddm_fast_m2.toml: sign-off of stepping m2 on the fast_m1 revision, 130.944 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm_fast_m2.toml
# Stepping m2 (errata E1 and E2 fixed, ID version 0x03) made in the metal layers alone
# on the routed fast_m1 revision by flow/eco/m2_change.tcl (doc/eco.rst, section 13).

include = ["signoff/ddm.limits.toml", "signoff/common.toml", "signoff/crossings_m2.toml", "signoff/ddm_supply.toml"]
name = "ddm-fast-m2"
design = "design_m2.json"

[vars]
level = "ddm"
variant = "fast_m2"
clk_period = "7.6368"

# The reference netlist of stepping m2: the RTL with the define DDM_M2, synthesized
# by the same script as the first stepping's (mk/m2.mk).
[files]
synth = "build/ddm_m2/1_synth.v"

# What a metal-only change keeps, against the routed fast_m1 revision that it starts from:
# the same cells in the same places, fill included (base_layers), the pins, the
# outline and the clock tree. The logic changes, since the function does.
[frozen]
start = "build/ddm/fast_m1/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]

# The workload whose activity gives the power and the static drop, with clk at the
# revision's period.
[power]
workload = "test=workload +period_ns=7.6368"

# The committed hand-off views of the revision against the ones that make views has just
# built from its layout (views/README.rst); GDS, netlist and SPEF by their sha256 in
# sha256.txt.
[[rebuilt]]
committed = "views/fast_m2/ddm.lef"
built = "build/views/fast_m2/ddm.lef"

[[rebuilt]]
committed = "views/fast_m2/ddm_slow_1p08V_125C.lib"
built = "build/views/fast_m2/ddm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/fast_m2/ddm_typ_1p20V_25C.lib"
built = "build/views/fast_m2/ddm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/fast_m2/ddm_fast_1p32V_m40C.lib"
built = "build/views/fast_m2/ddm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/fast_m2/ddm_func.sdc"
built = "build/views/fast_m2/ddm_func.sdc"

[[rebuilt]]
committed = "views/fast_m2/ddm_shift.sdc"
built = "build/views/fast_m2/ddm_shift.sdc"

[[rebuilt]]
committed = "views/fast_m2/sha256.txt"
built = "build/views/fast_m2/sha256.txt"
