# Partition power grid
source flow/evb_part/setup.tcl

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
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, parallel to TopMetal1, so
# Metal5 straps cross them and carry the supply up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_pin_layer]

pdngen
check_supply_pins -floorplanning
save_stage $build_dir/floorplan/3_pdn
