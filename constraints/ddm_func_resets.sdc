# -----------------------------------------------------------------------------
# constraints/ddm_func_resets.sdc: the pclk reset through u_apb.ap_*, functional mode
# -----------------------------------------------------------------------------
# Sign-off reads this file after constraints/ddm_func.sdc in the functional mode
# (signoff/common.toml). It lets the timer follow the asynchronous clear of the
# applied copy u_apb.ap_*, so that the path from the pclk reset copy
# u_rst_pclk.stage2 through that clear into u_cdc.u_cfg_rx.hold is timed, under the
# bound that constraints/ddm_func.sdc sets from u_rst_pclk.stage2 to clk (8.0 ns,
# hold check removed). doc/crossings.rst, sections 4 and 7, gives the condition that
# the path serves, its bound, and why every other clear arc stays off.
# The file came after the base layout was frozen. Every flow stage reads
# constraints/ddm_func.sdc and is redone when it changes; sign-off alone reads this
# file. The path is asynchronous and needs no repair: sign-off gives it +4.840 ns of
# slack at the slow corner and +6.772 ns at the fast one, in base, eco and fast alike.

# The timer follows no path through an asynchronous clear or preset unless this is
# set; then it follows the clear arc of every register.
set sta_preset_clear_arcs_enabled 1

# Every register with an asynchronous clear, but the 114 bits of u_apb.ap_*.
set ddm_cleared_elsewhere {}
foreach ddm_clear_pin [all_registers -async_pins] {
  set ddm_cleared_cell [get_cells -of_objects $ddm_clear_pin]
  if {![string match {u_apb.ap_*} [get_full_name $ddm_cleared_cell]]} {
    lappend ddm_cleared_elsewhere $ddm_cleared_cell
  }
}

# Of all clear arcs, only that of u_apb.ap_* carries a reset into data that the other
# clock captures; the clear arcs (RESET_B to Q) of the other registers stay off, as the
# timer leaves them by default (doc/crossings.rst, section 7).
set_disable_timing -from RESET_B -to Q $ddm_cleared_elsewhere
