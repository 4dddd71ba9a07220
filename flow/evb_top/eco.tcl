# Top ECO: timing repair on the routed database
source flow/evb_top/setup.tcl
source flow/common/closing.tcl
source flow/common/eco.tcl

# partitions' clock pins

# The cell_rise table of one timing type on a pin of a Liberty view, as
# {index values}: the index of its template and the values at clock slew.
proc view_pin_table {lib_file pin_name timing_type} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set type_at [string first "timing_type : $timing_type;" $text $start]
  if {$type_at < 0} {
    error "$lib_file: pin $pin_name has no $timing_type"
  }
  if {![regexp -start $type_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "$lib_file: $timing_type of $pin_name has no cell_rise values"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "$lib_file: no index of $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "$lib_file: $timing_type of $pin_name is no one-dimensional table"
  }
  return [list $index $values]
}

proc table_value {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# The late cell derate that an SDC sets
proc late_cell_derate {sdc} {
  set in [open $sdc]
  set text [read $in]
  close $in
  if {![regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay} $text -> derate]} {
    error "$sdc sets no late cell derate"
  }
  return $derate
}

# Mean latest clock arrival at the registers of the design itself: macros
# and blocks left out, and pins that no clock reaches.
proc own_register_clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < -1e9 || $arrival > 1e9} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "no clocked register"
  }
  return [expr {$sum / $count}]
}

# Latest clock arrival at a block's registers: the arrival at its clock pin
# and its view's max_clock_tree_path at the pin's slew, derated as the
# clock path before it.
proc block_clock_latest {pin_name table derate} {
  set pin [get_pins $pin_name]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  return [expr {$arrival + $derate * [table_value $table $slew]}]
}

# Where a block's latest registers come earlier than the mean of the
# design's own registers by more than half a buffer's delay (step at first,
# then the delay that the last buffer added), buffers go in front of the
# block's clock pin, one at a time and timed after each, until they do not. Returns {name pin offset_before offset_after buffers}
# for each block instance; an offset is the mean less the block's latest.
proc balance_block_clock_pins {master_name clock_pin table derate buffer_cell step limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "no cell $buffer_cell"
  }
  set mean [own_register_clock_mean]
  set results {}
  foreach inst [instances_of $master_name] {
    set name [$inst getName]
    set iterm [$inst findITerm $clock_pin]
    set offset [expr {$mean - [block_clock_latest $name/$clock_pin $table $derate]}]
    set first $offset
    set count 0
    while {$offset > $step / 2.0} {
      if {$count >= $limit} {
        error "$name/$clock_pin: $count buffers leave it [format %.3f $offset] ns early"
      }
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $master clock_balance_${name}_$count]
      set out [odb::dbNet_create $block clock_balance_${name}_${count}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      $iterm disconnect
      $iterm connect $out
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
      set previous $offset
      set offset [expr {$mean - [block_clock_latest $name/$clock_pin $table $derate]}]
      set step [expr {$previous - $offset}]
      if {$step <= 0} {
        error "$name/$clock_pin: a buffer in front of it made it no later"
      }
    }
    lappend results [list $name $clock_pin $first $offset $count]
  }
  return $results
}

# Lines for the ECO report on the balanced clock pins
proc clock_balance_lines {rows} {
  set lines {}
  if {[llength $rows]} {
    lappend lines "Partition clock pins: mean clock of the top's registers less a partition's latest, slow corner (ns)"
    lappend lines [format "  %-16s %8s %8s %8s" pin before after buffers]
    foreach row $rows {
      lassign $row name pin first last count
      lappend lines [format "  %-16s %8.3f %8.3f %8d" $name/$pin $first $last $count]
    }
  }
  return $lines
}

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

# partitions' clock pins
# The tree builder balances the top's registers to the partitions' clock
# pins plus the insertion delay of their slow view, within steps of its
# delay chains, and routing slows the top's long branches more than the
# short ones to the partitions (run r29). On the extracted wires, buffers
# go in front of a partition's clock pin until its latest register (pin
# arrival and the view's max_clock_tree_path, derated as the clock path)
# comes within half a buffer's delay of the mean clock arrival at the top's
# own registers. The hold repair below then sees the moved clocks.
set partition_clock [view_pin_table $partition_views/${partition_master}_slow.lib clk max_clock_tree_path]
set clock_derate [late_cell_derate [lindex $sdc_files 0]]
set clock_buffer sg13g2_buf_4
set clock_step 0.08
set clock_mean [own_register_clock_mean]
set early_partitions 0
foreach inst [instances_of $partition_master] {
  set offset [expr {$clock_mean - [block_clock_latest [$inst getName]/clk $partition_clock $clock_derate]}]
  puts [format "%s/clk: latest register %.3f ns before the top's mean clock arrival %.3f ns" \
    [$inst getName] $offset $clock_mean]
  if {$offset > $clock_step / 2.0} {
    incr early_partitions
  }
}
set clock_balance {}

set before [timing_survey]
print_survey "Before the ECO" $before
set cells_before [placement_snapshot]
set connections [connection_snapshot]
set worst_hold [tcl::mathfunc::min {*}[lmap {scene checks} [dict get $before scene] {dict get $checks hold}]]
set short_hold [expr {$worst_hold < $hold_margin}]
set changed [expr {[violation_total $before] > 0 || $short_hold || $early_partitions > 0}]
set rerouted {}

if {$changed} {
  global_route -start_incremental
  if {$early_partitions > 0} {
    set clock_balance [balance_block_clock_pins $partition_master clk $partition_clock $clock_derate \
      $clock_buffer $clock_step 8]
    set short_hold [expr {$short_hold || [worst_slack -min] < $hold_margin}]
  }

  # repair
  # Each repair runs only for its own kind of violation, since the router's
  # repair_design also buffers nets that break no limit.
  set violations [dict get $before violations]
  if {[dict get $violations slew] + [dict get $violations capacitance] + [dict get $violations fanout] > 0} {
    with_case_ports_free {
      repair_design -slew_margin 10 -cap_margin 10
    }
  }
  if {[dict get $violations setup] > 0 || [llength $clock_balance]} {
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
  if {[llength $clock_balance]} {
    append result ", partitions' clock pins balanced"
  }
} else {
  set result "clean, nothing changed: the ECO database is a copy of the routed one"
}
write_eco_report $eco_dir/eco.rpt [dict create design $design input $input result $result \
  before $before after $after corner_rc $corner_rc cells_before $cells_before \
  changes [cell_changes $cells_before] rerouted [llength $rerouted] drc $drc antennas $antennas \
  seconds [expr {[clock seconds] - $start}]]
if {[llength $clock_balance]} {
  set report [open $eco_dir/eco.rpt a]
  puts $report ""
  puts $report [join [clock_balance_lines $clock_balance] \n]
  close $report
  puts [join [clock_balance_lines $clock_balance] \n]
}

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
