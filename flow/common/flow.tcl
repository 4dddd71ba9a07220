# Shared steps of the layout flow

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# libraries and stages

proc read_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  read_timing_libraries
}

proc read_timing_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_wire_rc
}

# wire and via RC
# The platform's RC file sets 2 ohm a cut on Via1 to Via4, a tenth of the
# kit's LEF and of sign-off's extraction, and the layout database keeps it.
# The cut layers get the LEF's values back after that file.
proc read_wire_rc {} {
  set tech [ord::get_db_tech]
  set cuts {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set cuts [$layer getName] [$layer getResistance]
    }
  }
  source $::platform/setRC.tcl
  dict for {name resistance} $cuts {
    [$tech findLayer $name] setResistance $resistance
  }
}

proc open_stage {path} {
  read_db $path.odb
  read_timing_libraries
}

proc save_stage {path} {
  file mkdir [file dirname $path]
  write_db $path.odb
  write_def $path.def
}

# Reads each SDC and stops on any object it names that the design lacks.
proc read_constraints {files} {
  foreach sdc $files {
    tee -variable messages [list read_sdc $sdc]
    set misses [regexp -all -line -inline {^.*not found.*$} $messages]
    if {[llength $misses]} {
      error "$sdc names objects that the design lacks:\n[join $misses \n]"
    }
  }
}

# An endpoint that only a path delay bounds counts as constrained; the
# check lists it among the unconstrained ones all the same.
proc check_unconstrained_endpoints {} {
  tee -variable report {check_setup -verbose -unconstrained_endpoints}
  set loose {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    # spare flops have their clock tied off
    if {[string match "spare_*" $name]} {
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

# Repair leaves the nets of ports under case analysis as they are, so the
# scan enable, which functional mode holds at 0, is freed while repair
# builds its buffer tree.
proc repair_design_with_scan_enable {} {
  set port [get_ports $::scan_enable_port]
  unset_case_analysis $port
  repair_design
  set_case_analysis 0 $port
}

# placement

# The net that reaches the most pins of one name, such as RESET_B.
proc net_to_most_pins {pin_name} {
  set best ""
  set most 0
  foreach net [[ord::get_db_block] getNets] {
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name} {
        incr count
      }
    }
    if {$count > $most} {
      set best $net
      set most $count
    }
  }
  return $best
}

# tie cells

proc is_tie {master} {
  return [expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [regexp {_tie(hi|lo)} [$master getName]]}]
}

# Puts a cell into the placement region under its location, so that the
# legalizer, which keeps other cells out of the regions, leaves it there.
proc join_region_at {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        return
      }
    }
  }
}

# Lets one tie cell hold up to fanout_limit constant pins of a macro that
# lie within reach microns of each other along its pin edge, and puts it in
# the first row past the halo in front of them. Repair gives every constant
# pin its own tie, hundreds for each SRAM. The kept ties' nets are marked
# dont_touch, so that later repair does not split them again. It warns that
# they hold too many pins and leaves them.
proc share_macro_ties {master_name fanout_limit reach halo} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set before 0
  set after 0
  foreach inst [instances_of $master_name] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getITermCount] != 2
          || [llength [$net getBTerms]]} {
        continue
      }
      set drivers [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
      if {[llength $drivers] != 1 || ![is_tie [[[lindex $drivers 0] getInst] getMaster]]} {
        continue
      }
      set tie [[lindex $drivers 0] getInst]
      lassign [box_centre [$iterm getBBox]] x y
      dict lappend pins [[$tie getMaster] getName] [list $x $y $iterm $tie]
    }
    dict for {tie_master entries} $pins {
      # the pins lie along one edge, so sort by the coordinate that varies
      set xs [lmap entry $entries {lindex $entry 0}]
      set ys [lmap entry $entries {lindex $entry 1}]
      set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set groups {}
      set group {}
      foreach entry [lsort -real -index $along $entries] {
        if {[llength $group] == $fanout_limit
            || ([llength $group] && [lindex $entry $along] - [lindex $group 0 $along] > $reach)} {
          lappend groups $group
          set group {}
        }
        lappend group $entry
      }
      lappend groups $group
      foreach group $groups {
        set keeper [lindex $group [expr {[llength $group] / 2}] 3]
        set shared [[$keeper getFirstOutput] getNet]
        set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        set y [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
        set side [expr {$y > [um [[$inst getBBox] yMax]] - 1.0 ? 1 : -1}]
        $keeper setLocation [expr {round($x * $dbu)}] [expr {round(($y + $side * ($halo + 2.0)) * $dbu)}]
        $keeper setPlacementStatus PLACED
        join_region_at $keeper
        foreach entry $group {
          lassign $entry x y iterm tie
          incr before
          if {$tie eq $keeper} {
            continue
          }
          set old [$iterm getNet]
          $iterm disconnect
          $iterm connect $shared
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
        $shared setDoNotTouch 1
        incr after
      }
    }
  }
  puts "Ties on $master_name pins: $before pins on $after ties"
}

# legality

proc block_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros [block_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin]
          && [$first yMax] > [$second yMin] && [$second yMax] > [$first yMin]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "Macros: [llength $macros] placed legally"
}

proc check_supply_pins {{options {}}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins unconnected, such as [lrange $faults 0 9]"
  }
  foreach net $::supply_nets {
    check_power_grid -net $net {*}$options
  }
}

# reports

proc report_stage_timing {path} {
  estimate_parasitics -placement
  set report $path.timing.rpt
  tee -file $report -quiet {report_worst_slack -max -digits 3}
  tee -file $report -append -quiet {report_tns -max -digits 3}
  tee -file $report -append -quiet {report_design_area}
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $report

  # register to register, without the port budgets
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $report
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
}

# floorplan helpers

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  return [string compare -nocase [$first getName] [$second getName]]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Standard-cell area of some instances, or of all, with each flop counted at
# its scan twin's size.
proc scan_swapped_area {{insts {}}} {
  set db [ord::get_db]
  set area 0.0
  if {![llength $insts]} {
    set insts [[ord::get_db_block] getInsts]
  }
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $::scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Spreads pins evenly from one end of a stretch of edge to the other, on
# the layer's tracks.
proc place_pin_row {pins layer edge from to pitch} {
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set die [[ord::get_db_block] getDieArea]
  for {set i 0} {$i < $count} {incr i} {
    set along [snap [expr {$from + ($i + 0.5) * $step}] $pitch]
    switch $edge {
      west {set location [list [um [$die xMin]] $along]}
      east {set location [list [um [$die xMax]] $along]}
      north {set location [list $along [um [$die yMax]]]}
      south {set location [list $along [um [$die yMin]]]}
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -force_to_die_boundary
  }
}

proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "ports without a side: [join $loose { }]"
  }
}

# The kit's own tracks miss the cells' pins, so Metal1 to Metal5 follow the
# site width across and a ninth of the row height up.
proc make_ihp_tracks {} {
  lassign $::track_pitch across up
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $across -y_offset 0 -y_pitch $up
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [list [um [$site getWidth]] [um [$site getHeight]]]
    }
  }
  error "no site $name"
}

# Logic of the fan-in cones of some flops' D pins, back to other flops,
# ports and macros: the cells that compute their next state.
proc fan_in_cone {flops} {
  set cone {}
  set seen {}
  set queue {}
  foreach flop $flops {
    set data [$flop findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      lappend queue [$data getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $cone $inst]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict keys $cone]
}

# partitions

# Pins that a port reaches, past any buffers that synthesis put on the way.
proc port_sinks {port} {
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set sinks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Index of a partition, from the top's link_valid bit on its local link 0.
proc partition_index {inst} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {![regexp {^link_valid\[(\d+)\]$} [$port getName] -> link]} {
      continue
    }
    foreach iterm [port_sinks [$port getName]] {
      if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq {link_valid[0]}} {
        return [expr {$link / $::links_per_partition}]
      }
    }
  }
  error "no link_valid port reaches [$inst getName]"
}

proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Runs of evenly spaced supply stripes of a macro on one layer, as
# {offset width pitch pairs first}, in the macro's own frame. They hold for
# R0 and MX, which keep x.
proc supply_stripe_runs {master_name layer_name} {
  set master [[ord::get_db] findMaster $master_name]
  set stripes {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          dict set stripes [$box xMin] [list [$box xMax] $type]
        }
      }
    }
  }

  # the widest stripes are the arrays'
  set widest 0
  dict for {x stripe} $stripes {
    set widest [expr {max($widest, [lindex $stripe 0] - $x)}]
  }
  set wide {}
  foreach x [lsort -integer [dict keys $stripes]] {
    lassign [dict get $stripes $x] right type
    if {$right - $x == $widest} {
      lappend wide [list $x $type]
    }
  }

  set steps {}
  for {set i 1} {$i < [llength $wide]} {incr i} {
    lappend steps [expr {[lindex $wide $i 0] - [lindex $wide [expr {$i - 1}] 0]}]
  }
  set step [lindex [lsort -integer $steps] 0]

  set runs {}
  set start 0
  for {set i 1} {$i <= [llength $wide]} {incr i} {
    if {$i < [llength $wide] && [lindex $wide $i 0] - [lindex $wide [expr {$i - 1}] 0] == $step} {
      continue
    }
    lassign [lindex $wide $start] x type
    lappend runs [list [um $x] [um $widest] [um [expr {2 * $step}]] [expr {($i - $start) / 2}] $type]
    set start $i
  }
  return $runs
}

# Replaces an abstract's obstruction on the layer of the supply straps by
# rectangles that fill the die around the straps at the layer's spacing, so
# that the straps stay open to vias from above.
proc obstruct_around_straps {lef layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set gap [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set straps {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend straps [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
            [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
        }
      }
    }
  }
  # The straps run north to south in the partition and east to west in the
  # top, so the gaps between them are cut along the axis across them.
  set upright 0
  if {[llength $straps]} {
    lassign [lindex $straps 0] x0 y0 x1 y1
    set upright [expr {($y1 - $y0) > ($x1 - $x0)}]
  }
  if {$upright} {
    lassign [list 0 1 2 3] lo cross_lo hi cross_hi
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] start cross_start end cross_end
  } else {
    lassign [list 1 0 3 2] lo cross_lo hi cross_hi
    lassign [list [$die yMin] [$die xMin] [$die yMax] [$die xMax]] start cross_start end cross_end
  }
  set spans {}
  set left $start
  foreach strap [lsort -integer -index $lo $straps] {
    set a0 [lindex $strap $lo]
    set a1 [lindex $strap $hi]
    set c0 [lindex $strap $cross_lo]
    set c1 [lindex $strap $cross_hi]
    if {$a0 > $left} {
      lappend spans [list $left $cross_start $a0 $cross_end]
    }
    if {$c0 > $cross_start} {
      lappend spans [list $a0 $cross_start $a1 $c0]
    }
    if {$c1 < $cross_end} {
      lappend spans [list $a0 $c1 $a1 $cross_end]
    }
    set left [expr {max($left, $a1)}]
  }
  if {$left < $end} {
    lappend spans [list $left $cross_start $end $cross_end]
  }
  set rects {}
  foreach span $spans {
    lassign $span a0 c0 a1 c1
    if {$upright} {
      lappend rects [list $a0 $c0 $a1 $c1]
    } else {
      lappend rects [list $c0 $a0 $c1 $a1]
    }
  }

  set in [open $lef]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set inside_obs 0
  set skipping 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set inside_obs 1
    } elseif {$inside_obs && $word eq "END"} {
      lappend kept "    LAYER $layer ;"
      foreach rect $rects {
        lappend kept "     RECT  [join [lmap value $rect {um $value}] { }] ;"
      }
      set inside_obs 0
      set skipping 0
    } elseif {$inside_obs && $word eq "LAYER"} {
      set skipping [expr {[lindex $line 1] eq $layer}]
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set out [open $lef w]
  puts -nonewline $out [join $kept \n]
  close $out
}

# Puts a via wherever a block instance's supply pin on one layer crosses a
# strap of its net on the layer above, with the largest of the grid's own
# vias between those layers that fits the crossing.
proc via_block_pins {master_name lower upper} {
  set block [ord::get_db_block]
  set vias {}
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
      set box [$via getBBox]
      lappend vias [list $via [$box getDX] [$box getDY] [expr {double([$box getDX]) * [$box getDY]}]]
    }
  }
  if {![llength $vias]} {
    error "the grid has no via from $lower to $upper"
  }
  set vias [lsort -real -decreasing -index 3 $vias]
  set count 0
  foreach inst [instances_of $master_name] {
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ni {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      set straps {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq $upper} {
            lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
      set swire [lindex [$net getSWires] 0]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin [$mpin getGeometry] {
          if {[[$pin getTechLayer] getName] ne $lower} {
            continue
          }
          lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          set x0 [expr {$x0 + [$box xMin]}]
          set x1 [expr {$x1 + [$box xMin]}]
          set y0 [expr {$y0 + [$box yMin]}]
          set y1 [expr {$y1 + [$box yMin]}]
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            set ox0 [expr {max($x0, $sx0)}]
            set ox1 [expr {min($x1, $sx1)}]
            set oy0 [expr {max($y0, $sy0)}]
            set oy1 [expr {min($y1, $sy1)}]
            foreach candidate $vias {
              lassign $candidate via dx dy
              if {$ox1 - $ox0 >= $dx && $oy1 - $oy0 >= $dy} {
                odb::dbSBox_create $swire $via [expr {($ox0 + $ox1) / 2}] [expr {($oy0 + $oy1) / 2}] STRIPE
                incr count
                break
              }
            }
          }
        }
      }
    }
  }
  puts "Vias on $master_name supply pins: $count"
  return $count
}
