# Scan swap, after the floorplan and before the power grid
source flow/evb_part/setup.tcl

open_stage $build_dir/floorplan/1_floorplan
swap_scan_flops
save_stage $build_dir/floorplan/2_scan_swap
