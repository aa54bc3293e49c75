# ---------------------------------------------------------------------------------
# signoff/common.toml: sign-off settings that every revision shares
# ---------------------------------------------------------------------------------
# Included by the configuration of each revision (signoff/ddm*.toml), which sets
# level, variant and clk_period, and names its design file (design) and its reference
# netlist ([files] synth): an included file cannot be overridden, so these stand in each
# revision's own file. The feed points of the drop analysis follow each level's layout
# and stand in its own file (signoff/ddm_supply.toml, signoff/ddm64_supply.toml).


# Modes: functional, and scan shift at 25 MHz. The functional SDC takes the period of
# clk from DDM_CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/ddm_func.sdc", "constraints/ddm_func_resets.sdc"]
vars = { DDM_CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/ddm_shift.sdc"]

# The kit's single-port SRAM, six instances (CT0 to CT3, BIN0, BIN1). Its Liberty is
# the kit's own (libs.ref), as in the flow: the ORFS platform's copy gives A_DOUT a
# load limit of 6.4e-14 pF, where the kit's gives 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The layout and GDS of the revision.
[files]
def = "build/$level/$variant/final.def"
gds = "build/$level/$variant/final.gds"

# Scan: the RTL declares the scan ports (outputs tied low); the flow swaps every
# flip-flop for its scan twin after the floorplan and stitches nine chains after the
# first global placement. In functional mode scan_en and test_mode are 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis (flow/scan_swap.tcl, flow/scan_stitch.tcl)"

# Ports that the interface fixes (doc/interface.rst, sections 1 and 4).
[[allow]]
what = "constant_output"
names = ["pready"]
reason = "the APB slave has no wait states: pready is always 1 (doc/interface.rst, section 4)"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words at word offsets: byte address bits 1:0 are ignored (doc/interface.rst, section 1)"

# Crossings between pclk and clk (doc/crossings.rst, section 6).
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_pclk.stage2", "u_cdc.u_cmd_tx.req_q", "u_cdc.u_cfg_tx.req_q", "u_cdc.u_ev_rx.ack_q"]
reason = "pclk to clk: pclk reset copy, command and bundle requests, event acknowledge; each into a ddm_sync of u_cdc"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_clk.stage2", "u_cdc.u_cmd_rx.ack_q", "u_cdc.u_cfg_rx.ack_q", "u_cdc.u_ev_tx.u_tx.req_q", "u_cdc.reload", "u_ctrl.running"]
reason = "clk to pclk: clk reset copy, command and bundle acknowledges, event request, reload request, running; each into a ddm_sync of u_cdc"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cmd_code", "u_apb.ap_seq", "u_apb.ap_freq", "u_apb.ap_phase", "u_apb.ap_sublen", "u_apb.ap_nint", "u_apb.ap_pshift"]
to = ["u_cdc.u_cmd_rx.hold", "u_cdc.u_cfg_rx.hold"]
reason = "held while the four-phase request is 1; captured when u_cmd_rx.u_req_sync or u_cfg_rx.u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_ev_tx.hold"]
to = ["u_cdc.u_ev_rx.hold"]
reason = "held while the four-phase request is 1; captured when u_ev_rx.u_req_sync shows the request"

# Resets: in functional mode the raw resets reach only the reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "the raw resets reach only the reset synchronizers u_rst_clk and u_rst_pclk"

# In scan shift, test_mode bypasses the reset synchronizers: the tester drives every
# reset pin from rst_n and presetn, and changes them only while the clocks stand.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift; the tester holds the resets while the clocks run"
