# ---------------------------------------------------------------------------------
# signoff/ddm64.toml: sign-off of the 64-lag base revision, 118.668 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm64.toml

include = ["signoff/ddm64.limits.toml", "signoff/common.toml", "signoff/ddm64_supply.toml"]
name = "ddm64-base"
design = "design_ddm64.json"

[vars]
level = "ddm64"
variant = "base"
clk_period = "8.4268"

# The reference netlist: the RTL with the defines DDM_LAGS64 and DDM_M1.
[files]
synth = "build/ddm64/1_synth.v"

# The committed hand-off views of the revision against the ones that make views has just
# built from its layout (views/README.rst); GDS, netlist and SPEF by their sha256 in
# sha256.txt.

[[rebuilt]]
committed = "views/ddm64_base/ddm.lef"
built = "build/views/ddm64_base/ddm.lef"

[[rebuilt]]
committed = "views/ddm64_base/ddm_slow_1p08V_125C.lib"
built = "build/views/ddm64_base/ddm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/ddm64_base/ddm_typ_1p20V_25C.lib"
built = "build/views/ddm64_base/ddm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/ddm64_base/ddm_fast_1p32V_m40C.lib"
built = "build/views/ddm64_base/ddm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/ddm64_base/ddm_func.sdc"
built = "build/views/ddm64_base/ddm_func.sdc"

[[rebuilt]]
committed = "views/ddm64_base/ddm_shift.sdc"
built = "build/views/ddm64_base/ddm_shift.sdc"

[[rebuilt]]
committed = "views/ddm64_base/sha256.txt"
built = "build/views/ddm64_base/sha256.txt"
