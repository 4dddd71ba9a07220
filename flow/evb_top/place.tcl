# Top placement
source flow/evb_top/setup.tcl

open_stage $build_dir/floorplan/3_pdn
read_constraints $sdc_files
set_routing_layers -signal $signal_layers

# global placement
# The reset net stays out of the placer's own repair, as in the partition.
# Built there, its tree came out 23 buffers deep.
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
# Clusters cover the spine, the south channel between the partition columns
# and the placed cells elsewhere that a cluster can reach. The strips along
# the die edges, between the edge and the partitions' halos, hold port
# buffers, and those on the west and east edges are narrower than a spare
# flop.
set south_top 0
set north_bottom 1e9
set west_right 0
set east_left 1e9
set die [[ord::get_db_block] getDieArea]
foreach inst [instances_of $partition_master] {
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  if {[$box xMax] < [$die xMax] / 2} {
    set west_right [expr {max($west_right, [$box xMax])}]
  } else {
    set east_left [expr {min($east_left, [$box xMin])}]
  }
}
set um [expr {double([[ord::get_db_block] getDefUnits])}]
set spare_cover [list \
  [list [expr {[$die xMin] / $um}] [expr {$south_top / $um}] [expr {[$die xMax] / $um}] [expr {$north_bottom / $um}]] \
  [list [expr {$west_right / $um}] [expr {[$die yMin] / $um}] [expr {$east_left / $um}] [expr {$south_top / $um}]]]

# The tree stage keeps cells out of the north channel.
set spare_keep_out [list [list [expr {$west_right / $um}] [expr {$north_bottom / $um}] \
  [expr {$east_left / $um}] [expr {[$die yMax] / $um}]]]
insert_spares $spare_reach $spare_dense $macro_halo $spare_cover $spare_keep_out
save_stage $build_dir/place/6_spares

# repair and legalization
estimate_parasitics -placement
repair_design_with_scan_enable

# SRAM ties
# One tie holds up to eight of an SRAM's constant pins, the fanout limit,
# along 80 um of its pin edge.
share_macro_ties $sram_master 8 80.0 $macro_halo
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

