# ---------------------------------------------------------------------------------
# signoff/ddm_base_lp.toml: sign-off of stepping lp's base, 118.668 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm_base_lp.toml
# Stepping lp: stepping m2's function with clock gates in place of holds, laid out anew
# in base_m2's outline and pins (doc/plan.rst, section 16).

include = ["signoff/ddm.limits.toml", "signoff/common.toml", "signoff/crossings_m2.toml", "signoff/ddm_supply.toml"]
name = "ddm-base-lp"
design = "design_lp.json"

[vars]
level = "ddm_lp"
variant = "base"
clk_period = "8.4268"

# The reference netlist of stepping lp: the RTL with the define DDM_LP, synthesized by
# the same script as every other revision's (make STEPPING=lp synth).
[files]
synth = "build/ddm_lp/1_synth.v"

# The slot that lp takes: base_m2's pins and outline, so that it drops into its place.
[frozen]
start = "build/ddm/base_m2/final.def"
keep = ["pins", "outline"]

# Power at the workload at least 10 % below base_m2's 47.70 mW (release 5.0)
[[goal]]
figure = "power_mw"
max = 42.93

# The committed hand-off views of the revision against the ones that make views has just
# built from its layout (views/README.rst); GDS, netlist and SPEF by their sha256 in
# sha256.txt.
[[rebuilt]]
committed = "views/base_lp/ddm.lef"
built = "build/views/base_lp/ddm.lef"

[[rebuilt]]
committed = "views/base_lp/ddm_slow_1p08V_125C.lib"
built = "build/views/base_lp/ddm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/base_lp/ddm_typ_1p20V_25C.lib"
built = "build/views/base_lp/ddm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/base_lp/ddm_fast_1p32V_m40C.lib"
built = "build/views/base_lp/ddm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/base_lp/ddm_func.sdc"
built = "build/views/base_lp/ddm_func.sdc"

[[rebuilt]]
committed = "views/base_lp/ddm_shift.sdc"
built = "build/views/base_lp/ddm_shift.sdc"

[[rebuilt]]
committed = "views/base_lp/sha256.txt"
built = "build/views/base_lp/sha256.txt"
