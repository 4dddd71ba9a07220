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
# Full clusters cover the spine and the south channel between the partition
# columns. The strips along the die edges, between the core's edge and the
# partitions' halos, hold the port buffers and take strip clusters, as wide
# as the west and east strips' rows, wherever their cells need one.
set south_top 0
set north_bottom 1e9
set west_left 1e9
set west_right 0
set east_left 1e9
set east_right 0
set south_bottom 1e9
set north_top 0
set die [[ord::get_db_block] getDieArea]
foreach inst [instances_of $partition_master] {
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  }
  if {[$box xMax] < [$die xMax] / 2} {
    set west_left [expr {min($west_left, [$box xMin])}]
    set west_right [expr {max($west_right, [$box xMax])}]
  } else {
    set east_left [expr {min($east_left, [$box xMin])}]
    set east_right [expr {max($east_right, [$box xMax])}]
  }
}
set um [expr {double([[ord::get_db_block] getDefUnits])}]
set spare_cover [list \
  [list [expr {[$die xMin] / $um}] [expr {$south_top / $um}] [expr {[$die xMax] / $um}] [expr {$north_bottom / $um}]] \
  [list [expr {$west_right / $um}] [expr {[$die yMin] / $um}] [expr {$east_left / $um}] [expr {$south_top / $um}]]]

# The tree stage keeps cells out of the north channel.
set spare_keep_out [list [list [expr {$west_right / $um}] [expr {$north_bottom / $um}] \
  [expr {$east_left / $um}] [expr {[$die yMax] / $um}]]]

# strips
# The ring between the core's edge and the partitions' halos is cut into
# strips: the west and east ones beside each row of partitions, the south
# and north ones between them. Strip clusters are as wide as the west and
# east strips' rows.
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / $um}]
set core_right [expr {[$core xMax] / $um}]
set core_bottom [expr {[$core yMin] / $um}]
set core_top [expr {[$core yMax] / $um}]
set ring_left [expr {$west_left / $um - $macro_halo}]
set ring_right [expr {$east_right / $um + $macro_halo}]
set spare_strips {}
foreach {bottom top} [list $core_bottom [expr {$south_top / $um}] [expr {$north_bottom / $um}] $core_top] {
  lappend spare_strips [list $core_left $bottom $ring_left $top]
  lappend spare_strips [list $ring_right $bottom $core_right $top]
}
set ring_bottom [expr {$south_bottom / $um - $macro_halo}]
set ring_top [expr {$north_top / $um + $macro_halo}]
lappend spare_strips [list $ring_left $core_bottom $ring_right $ring_bottom]
lappend spare_strips [list $ring_left $ring_top $ring_right $core_top]
set strip_sites [expr {int(($ring_left - $core_left) / [lindex [site_size $site] 0])}]
insert_spares $spare_reach $spare_dense $macro_halo $spare_cover $spare_keep_out \
  $spare_strips $spare_strip_reach $strip_sites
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

