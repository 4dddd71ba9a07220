# Clock insertion and one clock-to-output arc of a routed level at one
# corner, timed on a given SPEF in a session set up as the timing view's is.
# It prints what the level's Liberty view of that corner should carry, for
# flow/common/view_probe.py to set beside the view's own values.
source flow/$::env(LEVEL)/setup.tcl
source flow/common/closing.tcl

set view $::env(VIEW)
set port $::env(PORT)
open_stage_corners $build_dir/final/$design [list $view]
set ::skip_port_drivers 1
read_built_constraints $sdc_files
read_spef $::env(SPEF)
# The view's tables carry no derate; the top applies its own.
unset_timing_derate

puts "probe spef $::env(SPEF)"
report_clock_latency -digits 4
# the latest rising arrival at the port, as the view's rising_edge arc
report_checks -rise_to [get_ports $port] -path_delay max -digits 4 -fields {slew cap}
