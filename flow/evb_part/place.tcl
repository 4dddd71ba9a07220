# Partition placement
source flow/evb_part/setup.tcl

open_stage $build_dir/floorplan/3_pdn
read_constraints $sdc_files
set_routing_layers -signal $signal_layers

# global placement
# The reset net stays out of the placer's own repair. Built there on a rough
# placement, its tree came out 18 buffers deep and twice the size of the one
# that repair builds once the cells stand.
set reset_net [net_to_most_pins RESET_B]
$reset_net setDoNotTouch 1
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed
$reset_net setDoNotTouch 0
save_stage $build_dir/place/4_global_place

# scan stitch by location
stitch_scan_chains
save_stage $build_dir/place/5_scan_stitch

# spare clusters
insert_spares $spare_reach $spare_dense $sram_halo
save_stage $build_dir/place/6_spares

# repair and legalization
estimate_parasitics -placement
repair_design_with_scan_enable

# SRAM ties
# One tie holds up to eight of an SRAM's constant pins, the fanout limit,
# along 80 um of its pin edge.
share_macro_ties $sram_master 8 80.0 $sram_halo
global_connect
detailed_placement
check_placement

# checks
check_unconstrained_endpoints
check_macros
check_supply_pins

save_stage $build_dir/place/$design
write_verilog $build_dir/place/$design.v
report_stage_timing $build_dir/place/${design}_func

