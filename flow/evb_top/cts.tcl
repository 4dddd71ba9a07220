# Top timing repair after the tree
source flow/evb_top/setup.tcl
source flow/common/closing.tcl

open_stage_corners $build_dir/cts/1_tree
load_block_antennas $partition_master $partition_views/$partition_master.lef
set_routing_layers -signal $signal_layers

# budgets of the built tree
read_built_constraints $sdc_files
estimate_parasitics -placement
report_corner_timing $build_dir/cts/1_tree {slow fast}

# SRAM outputs
buffer_far_macro_outputs $sram_master sg13g2_buf_4 100.0 $macro_halo

# repair
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_design_rules 20
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# checks
check_endpoints_after_tree
check_supply_pins

save_stage $build_dir/cts/$design
estimate_parasitics -placement
report_corner_timing $build_dir/cts/$design {slow fast}
