# -----------------------------------------------------------------------------
# flow/config.tcl: settings shared by every stage
# -----------------------------------------------------------------------------

# Product: ddm (48 lags) or its 64-lag derivative ddm64, each in its own build folder
set ddm_product [expr {[info exists ::env(DDM_PRODUCT)] ? $::env(DDM_PRODUCT) : "ddm"}]
if {$ddm_product ni {ddm ddm64}} {
  error "config: unknown product $ddm_product"
}

# Stepping lp of ddm: a new base whose own settings stand below, chosen by this name
set ddm_stepping [expr {[info exists ::env(DDM_STEPPING)] ? $::env(DDM_STEPPING) : ""}]
if {$ddm_stepping ni {"" lp} || ($ddm_stepping eq "lp" && $ddm_product ne "ddm")} {
  error "config: unknown stepping '$ddm_stepping' of $ddm_product"
}
set ddm_level [expr {$ddm_stepping eq "" ? $ddm_product : "${ddm_product}_$ddm_stepping"}]

# Repository and build folder
set ddm_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(DDM_BUILD)]} {
  set ddm_build [file normalize $::env(DDM_BUILD)]
} else {
  set ddm_build [file join $ddm_root build $ddm_level]
}

# Threads, pinned by make
set ddm_threads [expr {[info exists ::env(DDM_THREADS)] ? $::env(DDM_THREADS) : 4}]

# Kit views. Sign-off reads the ORFS platform's copies of the technology and cell views,
# which differ from libs.ref (via rules, TopMetal1 pitch, table formats), so the flow
# reads the same files. The SRAM's Liberty comes from libs.ref: its A_DOUT load limit
# is 0.064 pF, where the platform's copy gives 6.4e-14 pF. The kit's install folder
# comes from PDK_ROOT and the flow platforms' from FLOW_HOME, with the defaults that
# the bench and the sign-off configurations use.
proc ddm_env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set ddm_kit [file join [ddm_env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set ddm_platform [file join [ddm_env_or FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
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

# Layouts and layer map for the GDS. The SRAM's layout holds empty placeholder cells
# of its bit array, which may stay empty.
set ddm_gds [list $ddm_platform/gds/sg13g2_stdcell.gds $ddm_platform/gds/$ddm_sram_master.gds]
set ddm_lyt $ddm_platform/sg13g2.lyt
set ddm_gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# Functional constraints
set ddm_sdc_func [file join $ddm_root constraints ddm_func.sdc]

# Periods of clk. The ECO revision must reach 8.1459 ns with at most 4 % of the
# instances changed, so synthesis and placement repair to a setup margin that reaches
# it while the SDC stays the base's.
set ddm_base_period 8.4268
set ddm_eco_period 8.1459
set ddm_eco_margin [expr {$ddm_base_period - $ddm_eco_period}]

# Barred cells: clock gates come from the RTL alone, the bus keeper is no logic, and
# the set-and-reset scan flip-flop has no plain twin.
set ddm_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1}
# Plain flip-flops in synthesis; the scan stage swaps each for its scan twin.
set ddm_synth_dont_use [concat $ddm_dont_use {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}]

# Die as frozen with the RTL (commit 096c4c1): sized then for 54 % utilization of the
# core, macros included, at an aspect of about 1.4. The 64-lag die is sized the same
# way from its first synthesis, spare groups included (doc/plan.rst, section 14).
if {$ddm_product eq "ddm64"} {
  set ddm_die_w 2109.12
  set ddm_die_h 1512.00
} else {
  set ddm_die_w 2033.28
  set ddm_die_h 1459.08
}
set ddm_utilization 0.54
set ddm_site CoreSite
# Tracks on the cells' grid
set ddm_track_x 0.48
set ddm_track_y 0.42
set ddm_signal_layers Metal2-Metal5
set ddm_clock_layers Metal3-Metal5

# Tracks held back for the detailed router. At 0.65 of Metal2 and 0.5 of Metal3, single
# gcell edges round the bin macros' west corners stayed one track over capacity in
# some placements; at 0.55 and 0.45 none did.
set ddm_layer_adjustments {Metal2 0.55 Metal3 0.45 Metal4 0.15 Metal5 0.15}

# Extraction rules (the platform's copy, as sign-off reads)
set ddm_rcx_rules $ddm_platform/IHP_rcx_patterns.rules

# Keep-out around each SRAM
set ddm_halo 10.0

# Strip west of the bin macros: a partial placement blockage this wide, this far east
# of their west edge, reaching this far below BIN0 and above BIN1, at this density in
# percent. Without it 4 gcell edges along the macros' west side were over capacity.
# Reaching 20 um, one edge by BIN1's north-west corner stayed over in some
# placements. Reaching 60 um, five of ten trial layouts with shared tie cells left
# an edge over there; the committed layout reaches 100 um
# (runs/records/cell_growth.rst). With the spare groups fixed before placement, one
# edge inside the strip by BIN1's north-west corner stayed one track over at 40 % and
# at 30 %; at 20 % none was, as with strips 100 and 120 um wide at 30 % (those left
# more cells and a later clock).
set ddm_bin_strip_width 80.0
set ddm_bin_strip_east 0.0
set ddm_bin_strip_reach 100.0
set ddm_bin_strip_density 20

# Correlator array in halves by lag, south and north, during global placement
# (flow/floorplan.tcl): their east edge this far east of the corner-turn columns, a
# strip this wide open along the west edge, and a notch this deep under the APB pins
set ddm_array_halves [expr {$ddm_product eq "ddm64"}]
set ddm_array_east 250.0
set ddm_array_west_strip 40.0
set ddm_array_apb_notch 150.0

# Global placement density: the cells take about 40 % of the rows
set ddm_place_density 0.6

# Clock tree: targets 2.4 ns and 0.4 ns (limits 2.7 and 0.6 ns). The builder's own
# bound is 0.3 ns: at 0.4 ns the skew measured over registers and SRAM clock pins,
# which the builder clocks ahead by their internal latency, came out at 0.43 ns.
set ddm_cts_target_latency 2.4
set ddm_cts_target_skew 0.4
set ddm_cts_max_skew 0.3
set ddm_limit_latency 2.7
set ddm_limit_skew 0.6
set ddm_fanout_limit 8

# Hold margin at both corners: 0.03 ns left nothing once the layout was extracted
# (sign-off's fast corner takes 12 % less wire capacitance than the flow's extraction).
set ddm_hold_margin 0.1

# Antenna repair rounds; fillers without decap cells, which break rule M1.b beside
# routed Metal1
set ddm_antenna_rounds 3
set ddm_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The chip's TopMetal2 straps for the static drop (doc/integration.rst)
set ddm_tm2_pitch 100.0
set ddm_tm2_offset 25.0

# Spare cell groups (flow/spares.tcl): pitch of their staggered grid, and their
# clearance from the macros and the core's edge in um. A pitch of 150 um would need
# about 100 groups and pass 54.5 % of starting utilization; 200 um keeps it inside.
set ddm_spare_pitch 200.0
set ddm_spare_clearance 20.0

# Scan chains
set ddm_clk_chains 8
set ddm_pclk_chains 1

# Stepping lp alone (doc/plan.rst, section 16): each clock gate is placed at the centre
# of the registers that it clocks once global placement is done, so that its gated
# branch is short and only the ungated tree runs to the gate.
set ddm_gates_by_registers [expr {$ddm_stepping eq "lp"}]
if {$ddm_stepping eq "lp"} {
  set ddm_bin_strip_density 10
}

# Log line with the time
proc ddm_step {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] $text"
}
