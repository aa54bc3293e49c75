# ---------------------------------------------------------------------------------
# signoff/ddm_eco.toml: sign-off of the eco revision, 122.76 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm_eco.toml
# The revision comes from the routed base by timing ECO rounds (doc/eco.rst).

include = ["signoff/ddm.limits.toml", "signoff/common.toml", "signoff/ddm_supply.toml"]
name = "ddm-eco"
design = "design.json"

[vars]
level = "ddm"
variant = "eco"
clk_period = "8.1459"

# The reference netlist of the first stepping.
[files]
synth = "build/ddm/1_synth.v"

# What the rounds keep, against the base revision's layout.
[frozen]
start = "build/ddm/base/final.def"
keep = ["logic", "pins", "outline", "clock_tree", "placement"]

# The share of the base's instances that the rounds added, resized, moved or removed, in
# percent (requirements, item 7). placed_cells is the revision's count: less the added
# and plus the removed cells, it is the base's.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 4.0

# The workload whose activity gives the power and the static drop: the bench's workload
# run with clk at the ECO period (the bench's default is the base's 8.4268 ns).
[power]
workload = "test=workload +period_ns=8.1459"

# The committed hand-off views of the revision against the ones that make views has just
# built from its layout (views/README.rst); GDS, netlist and SPEF by their sha256 in
# sha256.txt.
[[rebuilt]]
committed = "views/eco/ddm.lef"
built = "build/views/eco/ddm.lef"

[[rebuilt]]
committed = "views/eco/ddm_slow_1p08V_125C.lib"
built = "build/views/eco/ddm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/eco/ddm_typ_1p20V_25C.lib"
built = "build/views/eco/ddm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/eco/ddm_fast_1p32V_m40C.lib"
built = "build/views/eco/ddm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/eco/ddm_func.sdc"
built = "build/views/eco/ddm_func.sdc"

[[rebuilt]]
committed = "views/eco/ddm_shift.sdc"
built = "build/views/eco/ddm_shift.sdc"

[[rebuilt]]
committed = "views/eco/sha256.txt"
built = "build/views/eco/sha256.txt"
