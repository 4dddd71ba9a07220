# Top evb_top: settings by stage

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

set design evb_top
set build_dir [env_or BUILD_DIR build/evb_top]
set netlist [env_or NETLIST build/evb_top/synth/evb_top.v]
set sdc_files [env_or SDC_FILES constraints/evb_top_func.sdc]

# kit and partition views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set partition_master evb_part
set partition_views [env_or PARTITION_VIEWS build/evb_part/place]
set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_master.lef \
  $partition_views/$partition_master.lef]
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib \
  $partition_views/${partition_master}_slow.lib]
set track_pitch {0.48 0.42}
set supply_nets {VDD VSS}

# floorplan
# Sizes are on the grid that keeps the partitions' pins on the top's
# tracks in every orientation (0.48 um across, 3.78 um rows up).
set site CoreSite
set core_margin {7.2 7.56}
set edge_ring 30.24
set channel_width 39.84
set spine_height 279.72
set macro_halo 10.0
# three rows between the south partitions and the FIFO SRAMs
set sram_gap 11.34
set sram_orient MX
set partition_places {
  0 {north west MX}
  1 {south west R0}
  2 {north east R180}
  3 {south east MY}
}
set links_per_partition 8

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set north_pin_span 240.0
set south_pin_span 240.0

# power grid
set rail_width 0.44
set strap_width 3.0
set strap_pitch 50.4
set supply_pin_layer TopMetal2

# routing
set signal_layers Metal2-TopMetal1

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
set scan_in_ports {scan_in[16] scan_in[17]}
set scan_out_ports {scan_out[16] scan_out[17]}
set scan_out_buffer sg13g2_buf_2
set scan_path_cells {^sg13g2_(buf|inv|dlygate)}
set scan_band_rows 5
set scan_enable_fanout 8

# placement
set place_density [env_or PLACE_DENSITY 0.50]
set place_seed 1

# spares
# Every point that a cell can take lies within spare_reach of a cluster's
# site, which leaves 15 um of the 150 um bound for the cluster's own extent.
# Second clusters go beside the sites that serve the most cells.
set spare_reach 135.0
set spare_dense 1

# Along a strip, a cell lies at most 12.5 um across from a strip cluster's
# farthest cell and 2 um along beyond its site, and up to 5 um past the last
# point of the strip that the site reaches. 142 um then gives 149.4 um at
# most against the bound of 150 um.
set spare_strip_reach 142.0
