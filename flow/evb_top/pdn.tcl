# Top power grid
source flow/evb_top/setup.tcl

open_stage $build_dir/floorplan/2_scan_swap

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# FIFO SRAMs
# Their supply pins run upright on Metal4, parallel to TopMetal1, so a
# TopMetal1 strap is laid over each array stripe with a stacked via. The
# stripes come in two regular runs, one each side of the control block.
define_pdn_grid -name fifo_sram -macro -cells $sram_master
foreach run [supply_stripe_runs $sram_master Metal4] {
  lassign $run offset width pitch count first
  add_pdn_stripe -grid fifo_sram -layer TopMetal1 -width $width -pitch $pitch \
    -offset $offset -number_of_straps $count -starts_with $first
}
add_pdn_connect -grid fifo_sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid fifo_sram -layers {TopMetal1 TopMetal2}

pdngen

# partitions
# Their supply pins are TopMetal1 straps under the top's TopMetal2 straps.
# The grid generator left these crossings without vias, with a macro grid
# or without one, so they get their vias here.
via_block_pins $partition_master TopMetal1 TopMetal2
check_supply_pins -floorplanning
save_stage $build_dir/floorplan/3_pdn
