# ---------------------------------------------------------------------------------
# signoff/crossings_m2.toml: the crossing that stepping m2's function adds
# ---------------------------------------------------------------------------------
# Included by the configurations of the revisions with stepping m2's function (the five
# m2 revisions and both of stepping lp), after signoff/common.toml. An entry that
# matches no crossing fails, so the revisions without this crossing do not include it.

# The clk reset copy also clears both registers of clk_up's synchronizer (their clear is
# rst_pclk_n & rst_clk_n), so that clk_up falls with rst_n; pclk edges alone release it
# (doc/crossings.rst, section 4).
[[crossing]]
scheme = "reset"
from = ["u_rst_clk.stage2"]
to = ["u_cdc.u_clk_up.stage1", "u_cdc.u_clk_up.stage2"]
modes = ["func"]
reason = "the clk reset copy clears clk_up's synchronizer as rst_n falls; pclk edges release it (doc/crossings.rst, section 4)"
