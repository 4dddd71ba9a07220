# Steps of clock tree, routing and views shared by both levels

# corners

# The kit names its corners in the Liberty file names. A partition's views
# end in the corner's short name instead.
proc corner_library {slow_lib corner} {
  if {[regexp {^(.*)_slow_1p08V_125C\.lib$} $slow_lib -> stem]} {
    set pattern [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_*} $corner]
    set found [lsort [glob -nocomplain ${stem}_$pattern.lib]]
    if {![llength $found]} {
      error "no $corner corner beside $slow_lib"
    }
    return [lindex $found 0]
  }
  if {[regexp {^(.*)_slow\.lib$} $slow_lib -> stem]} {
    return ${stem}_$corner.lib
  }
  error "no corner in the name of $slow_lib"
}

proc read_corner_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::slow_libs {
        read_liberty -corner $corner [corner_library $lib $corner]
      }
    }
  } else {
    foreach lib $::slow_libs {
      read_liberty [corner_library $lib [lindex $corners 0]]
    }
  }
  read_wire_rc
}

# INPUT_DB, where set, names the database to read in place of PATH.odb.
# The final stage reads the ECO's database so.
proc open_stage_corners {path {corners {slow fast}}} {
  read_db [env_or INPUT_DB $path.odb]
  read_corner_libraries $corners
}

# Reads the constraints once the tree stands, so that the port budgets
# count from the mean clock arrival at the registers.
proc read_built_constraints {files} {
  set ::clock_tree_built 1
  read_constraints $files
  set_propagated_clock [all_clocks]
}

# partitions

# The placed top holds the partition's abstract from placement, which has
# no antenna values. Those of the routed abstract are copied onto its pins,
# so that antenna repair at the top counts the gates behind them.
proc load_block_antennas {master_name lef} {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm hasDefaultAntennaModel] || [llength [$mterm getDiffArea]]} {
      return
    }
  }
  set tech [ord::get_db_tech]
  set in [open $lef]
  set mterm ""
  set count 0
  foreach line [split [read $in] \n] {
    set words [string map {; ""} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "SIZE"} {
      lassign [list [lindex $words 1] [lindex $words 3]] width height
      if {abs($width - [um [$master getWidth]]) > 0.001 || abs($height - [um [$master getHeight]]) > 0.001} {
        error "$lef is $width x $height, the placed $master_name [um [$master getWidth]] x [um [$master getHeight]]"
      }
    } elseif {$keyword eq "PIN"} {
      set mterm [$master findMTerm [lindex $words 1]]
      set model ""
    } elseif {$keyword eq "END"} {
      set mterm ""
    } elseif {$mterm ne "" && $mterm ne "NULL" && [string match ANTENNA* $keyword]} {
      lassign [lrange $words 1 3] value - layer_name
      set layer [$tech findLayer $layer_name]
      switch $keyword {
        ANTENNAMODEL {set model [$mterm createDefaultAntennaModel]}
        ANTENNAGATEAREA {$model addGateAreaEntry $value $layer}
        ANTENNAMAXAREACAR {$model addMaxAreaCAREntry $value $layer}
        ANTENNAMAXSIDEAREACAR {$model addMaxSideAreaCAREntry $value $layer}
        ANTENNAMAXCUTCAR {$model addMaxCutCAREntry $value $layer}
        ANTENNADIFFAREA {$mterm addDiffAreaEntry $value $layer}
        ANTENNAPARTIALMETALAREA {$mterm addPartialMetalAreaEntry $value $layer}
        ANTENNAPARTIALMETALSIDEAREA {$mterm addPartialMetalSideAreaEntry $value $layer}
        ANTENNAPARTIALCUTAREA {$mterm addPartialCutAreaEntry $value $layer}
      }
      incr count
    }
  }
  close $in
  puts "Antenna values on $master_name pins: $count"
}

# placement

# The regions only steer global placement. Clock and repair buffers belong
# to none of them, so the legalizer would stack them along the fence edges,
# hundreds of microns from their loads.
proc remove_placement_regions {} {
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
}

# A partition input pin whose abstract gives a large antenna ratio of its
# own wires (ANTENNAMAXAREACAR) leaves the top's wire little of the limit,
# and the router's check does not add the two. Each such pin of every
# instance gets a diode beside it on the top's side.
proc protect_block_inputs {master_name lef diode_master car_floor} {
  set pins {}
  set in [open $lef]
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)} $line -> car] && $car > $car_floor} {
      dict set pins $pin 1
    }
  }
  close $in
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $diode_master]
  set dbu [$block getDefUnits]
  set count 0
  foreach inst [instances_of $master_name] {
    foreach pin [lsort [dict keys $pins]] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [box_centre [$iterm getBBox]] x y
      set cell [odb::dbInst_create $block $diode "block_diode_$count"]
      $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect [$iterm getNet]
      incr count
    }
  }
  puts "Diodes beside $master_name pins: $count on [dict size $pins] pins of each instance"
}

# clock tree

# Clock gates of the netlist with how many gates stand above each.
proc clock_gate_depths {} {
  set depths {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set depth 0
    set inst $gate
    while {1} {
      set driver ""
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] findMTerm GCLK] eq "NULL"} {
        break
      }
      incr depth
      set inst $driver
    }
    dict set depths $gate $depth
  }
  return $depths
}

# Builds the tree below the innermost clock gates first, then level by
# level up to the clock port, so that each pass sees the delay behind the
# gates that it drives. Built in one pass, the small gated branches hung
# at the leaves of the root tree and their registers came 0.5 ns late.
proc build_gated_clock_tree {root_nets options} {
  set levels {}
  dict for {gate depth} [clock_gate_depths] {
    dict lappend levels $depth [[[$gate findITerm GCLK] getNet] getName]
  }
  foreach depth [lsort -integer -decreasing [dict keys $levels]] {
    clock_tree_synthesis -clk_nets [dict get $levels $depth] {*}$options
  }
  clock_tree_synthesis -clk_nets $root_nets {*}$options
}

# clock pins of macros

# Takes the named clock pins of every instance of a macro off their nets and
# returns them with the nets they were on.
proc detach_clock_pins {master_name pins} {
  set detached {}
  foreach inst [instances_of $master_name] {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
      }
      lappend detached [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

proc is_inverter {master} {
  return [regexp {_inv_} [$master getName]]
}

proc is_repeater {master} {
  return [expr {[regexp {_(buf|inv)_} [$master getName]] && ![$master isSequential]}]
}

# Nets at the bottom of the tree below a net, with the polarity that the
# tree's inverters give them.
proc leaf_clock_nets {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater [$inst getMaster]]} {
        continue
      }
      set out [[$inst getFirstOutput] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend queue [list $out [expr {$inverted ^ [is_inverter [$inst getMaster]]}]]
      incr branches
    }
    if {!$branches} {
      lappend leaves [list $net $inverted]
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "[$net getName] has no driver"
}

# Hangs each detached pin on the leaf net of the tree below its old net that
# is driven nearest to the pin, upright and with room under the fanout
# limit, so that the macro is clocked with the registers and not ahead of
# them on a branch of its own.
proc attach_clock_pins {detached fanout_limit} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [leaf_clock_nets [$block findNet $net_name]] {
      lassign $leaf net inverted
      if {$inverted || [$net getITermCount] > $fanout_limit} {
        continue
      }
      lassign [net_driver_location $net] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the $net_name tree has room for $inst_name/$pin"
    }
    $iterm connect $best
    puts [format "%s/%s on %s, driven %.1f um away" $inst_name $pin [$best getName] [um $best_distance]]
  }
}

# repair

# Repair leaves nets under case analysis alone. The scan enable, which the
# flow's functional constraints hold at 0, is constant in both modes, but
# sign-off still holds its tree to the slew limit, so it is freed while the
# limits are repaired, unless the caller holds it. The margin is kept for the
# wires that routing adds.
proc repair_design_rules {slew_margin {scan_enable free}} {
  set port [get_ports $::scan_enable_port]
  if {$scan_enable eq "free"} {
    unset_case_analysis $port
  }
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set_case_analysis 0 $port
}

# macro outputs

# Puts a buffer in the first row past the halo in front of every macro
# output whose loads lie further than reach microns from the pin, so that
# the long wire hangs on a cell and not on the macro's small load limit.
proc buffer_far_macro_outputs {master_name cell reach halo} {
  set count 0
  foreach inst [instances_of $master_name] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [box_centre [$iterm getBBox]] x y
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        lassign [box_centre [[$load getInst] getBBox]] lx ly
        if {abs($lx - $x) + abs($ly - $y) > $reach} {
          set far 1
        }
      }
      if {!$far} {
        continue
      }
      set inst_box [$inst getBBox]
      set side [expr {$y > [um [$inst_box yMax]] - 1.0 ? 1 : -1}]
      insert_buffer -buffer_cell $cell -net [$net getName] \
        -location [list $x [expr {$y + $side * ($halo + 2.0)}]] \
        -buffer_name macro_output_buffer -net_name macro_output
      incr count
    }
  }
  puts "Buffers on far macro outputs of $master_name: $count"
}

# routing

# Total overflow from the congestion table that global_route -verbose
# prints last.
proc global_route_overflow {log} {
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> across up total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "the global route printed no congestion table"
  }
  return $overflow
}

# checks and reports

# Input ports that drive nothing are listed as unconstrained endpoints once
# their delays have a reference pin, so they are left out of the check.
proc check_endpoints_after_tree {} {
  tee -variable report {check_setup -verbose -unconstrained_endpoints}
  set loose {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [[$port getNet] getITermCount] == 0} {
      continue
    }
    set objects [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $objects] || [get_property [lindex $objects 0] slack_max] eq "INF"} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] unconstrained endpoints: [lrange $loose 0 19]"
  }
}

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Earliest and latest clock arrival at the registers, macros left out.
proc register_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Setup and hold at each corner, cell count and area, clock arrivals and the
# worst paths go into PATH.timing.rpt, and the summary into the log.
proc report_corner_timing {path corners} {
  set cells [standard_cells]
  set lines {}
  lappend lines [format "cells %d, standard-cell area %.0f um2" [llength $cells] [cell_area $cells]]
  foreach corner $corners {
    foreach side {max min} check {setup hold} {
      set worst [worst_slack -$side -corner $corner]
      set total [total_negative_slack -$side -corner $corner]
      lappend lines [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $check $worst $total]
    }
  }
  lassign [register_clock_arrivals] earliest latest
  lappend lines [format "clock at the registers %.3f to %.3f ns, latest corner" $earliest $latest]
  set report [open $path.timing.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 3 >> $path.timing.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 3 >> $path.timing.rpt
  }
  set port [get_ports $::scan_enable_port]
  unset_case_analysis $port
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path.timing.rpt
  set_case_analysis 0 $port
}
