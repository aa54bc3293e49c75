# ---------------------------------------------------------------------------------
# signoff/ddm_eco_lp.toml: sign-off of stepping lp's eco revision, 122.76 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm_eco_lp.toml
# The revision comes from the routed base_lp by timing ECO rounds (doc/eco.rst,
# section 14).

include = ["signoff/ddm.limits.toml", "signoff/common.toml", "signoff/crossings_m2.toml", "signoff/ddm_supply.toml"]
name = "ddm-eco-lp"
design = "design_lp.json"

[vars]
level = "ddm_lp"
variant = "eco"
clk_period = "8.1459"

[files]
synth = "build/ddm_lp/1_synth.v"

[frozen]
start = "build/ddm_lp/base/final.def"
keep = ["logic", "pins", "outline", "clock_tree", "placement"]

# The share of the base's instances that the rounds added, resized, moved or removed, in
# percent (requirements, item 7). placed_cells is the revision's count: less the added
# and plus the removed cells, it is the base's.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 4.0

# Power at the workload at least 10 % below eco_m2's 49.33 mW (release 5.0)
[[goal]]
figure = "power_mw"
max = 44.40

[power]
workload = "test=workload +period_ns=8.1459"

# The committed hand-off views of the revision against the ones that make views has just
# built from its layout (views/README.rst); GDS, netlist and SPEF by their sha256 in
# sha256.txt.
[[rebuilt]]
committed = "views/eco_lp/ddm.lef"
built = "build/views/eco_lp/ddm.lef"

[[rebuilt]]
committed = "views/eco_lp/ddm_slow_1p08V_125C.lib"
built = "build/views/eco_lp/ddm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/eco_lp/ddm_typ_1p20V_25C.lib"
built = "build/views/eco_lp/ddm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/eco_lp/ddm_fast_1p32V_m40C.lib"
built = "build/views/eco_lp/ddm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/eco_lp/ddm_func.sdc"
built = "build/views/eco_lp/ddm_func.sdc"

[[rebuilt]]
committed = "views/eco_lp/ddm_shift.sdc"
built = "build/views/eco_lp/ddm_shift.sdc"

[[rebuilt]]
committed = "views/eco_lp/sha256.txt"
built = "build/views/eco_lp/sha256.txt"
