# ---------------------------------------------------------------------------------
# signoff/ddm_fast.toml: sign-off of the fast revision, 130.944 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm_fast.toml
# The speed grade of 128 x 1.023 MHz comes from the routed base by timing ECO rounds
# (doc/eco.rst, section 7).

include = ["signoff/ddm.limits.toml", "signoff/common.toml", "signoff/ddm_supply.toml"]
name = "ddm-fast"
design = "design.json"

[vars]
level = "ddm"
variant = "fast"
clk_period = "7.6368"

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
# run with clk at the grade's period (the bench's default is the base's 8.4268 ns).
[power]
workload = "test=workload +period_ns=7.6368"

# The committed hand-off views of the revision against the ones that make views has just
# built from its layout (views/README.rst); GDS, netlist and SPEF by their sha256 in
# sha256.txt.
[[rebuilt]]
committed = "views/fast/ddm.lef"
built = "build/views/fast/ddm.lef"

[[rebuilt]]
committed = "views/fast/ddm_slow_1p08V_125C.lib"
built = "build/views/fast/ddm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/fast/ddm_typ_1p20V_25C.lib"
built = "build/views/fast/ddm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/fast/ddm_fast_1p32V_m40C.lib"
built = "build/views/fast/ddm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/fast/ddm_func.sdc"
built = "build/views/fast/ddm_func.sdc"

[[rebuilt]]
committed = "views/fast/ddm_shift.sdc"
built = "build/views/fast/ddm_shift.sdc"

[[rebuilt]]
committed = "views/fast/sha256.txt"
built = "build/views/fast/sha256.txt"
