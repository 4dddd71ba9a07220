# Top ECO: timing repair on the routed database
source flow/evb_top/setup.tcl
source flow/common/closing.tcl
source flow/common/eco.tcl

set start [clock seconds]
set eco_dir $build_dir/eco
file mkdir $eco_dir
file delete -force $eco_dir/$design.odb $eco_dir/${design}_failed.odb
set input $build_dir/route/$design.odb
read_db $input
set_routing_layers -signal $signal_layers

# scenes
set corner_rc {slow max typ nominal fast min}
set rc_spread 0.12
set sdc_files [env_or MODE_SDC_FILES "constraints/${design}_func.sdc constraints/${design}_shift.sdc"]
define_eco_scenes [lmap sdc $sdc_files {sdc_mode $sdc}] [read_eco_libraries [dict keys $corner_rc]]
read_extracted_parasitics $eco_dir/$design $rc_spread $corner_rc
read_mode_constraints $sdc_files

# hold margin
# Flat timing counts the top's port delays from the mean clock arrival over
# both levels, which lies before the top's own, and found 0.04 ns less hold
# slack at scan_in[17] than this ECO sees (r28). Hold is repaired up to this
# margin even where no endpoint fails.
set hold_margin 0.08

set before [timing_survey]
print_survey "Before the ECO" $before
set cells_before [placement_snapshot]
set connections [connection_snapshot]
set worst_hold [tcl::mathfunc::min {*}[lmap {scene checks} [dict get $before scene] {dict get $checks hold}]]
set short_hold [expr {$worst_hold < $hold_margin}]
set changed [expr {[violation_total $before] > 0 || $short_hold}]
set rerouted {}

if {$changed} {
  # repair
  # Each repair runs only for its own kind of violation, since the router's
  # repair_design also buffers nets that break no limit.
  global_route -start_incremental
  set violations [dict get $before violations]
  if {[dict get $violations slew] + [dict get $violations capacitance] + [dict get $violations fanout] > 0} {
    with_case_ports_free {
      repair_design -slew_margin 10 -cap_margin 10
    }
  }
  if {[dict get $violations setup] > 0} {
    repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  if {[sta::endpoint_violation_count min] > 0 || $short_hold} {
    repair_timing -hold -hold_margin $hold_margin
    mend_hold_leftovers sg13g2_dlygate4sd1_1 3
  }
  global_connect
  legalize_changes $cells_before

  # incremental route
  set rerouted [touched_nets [cell_changes $cells_before] $connections]
  destroy_wires $rerouted
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
  set antennas [route_antennas sg13g2_antennanp 3 $eco_dir/route_drc.rpt $eco_dir/antenna.rpt]

  read_extracted_parasitics $eco_dir/$design $rc_spread $corner_rc
  set after [timing_survey]
  print_survey "After the ECO" $after
} else {
  puts "No violations: the routed database is left as it is."
  set antennas [antenna_count $eco_dir/antenna.rpt]
  set after $before
}

# checks
drt::check_drc -output_file $eco_dir/drc.rpt
set drc [drc_count $eco_dir/drc.rpt]
set faults {}
if {[violation_total $after] > 0} {
  lappend faults "violations remain: [dict get $after violations]"
}
if {$drc > 0} {
  lappend faults "$drc DRC violations"
}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}

# report
if {[llength $faults]} {
  set result "FAILED, [join $faults {, }]"
} elseif {$changed} {
  set result "repaired, [violation_total $before] violations before and none after"
} else {
  set result "clean, nothing changed: the ECO database is a copy of the routed one"
}
write_eco_report $eco_dir/eco.rpt [dict create design $design input $input result $result \
  before $before after $after corner_rc $corner_rc cells_before $cells_before \
  changes [cell_changes $cells_before] rerouted [llength $rerouted] drc $drc antennas $antennas \
  seconds [expr {[clock seconds] - $start}]]

if {[llength $faults]} {
  if {$changed} {
    write_db $eco_dir/${design}_failed.odb
  }
  error "ECO failed: [join $faults {; }]"
}
if {$changed} {
  write_db $eco_dir/$design.odb
} else {
  # A copy keeps the routed file's date, so it is stamped anew for make.
  file copy -force $input $eco_dir/$design.odb
  file mtime $eco_dir/$design.odb [clock seconds]
}
