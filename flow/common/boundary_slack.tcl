# The top's boundary with its partitions at one corner: the worst setup and
# hold slack of the paths into and out of each partition's pins, by port
# group, with the partitions timed by their Liberty views of that corner and
# the top on its own SPEF of that corner (SPEF), in the functional mode.
source flow/$::env(LEVEL)/setup.tcl
source flow/common/closing.tcl

set view $::env(VIEW)
open_stage_corners $build_dir/final/$design [list $view]
read_built_constraints $sdc_files
read_spef $::env(SPEF)

# group, direction at the partition, pin patterns
set groups {
  link       in  {link_data* link_k* link_valid*}
  strm_out   out {strm_data* strm_valid strm_closed strm_waiting}
  strm_ready in  {strm_ready}
  cfg        in  {cfg_valid cfg_addr* cfg_wdata*}
  stat_in    in  {stat_valid stat_addr*}
  stat_out   out {stat_data* stat_flags*}
  scan_in    in  {scan_in* scan_en test_mode}
  scan_out   out {scan_out*}
  rst_n      in  {rst_n}
}

proc worst {kind dir pins} {
  set option [expr {$dir eq "in" ? "-to" : "-from"}]
  set paths [find_timing_paths $option $pins -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

puts "boundary $design $view spef $::env(SPEF)"
puts [format "%-10s %-8s %10s %10s" group instance setup hold]
foreach instance {u_part0 u_part1 u_part2 u_part3} {
  foreach {group dir patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $instance/$pattern] {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "no pins $instance/$patterns"
    }
    puts [format "%-10s %-8s %10s %10s" $group $instance [worst max $dir $pins] [worst min $dir $pins]]
  }
}
