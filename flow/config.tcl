# Settings shared by every stage of the ddm implementation flow.
# Each stage script sources this file first. Paths count from the repository root,
# which is the folder above this one; the build folder comes from DDM_BUILD.

set ddm_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(DDM_BUILD)]} {
  set ddm_build [file normalize $::env(DDM_BUILD)]
} else {
  set ddm_build [file join $ddm_root build ddm]
}

# Threads: pinned, so that runs repeat exactly.
set ddm_threads 8

# Kit views. Sign-off judges the layout with the ORFS platform's copies of the kit's
# technology and cell views (LEF and the cells' Liberty), which differ from those under
# libs.ref in revision (via rules, TopMetal1 pitch, table formats); the flow reads the
# same files from the same place, so that both see one technology. The SRAM's Liberty
# comes from libs.ref, whose A_DOUT load limit (0.064 pF) is right where the platform's
# copy gives 6.4e-14 pF; signoff/ddm.toml names the same files for the macro.
# The slow corner serves synthesis and setup repair, the fast one hold.
set ddm_kit /opt/pdk/ihp-sg13g2/libs.ref
set ddm_platform /opt/orfs/flow/platforms/ihp-sg13g2
set ddm_tech_lef $ddm_platform/lef/sg13g2_tech.lef
set ddm_cell_lef $ddm_platform/lef/sg13g2_stdcell.lef
set ddm_sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ddm_sram_lef $ddm_platform/lef/$ddm_sram_master.lef
set ddm_lib_slow [list \
  $ddm_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $ddm_kit/sg13g2_sram/lib/${ddm_sram_master}_slow_1p08V_125C.lib]
set ddm_lib_fast [list \
  $ddm_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $ddm_kit/sg13g2_sram/lib/${ddm_sram_master}_fast_1p32V_m55C.lib]
set ddm_set_rc $ddm_platform/setRC.tcl

# Constraints: the flow times the functional mode (constraints/ddm_func.sdc); sign-off
# also judges the scan shift mode (constraints/ddm_shift.sdc).
set ddm_sdc_func [file join $ddm_root constraints ddm_func.sdc]

# Periods of clk: the base revision is signed off at 8.4268 ns; the ECO revision must
# reach 8.1459 ns with at most 4 % of the instances changed. Synthesis and placement
# therefore repair to a setup margin that makes every path meet the ECO period, while
# the SDC stays the base's.
set ddm_base_period 8.4268
set ddm_eco_period 8.1459
set ddm_eco_margin [expr {$ddm_base_period - $ddm_eco_period}]

# Cells that no step may pick: clock gates come from the RTL's instances only, the bus
# keeper is no logic, and the set-and-reset scan flip-flop has no plain twin here.
set ddm_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1}
# Synthesis maps to plain flip-flops only: the scan stage swaps each for its scan twin.
set ddm_synth_dont_use [concat $ddm_dont_use {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}]

# Floorplan: 54 % utilization of the core (standard cells and macros) in a rectangle
# about 1.4 times as wide as high. The site is the kit's single-height row.
set ddm_utilization 0.54
set ddm_aspect 1.4
set ddm_site CoreSite
# Routing tracks: the cells' grid, 0.48 um across and 0.42 um up, on Metal1 to Metal5.
set ddm_track_x 0.48
set ddm_track_y 0.42
set ddm_signal_layers Metal2-Metal5
set ddm_clock_layers Metal3-Metal5

# Keep-out around each SRAM: no rows within it, and the SRAM's own grid spans it.
set ddm_halo 10.0

# Global placement density: the cells of the synthesized netlist with their scan flip-flops
# take about 40 % of the rows; 0.6 keeps each unit compact while leaving room for repair.
set ddm_place_density 0.6

# Clock tree: the plan targets 2.4 ns insertion and 0.4 ns skew (limits 2.7 and 0.6),
# measured over the registers and the SRAM clock pins. The tree builder's own bound is
# tighter, 0.3 ns: at 0.4 ns the builder met its bound but the measured skew, which
# also counts the SRAM pins that the builder clocks ahead by their internal latency,
# came out at 0.43 ns.
set ddm_cts_target_latency 2.4
set ddm_cts_target_skew 0.4
set ddm_cts_max_skew 0.3
set ddm_limit_latency 2.7
set ddm_limit_skew 0.6
set ddm_fanout_limit 8

# Scan: eight chains on clk and one on pclk.
set ddm_clk_chains 8
set ddm_pclk_chains 1

# Log a heading and the time.
proc ddm_step {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] $text"
}
