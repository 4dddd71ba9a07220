# Partition views for the top, from the placed partition
source flow/evb_part/setup.tcl
source flow/common/closing.tcl

# One corner a session, since with several loaded every view would get the
# slow corner's clock to output.
set view [env_or VIEW slow]
if {$view eq "slow"} {
  open_stage $build_dir/place/$design
} else {
  open_stage_corners $build_dir/place/$design [list $view]
}

# The views leave out the port drivers, which would otherwise add the clock
# driver's delay to every arc.
set ::skip_port_drivers 1
read_constraints $sdc_files

# A whole-die obstruction on TopMetal1 would cover the supply pins and keep
# the top's vias off them.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/place/$design.lef
  obstruct_around_straps $build_dir/place/$design.lef $supply_pin_layer
}
write_timing_model -library_name ${design}_$view $build_dir/place/${design}_$view.lib
