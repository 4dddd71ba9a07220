# Top routing
source flow/evb_top/setup.tcl
source flow/common/closing.tcl

open_stage_corners $build_dir/cts/$design
read_built_constraints $sdc_files
set_routing_layers -signal $signal_layers

# diodes at partition inputs
# Sign-off adds the ratio that a partition's abstract gives for its own
# wires to that of the top's wire, and the router does not. A scan input of
# u_part3 came to 223 against the limit of 200 (r20), of which 73 were the
# partition's own.
protect_block_inputs $partition_master $partition_views/$partition_master.lef sg13g2_antennanp 50.0
global_connect
detailed_placement

# global route
# The top's rows are about a quarter full, so little capacity is held back
# for pin access. The 40 um channels between the partitions need every
# track. With 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, they
# overflowed by 1,971 tracks, and at 0.2 one edge in the south channel,
# where the output stage runs to the pins, stayed a track short. At 0.15 one
# gcell at the channel's mouth in the port ring was still a track short in
# r11, so Metal3 gives up only a tenth. Metal2 gave up a tenth as well until
# a later placement left the mouth one to three Metal2 tracks short, so it
# now holds nothing back. Detailed routing there stayed clean.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
tee -variable route_log [list global_route -verbose -congestion_report_file $build_dir/route/congestion.rpt]
puts "Global route overflow: [global_route_overflow $route_log]"

estimate_parasitics -global_routing
report_corner_timing $build_dir/route/1_global_route {slow fast}

# repair on global routes
# The scan enable's tree, built at placement and repaired after the tree,
# stays held here. Freed on global routes, repair added over a hundred
# buffers to it, on nets of seven or eight loads with no limit broken.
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

# antennas on the routed wires
# The partition's own wires take about a tenth of the limit at most of its
# pins, which the router's check leaves out, and detailed routing lengthens
# some wires after the repair on global routes. A stat_addr pin of u_part3
# came to 207 against the limit of 200 in sign-off (r20). Nets within 12% of
# the limit by the router's count get a diode and are routed again.
repair_antennas sg13g2_antennanp -ratio_margin 12
global_connect
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
check_antennas
save_stage $build_dir/route/$design
