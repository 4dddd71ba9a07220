# Flat timing of evb_top with its four partitions, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
set part_final $::env(FLAT_PART_FINAL)
set top_final $::env(FLAT_TOP_FINAL)
file mkdir $out_dir
set facts [open $out_dir/flat.tsv w]

proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc file_text {path} {
  set in [open $path rb]
  set text [read $in]
  close $in
  return $text
}

# corner
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set nominal_scales {slow 1.12 typ 1.0 fast 0.88}
set corner_name [dict get $corner_names $corner]
set sram_corner_name [dict get $sram_corner_names $corner]

# inputs
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_lib $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner_name.lib
set sdc $::env(FLAT_CONSTRAINTS)/evb_top_$mode.sdc
set missing {}
foreach path [list $cell_lib $sram_lib $sdc \
    $part_final/evb_part.v $part_final/evb_part.def $top_final/evb_top.v $top_final/evb_top.def] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  error "missing: [join $missing {, }]"
}

# parasitics
# A sign-off run's own extraction is taken where that run holds the current layout, together with
# the netlist it wrote, whose names the SPEF follows. Otherwise the flow's nominal SPEF is copied with
# its capacitance unit scaled by the corner's factor, which is how sign-off derives its slow and fast
# SPEF from one extraction.
proc level_parasitics {level final runs} {
  global corner corner_name nominal_scales out_dir
  set layout [file_text $final/$level.def]
  foreach run $runs {
    set spef $run/parasitics/$corner_name.spef
    if {[file exists $spef] && [file exists $run/layout/final.v] && [file exists $run/layout/final.def]
        && [file_text $run/layout/final.def] eq $layout} {
      return [list $run/layout/final.v $spef "sign-off extraction in $run"]
    }
  }
  set nominal $final/$level.spef
  if {![file exists $nominal]} {
    error "missing: $nominal, and no sign-off run in {$runs} holds the current $level layout"
  }
  set scale [dict get $nominal_scales $corner]
  set text [file_text $nominal]
  if {![regexp -indices -line {^\*C_UNIT\s+(\S+)} $text -> value]} {
    error "$nominal has no C_UNIT line"
  }
  set unit [string range $text {*}$value]
  set scaled $out_dir/$level.spef
  set out [open $scaled wb]
  puts -nonewline $out [string replace $text {*}$value [expr {$unit * $scale}]]
  close $out
  return [list $final/$level.v $scaled "flow SPEF $nominal, capacitance x $scale"]
}

lassign [level_parasitics evb_part $part_final $::env(FLAT_PART_RUNS)] part_netlist part_spef part_source
lassign [level_parasitics evb_top $top_final $::env(FLAT_TOP_RUNS)] top_netlist top_spef top_source
fact parasitics evb_part $part_spef $part_source
fact parasitics evb_top $top_spef $top_source

# design
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $part_netlist
read_verilog $top_netlist
link_design evb_top

set partitions {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "evb_part"} {
    lappend partitions [get_full_name $instance]
  }
}
set partitions [lsort $partitions]
if {![llength $partitions]} {
  error "evb_top instantiates no evb_part"
}
fact partitions {*}$partitions

read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $part_spef
}
# The hand-off keeps the scaled copies as its corner SPEF.
set keep_spef [expr {[info exists ::env(FLAT_KEEP_SPEF)] && $::env(FLAT_KEEP_SPEF) eq "1"}]
foreach spef [list $top_spef $part_spef] {
  if {[string match $out_dir/* $spef] && !$keep_spef} {
    file delete $spef
  }
}

# annotation
# Unused SRAM outputs keep nets without loads or wires, which the report lists among the
# unannotated drivers. Only drivers with a load count as missed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missed {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missed $name
  }
}
fact unannotated [llength $missed] {*}[lrange $missed 0 9]

# constraints
# The port budgets count from the mean clock arrival of every register, in both levels here.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1

# worst slack per port group
set part_groups {
  link in {link_data* link_k* link_valid*}
  stream in {strm_ready}
  stream out {strm_data* strm_valid strm_closed strm_waiting}
  configuration in {cfg_*}
  status in {stat_valid stat_addr*}
  status out {stat_data* stat_flags*}
  scan in {scan_in*}
  scan out {scan_out*}
}
set top_groups {
  link in {link_*}
  output in {out_ready}
  output out {out_data* out_valid}
  status out {status_*}
}
set paths_report $out_dir/paths.rpt
file delete $paths_report
sta::set_report_path_format full_clock_expanded

proc worst_slack {check owner group direction selection} {
  set ends [find_timing_paths {*}$selection -path_delay $check -group_path_count 1]
  if {![llength $ends]} {
    fact slack $check $owner $group $direction none
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  fact slack $check $owner $group $direction [ns [$worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]
  set out [open $::paths_report a]
  puts $out "\n$owner $group $direction, $check"
  close $out
  sta::redirect_file_append_begin $::paths_report
  sta::report_path_ends [list $worst]
  sta::redirect_file_end
}

foreach check {max min} {
  foreach instance $partitions {
    foreach {group direction patterns} $part_groups {
      set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
      worst_slack $check $instance $group $direction [list -through $pins]
    }
  }
  foreach {group direction patterns} $top_groups {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    worst_slack $check evb_top $group $direction [list $side $ports]
  }
  worst_slack $check all all all {}
}

# port register skew
# Registers on a path through the functional partition ports, on either side. Ports, clock gates
# and SRAMs are left out, as they are no sinks of the balanced tree. The arrival is midway between
# early and late, which the derates split.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Registers that no clock reaches, the spare flops with their clock tied
# off, have no arrival and are left out.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  if {![get_property [$instance liberty_cell] is_memory]} {
    dict set clock_pins [get_full_name $instance] $pin
  }
}

set port_registers {}
foreach instance $partitions {
  foreach {group direction patterns} $part_groups {
    if {$group eq "scan"} {
      continue
    }
    set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
    set found [concat [get_fanin -to $pins -flat -startpoints_only] \
      [get_fanout -from $pins -flat -endpoints_only]]
    foreach pin $found {
      set name [get_full_name [$pin instance]]
      if {![$pin is_top_level_port] && [dict exists $clock_pins $name]} {
        dict set port_registers $name [dict get $clock_pins $name]
      }
    }
  }
}

set arrivals {}
dict for {name pin} $port_registers {
  set owner [lindex [split $name /] 0]
  if {$owner ni $partitions} {
    set owner evb_top
  }
  set entry [list [clock_arrival $pin] [get_full_name $pin]]
  dict lappend arrivals $owner $entry
  dict lappend arrivals all $entry
}
foreach owner [concat $partitions evb_top all] {
  if {![dict exists $arrivals $owner]} {
    fact skew $owner 0 none
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $owner]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  fact skew $owner [llength $sorted] [format %.3f [expr {$latest - $earliest}]] \
    [format %.3f $earliest] $earliest_pin [format %.3f $latest] $latest_pin
}

# clock insertion
# Earliest early and latest late arrival, and the mean of the midpoints, over the registers of each
# level, SRAMs left out.
set insertion {}
dict for {name pin} $clock_pins {
  set owner [lindex [split $name /] 0]
  if {$owner ni $partitions} {
    set owner evb_top
  }
  set entry [list [get_property $pin arrival_min_rise] [clock_arrival $pin] [get_property $pin arrival_max_rise]]
  dict lappend insertion $owner $entry
  dict lappend insertion all $entry
}
foreach owner [concat $partitions evb_top all] {
  if {![dict exists $insertion $owner]} {
    fact insertion $owner 0 none
    continue
  }
  set entries [dict get $insertion $owner]
  set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
  set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  fact insertion $owner [llength $entries] [format %.3f $earliest] [format %.3f $mean] [format %.3f $latest]
}

# arrival at the partition pins
# The latest data arrival at each group's pins after the mean late clock arrival at the copy's
# registers, which is where its port delays start in a setup check. An input is taken at the first
# cell inside, so the top's wire counts to the top, and an output at the driving cell inside.
foreach instance $partitions {
  set latencies [lmap {name pin} [dict filter $clock_pins key $instance/*] {
    get_property $pin arrival_max_rise
  }]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  foreach {group direction patterns} $part_groups {
    set latest ""
    foreach pin [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]] {
      if {$direction eq "in"} {
        set leaves [get_fanout -from $pin -flat -pin_levels 1]
        set side input
      } else {
        set leaves [get_fanin -to $pin -flat -pin_levels 1]
        set side output
      }
      foreach leaf $leaves {
        if {![string match $instance/* [get_full_name $leaf]] || [get_property $leaf direction] ne $side} {
          continue
        }
        foreach edge {rise fall} {
          set time [get_property $leaf arrival_max_$edge]
          if {[string is double -strict $time] && abs($time) < 1e6 && ($latest eq "" || $time > $latest)} {
            set latest $time
            set latest_pin [get_full_name $leaf]
          }
        }
      }
    }
    if {$latest eq ""} {
      fact arrival $instance $group $direction none
    } else {
      fact arrival $instance $group $direction [format %.3f [expr {$latest - $mean}]] [format %.3f $mean] \
        $latest_pin
    }
  }
}

fact end $mode $corner
close $facts
