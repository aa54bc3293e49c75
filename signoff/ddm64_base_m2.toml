# ---------------------------------------------------------------------------------
# signoff/ddm64_base_m2.toml: sign-off of stepping m2 on the 64-lag base revision, 118.668 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm64_base_m2.toml
# Stepping m2 (errata E1 and E2 fixed, ID version 0x03) made in the metal layers alone
# on the routed ddm64_base revision by flow/eco/m2_change.tcl (doc/eco.rst, section 13).

include = ["signoff/ddm64.limits.toml", "signoff/common.toml", "signoff/crossings_m2.toml", "signoff/ddm64_supply.toml"]
name = "ddm64-base-m2"
design = "design_ddm64_m2.json"

[vars]
level = "ddm64"
variant = "base_m2"
clk_period = "8.4268"

# The reference netlist of stepping m2: the RTL with the define DDM_M2, synthesized
# by the same script as the first stepping's (mk/m2.mk).
[files]
synth = "build/ddm64_m2/1_synth.v"

# What a metal-only change keeps, against the routed ddm64_base revision that it starts from:
# the same cells in the same places, fill included (base_layers), the pins, the
# outline and the clock tree. The logic changes, since the function does.
[frozen]
start = "build/ddm64/base/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]

# The workload whose activity gives the power and the static drop, with clk at the
# revision's period.
[power]
workload = "test=l64_workload +period_ns=8.4268"

# The committed hand-off views of the revision against the ones that make views has just
# built from its layout (views/README.rst); GDS, netlist and SPEF by their sha256 in
# sha256.txt.
[[rebuilt]]
committed = "views/ddm64_base_m2/ddm.lef"
built = "build/views/ddm64_base_m2/ddm.lef"

[[rebuilt]]
committed = "views/ddm64_base_m2/ddm_slow_1p08V_125C.lib"
built = "build/views/ddm64_base_m2/ddm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/ddm64_base_m2/ddm_typ_1p20V_25C.lib"
built = "build/views/ddm64_base_m2/ddm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/ddm64_base_m2/ddm_fast_1p32V_m40C.lib"
built = "build/views/ddm64_base_m2/ddm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/ddm64_base_m2/ddm_func.sdc"
built = "build/views/ddm64_base_m2/ddm_func.sdc"

[[rebuilt]]
committed = "views/ddm64_base_m2/ddm_shift.sdc"
built = "build/views/ddm64_base_m2/ddm_shift.sdc"

[[rebuilt]]
committed = "views/ddm64_base_m2/sha256.txt"
built = "build/views/ddm64_base_m2/sha256.txt"
