# -----------------------------------------------------------------------------
# tools/pnr.tcl: place-and-route commands beyond OpenROAD's own
# -----------------------------------------------------------------------------
# Sourced by flow/common.tcl. The flow's stages call these procedures where the
# placer and router has a command or an option that OpenROAD lacks.

# Repairs keep the port buffers
proc ddm_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Slew, load and fanout repair, ports under case analysis included
proc ddm_repair_design_all_ports {} {
  repair_design -case_ports
}

# Clock trees with a bound on their skew
proc ddm_clock_trees {buffers cluster_size max_skew} {
  clock_tree_synthesis -buf_list $buffers -sink_clustering_size $cluster_size -max_skew $max_skew
}

# Extraction handed straight to the timer
proc ddm_extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Router markers of the routed layout, checked afresh
proc ddm_route_markers {} {
  detailed_route -check_only
  return [drt::detailed_route_num_drvs]
}

# Wiring faults: opens, shorts and dangling wires
proc ddm_wiring_faults {} {
  return [check_wiring]
}

# GDS from the database with the cells' layouts
proc ddm_write_gds {layer_map cells allow_empty path} {
  write_gds -tech $layer_map -cells $cells -allow_empty $allow_empty $path
}

# ECO repairs: logic kept, no copies of registers
proc ddm_eco_keep_logic {} {
  set_opt_config -keep_logic 1 -copy_registers off
}

# ECO setup repair: sizes and buffers only, no cell moved
proc ddm_eco_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -sequence {size buffer} \
    -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves -copy_registers off
}

# ECO hold repair: the ends that miss the margin only, no cell moved
proc ddm_eco_repair_hold {margin buffer_percent} {
  repair_timing -hold -hold_margin $margin -hold_missed_only \
    -max_buffer_percent $buffer_percent -skip_cell_moves
}
