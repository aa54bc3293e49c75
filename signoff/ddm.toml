# ---------------------------------------------------------------------------------
# signoff/ddm.toml: sign-off of the base revision, 118.668 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm.toml

include = ["signoff/ddm.limits.toml", "signoff/common.toml", "signoff/ddm_supply.toml"]
name = "ddm-base"
design = "design.json"

[vars]
level = "ddm"
variant = "base"
clk_period = "8.4268"

# The reference netlist of the first stepping.
[files]
synth = "build/ddm/1_synth.v"

# The committed hand-off views of the revision against the ones that make views has just
# built from its layout (views/README.rst); GDS, netlist and SPEF by their sha256 in
# sha256.txt.
[[rebuilt]]
committed = "views/base/ddm.lef"
built = "build/views/base/ddm.lef"

[[rebuilt]]
committed = "views/base/ddm_slow_1p08V_125C.lib"
built = "build/views/base/ddm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/base/ddm_typ_1p20V_25C.lib"
built = "build/views/base/ddm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/base/ddm_fast_1p32V_m40C.lib"
built = "build/views/base/ddm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/base/ddm_func.sdc"
built = "build/views/base/ddm_func.sdc"

[[rebuilt]]
committed = "views/base/ddm_shift.sdc"
built = "build/views/base/ddm_shift.sdc"

[[rebuilt]]
committed = "views/base/sha256.txt"
built = "build/views/base/sha256.txt"
