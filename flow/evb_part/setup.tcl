# Partition evb_part: settings by stage

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

set design evb_part
set build_dir [env_or BUILD_DIR build/evb_part]
set netlist [env_or NETLIST build/evb_part/synth/evb_part.v]
set sdc_files [env_or SDC_FILES constraints/evb_part_func.sdc]

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_master.lef]
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set track_pitch {0.48 0.42}
set supply_nets {VDD VSS}

# floorplan
set site CoreSite
# Outline fixed at RTL freeze. The floorplan still derives the size from
# the netlist and reports it beside these numbers, so that a later netlist
# that outgrows them is seen without moving the die.
set die_width 1460.16
set die_height 816.48
set utilization_target 0.52
# Cell area after the clock tree and repair over the scan-swapped area,
# the larger of two measurements on the frozen RTL (1.20 and 1.17).
set tree_growth [env_or TREE_GROWTH 1.20]
set core_margin {7.2 7.56}
# The gap between the two SRAMs sets the partition's width.
set sram_gap 40.0
set sram_halo 10.0
set sram_orient MX

# placement regions
# Link front ends keep to the west end, head buffers and the merge tree to
# the east end beside the stream pins.
set regions {
  front_ends west {*u_link_rx*}
  merge_tree east {*u_head_buf* *u_merge_node*}
}

# pins
set pin_layer_west Metal3
set pin_layer_north Metal2
set north_pin_span {0.667 1.0}

# power grid
set rail_width 0.44
set strap_width 3.0
set strap_pitch 50.4
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# routing
set signal_layers Metal2-Metal5
set supply_pin_layer TopMetal1

# scan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_enable_port scan_en
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_out_buffer sg13g2_buf_2
set scan_path_cells {^sg13g2_(buf|inv|dlygate)}
set scan_band_rows 5
set scan_enable_fanout 8

# placement
set place_density [env_or PLACE_DENSITY 0.60]
set place_seed 1

# spares
# Every point that a cell can take lies within spare_reach of a cluster's
# site, which leaves 15 um of the 150 um bound for the cluster's own extent.
# Second clusters go beside the sites that serve the most cells.
set spare_reach 135.0
set spare_dense 8
