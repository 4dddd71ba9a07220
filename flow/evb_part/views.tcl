# Partition views for the top
source flow/evb_part/setup.tcl

open_stage $build_dir/place/$design

# The views leave out the port drivers, which would otherwise add the clock
# driver's delay to every arc.
set ::skip_port_drivers 1
read_constraints $sdc_files

# A whole-die obstruction on TopMetal1 would cover the supply pins and keep
# the top's vias off them.
write_abstract_lef -bloat_occupied_layers $build_dir/place/$design.lef
obstruct_around_straps $build_dir/place/$design.lef $supply_pin_layer
write_timing_model -library_name ${design}_slow $build_dir/place/${design}_slow.lib
