# Placed timing of one level in one mode, in a session of its own
source flow/$::env(LEVEL)/setup.tcl

open_stage $build_dir/place/$design
read_constraints $::env(MODE_SDC)
check_unconstrained_endpoints
report_stage_timing $build_dir/place/${design}_$::env(MODE)
