# ---------------------------------------------------------------------------------
# signoff/ddm.toml: sign-off of the base revision, 118.668 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm.toml

include = ["signoff/ddm.limits.toml", "signoff/common.toml"]
name = "ddm-base"

[vars]
variant = "base"
clk_period = "8.4268"
