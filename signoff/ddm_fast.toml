# ---------------------------------------------------------------------------------
# signoff/ddm_fast.toml: sign-off of the fast revision, 130.944 MHz
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm_fast.toml
# The speed grade of 128 x 1.023 MHz comes from the routed base by timing ECO rounds
# (doc/eco.rst, section 7).

include = ["signoff/ddm.limits.toml", "signoff/common.toml"]
name = "ddm-fast"

[vars]
variant = "fast"
clk_period = "7.6368"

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
