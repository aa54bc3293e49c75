# ---------------------------------------------------------------------------------
# signoff/ddm_trial.toml: sign-off of the metal-only trial on the routed base
# ---------------------------------------------------------------------------------
# signoff run signoff/ddm_trial.toml --only frozen,slack,electrical,routing,antenna,equiv
#     --out build/signoff_trial
# The trial (doc/eco.rst, section 10) is not delivered: it shows once that the
# metal-only mode keeps the base layers. Its layout is a change of the base revision,
# signed off at the base's period; make trial also times its path at the fast
# revision's period with these parasitics.

include = ["signoff/ddm.limits.toml", "signoff/common.toml", "signoff/ddm_supply.toml"]
name = "ddm-trial"
design = "design.json"

[vars]
level = "ddm"
variant = "trial"
clk_period = "8.4268"

# The reference netlist of the first stepping.
[files]
synth = "build/ddm/1_synth.v"

# What a metal-only change keeps, against the routed base that it starts from: the same
# cells in the same places, fill included (base_layers), the pins, the outline, the
# clock tree, and the logic (only buffers, sizes, inverter pairs, cloned gates and
# swaps of like pins may differ; the spare buffer joins as a buffer).
[frozen]
start = "build/ddm/base/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree", "logic"]
