# Partition routing
source flow/evb_part/setup.tcl
source flow/common/closing.tcl

open_stage_corners $build_dir/cts/$design
read_built_constraints $sdc_files
set_routing_layers -signal $signal_layers

# global route
# Metal2 and Metal3 hold back room for the cells' pin access. With more
# held back (0.65 and 0.5), the route kept a few tracks of overflow beside
# the TopMetal1 straps, whose via stacks already take the lower layers.
set_global_routing_layer_adjustment Metal2-Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
tee -variable route_log [list global_route -verbose -congestion_report_file $build_dir/route/congestion.rpt]
puts "Global route overflow: [global_route_overflow $route_log]"

estimate_parasitics -global_routing
report_corner_timing $build_dir/route/1_global_route {slow fast}

# repair on global routes
# The scan enable's tree, built at placement and repaired after the tree,
# stays held here. Freed on global routes, repair added 282 buffers to it,
# on nets of seven or eight loads with slews of 0.2 to 0.4 ns and no limit
# broken.
repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_design_rules 20 held
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
tee -variable route_log [list global_route -verbose -congestion_report_file $build_dir/route/congestion_repaired.rpt]
set overflow [global_route_overflow $route_log]
puts "Global route overflow after repair: $overflow"

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement
check_antennas

estimate_parasitics -global_routing
save_stage $build_dir/route/1_global_route
report_corner_timing $build_dir/route/1_global_route {slow fast}

# Detailed routing starts only from a clean global route with timing
# nearly met, since a failed one costs most of the run.
set setup_floor -0.05
set worst [worst_slack -max -corner slow]
if {$overflow > 0 || $worst < $setup_floor} {
  error "global route not ready for detailed routing: overflow $overflow, setup slack $worst ns"
}

# detailed route
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
check_antennas
save_stage $build_dir/route/$design
