# Abstract or timing view of a routed partition, one view a session
source flow/$::env(LEVEL)/setup.tcl
source flow/common/closing.tcl

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
  # abstract
  # A whole-die obstruction on TopMetal1 would cover the supply pins and
  # keep the top's vias off them.
  read_db $build_dir/final/$design.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  obstruct_around_straps $views_dir/$design.lef $supply_pin_layer
} else {
  # timing at one corner, on that corner's parasitics
  # With several corners loaded, every view would get the slow corner's
  # clock to output. The port drivers are left out, since the driver of clk
  # would otherwise count into every arc.
  open_stage_corners $build_dir/final/$design [list $view]
  set ::skip_port_drivers 1
  read_built_constraints $sdc_files
  read_spef $build_dir/final/${design}_$view.spef
  write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
}
