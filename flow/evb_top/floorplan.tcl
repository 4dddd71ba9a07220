# Top floorplan
source flow/evb_top/setup.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints $sdc_files
check_unconstrained_endpoints

# outline
# Two rows of partitions with the spine between them, a channel between
# the columns and a ring of top rows around everything.
set db [ord::get_db]
set partition [$db findMaster $partition_master]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set die_width [expr {2 * $partition_width + $channel_width + 2 * $edge_ring}]
set die_height [expr {2 * $partition_height + $spine_height + 2 * $edge_ring}]
lassign $core_margin margin_x margin_y
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_ihp_tracks

set outline [open $build_dir/floorplan/outline.rpt w]
puts $outline [format "partition  %10.2f x %.2f um" $partition_width $partition_height]
puts $outline [format "die        %10.2f x %.2f um" $die_width $die_height]
puts $outline [format "spine      %10.2f um, channel %.2f um, ring %.2f um" $spine_height $channel_width $edge_ring]
close $outline

# partitions
# Each copy is turned so that its link pins face the die edge and its
# stream, configuration, clock and scan pins meet at the die centre.
set west_x $edge_ring
set east_x [expr {$edge_ring + $partition_width + $channel_width}]
set south_y $edge_ring
set north_y [expr {$edge_ring + $partition_height + $spine_height}]
set partitions [instances_of $partition_master]
if {[llength $partitions] != [dict size $partition_places]} {
  error "expected [dict size $partition_places] $partition_master instances, found [llength $partitions]"
}
foreach inst $partitions {
  lassign [dict get $partition_places [partition_index $inst]] row column orient
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [set ${column}_x] [set ${row}_y]]
  $inst setPlacementStatus FIRM
}

# FIFO SRAMs
# They lie along the south side of the spine at its two ends, mirrored so
# that the pin edge faces the spine's midline and the capture registers.
set srams [instances_of $sram_master]
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_y [expr {$south_y + $partition_height + $sram_gap}]
lassign [site_size $site] site_width row_height
set sram_east_x [expr {floor(($die_width - $edge_ring - $sram_width) / $site_width) * $site_width}]
foreach inst $srams x [list $west_x $sram_east_x] {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $sram_orient -exact
  $inst setPlacementStatus FIRM
}
check_macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# link pins
# Each link port sits on the die edge level with the partition pin that it
# feeds, so the link wires run straight across the ring.
set die [[ord::get_db_block] getDieArea]
foreach port [ports_matching {link_*}] {
  foreach sink [port_sinks $port] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lassign [box_centre [$sink getBBox]] x y
    }
  }
  set edge [expr {$x < $die_width / 2 ? "west" : "east"}]
  set edge_x [expr {$edge eq "west" ? 0 : $die_width}]
  place_pin -pin_name $port -layer $pin_layer_horizontal -location [list $edge_x $y] -force_to_die_boundary
}

# north and south pins
# Clock, reset and test pins enter over the north channel, the output and
# status pins leave under the south one.
set centre [expr {$die_width / 2}]
set north_pins [ports_matching {clk rst_n scan_en test_mode scan_in* scan_out*}]
place_pin_row $north_pins $pin_layer_vertical north \
  [expr {$centre - $north_pin_span / 2}] [expr {$centre + $north_pin_span / 2}] [lindex $track_pitch 0]
set south_pins [ports_matching {out_* status_*}]
place_pin_row $south_pins $pin_layer_vertical south \
  [expr {$centre - $south_pin_span / 2}] [expr {$centre + $south_pin_span / 2}] [lindex $track_pitch 0]
check_pins_placed

save_stage $build_dir/floorplan/1_floorplan
