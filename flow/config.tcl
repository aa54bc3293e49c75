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
set ddm_lib_typ [list \
  $ddm_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $ddm_kit/sg13g2_sram/lib/${ddm_sram_master}_typ_1p20V_25C.lib]
set ddm_set_rc $ddm_platform/setRC.tcl

# Layouts of the cells and the SRAM, and KLayout's technology file with the layer map,
# for streaming the GDS. The SRAM's layout holds empty placeholder cells of its bit
# array, which may stay empty.
set ddm_gds [list $ddm_platform/gds/sg13g2_stdcell.gds $ddm_platform/gds/$ddm_sram_master.gds]
set ddm_lyt $ddm_platform/sg13g2.lyt
set ddm_gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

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

# Global routing holds back this share of each layer's tracks for the detailed router,
# where the cells' pins crowd the lower layers. At 0.65 of Metal2 and 0.5 of Metal3,
# single gcell edges round the bin macros' west corners stayed one track over capacity
# in some placements; at 0.55 and 0.45 none did, and the detailed router still ends
# clean within seconds.
set ddm_layer_adjustments {Metal2 0.55 Metal3 0.45 Metal4 0.15 Metal5 0.15}

# Extraction rules of the kit (the platform's copy of the IHP rules that sign-off
# extracts with), for estimates on global routes and for extraction after routing.
set ddm_rcx_rules $ddm_platform/IHP_rcx_patterns.rules

# Keep-out around each SRAM: no rows within it, and the SRAM's own grid spans it.
set ddm_halo 10.0

# The strip west of the bin macros (flow/floorplan.tcl): a partial placement blockage
# this wide, reaching this far east of the macros' west edge, and this far below BIN0
# and above BIN1, at this highest cell density in percent. Chosen by trial global
# routes of the repaired tree: with a 150 um bin channel and no strip, 4 gcell edges
# along the macros' west side were over capacity; with the strip 80 um wide at 40 %,
# reaching 20 um past the macros, some placements left one edge over capacity by BIN1's
# north-west corner; reaching 60 um, none.
set ddm_bin_strip_width 80.0
set ddm_bin_strip_east 0.0
set ddm_bin_strip_reach 60.0
set ddm_bin_strip_density 40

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

# Hold repair behind the tree aims this far past each hold check, at the slow and the
# fast corner alike: the SRAM inputs need 0.85 to 1.05 ns at the slow corner, and a
# margin of 0.03 ns was seen to leave nothing once the layout is extracted.
set ddm_hold_margin 0.1

# Detailed route: at most this many rounds of diodes and routing for the antenna
# violations that the router leaves; then plain filler cells in every gap of the rows
# (no decap cells: beside routed Metal1 they break the kit's rule M1.b).
set ddm_antenna_rounds 3
set ddm_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The chip's supply straps on TopMetal2, which the block assumes for its static drop
# (doc/integration.rst, flow/power_sources.tcl): horizontal, those of one net this far
# apart, VDD from this height above the die's lower edge and VSS half a pitch above VDD.
set ddm_tm2_pitch 100.0
set ddm_tm2_offset 25.0

# Scan: eight chains on clk and one on pclk.
set ddm_clk_chains 8
set ddm_pclk_chains 1

# Log a heading and the time.
proc ddm_step {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] $text"
}
