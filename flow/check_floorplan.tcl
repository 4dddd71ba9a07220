# Floorplan and scan check of a placed level, against the plan and the flow's settings
set level $::env(LEVEL)
source flow/$level/setup.tcl

set passed 0
set failed 0
proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The DEF keeps no core box, so the core comes from the flow's margins.
lassign $core_margin margin_x margin_y
set margin_x [expr {round($margin_x * [$block getDefUnits])}]
set margin_y [expr {round($margin_y * [$block getDefUnits])}]
set core_bottom [expr {[$die yMin] + $margin_y}]
set core_area [expr {[um [expr {[$die dx] - 2 * $margin_x}]] * [um [expr {[$die dy] - 2 * $margin_y}]]}]

# routing layers
# The limits file gives the highest signal and supply layers of the level.
proc limit {key} {
  set in [open signoff/$::design.limits.toml]
  set text [read $in]
  close $in
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "no $key in signoff/$::design.limits.toml"
  }
  return $value
}
proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
set top_layer [limit top_layer]
set top_supply_layer [limit top_supply_layer]
set highest_signal [lindex [split $signal_layers -] 1]
verdict [expr {$highest_signal eq $top_layer}] routing/settings \
  "signals on $signal_layers, limit $top_layer"
verdict [expr {[layer_number $supply_pin_layer] <= [layer_number $top_supply_layer]}] routing/supply_pins \
  "supply pins on $supply_pin_layer, limit $top_supply_layer"

set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pin_layers $layer 1
      } elseif {[layer_number $layer] > [layer_number $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $high_pins]}] routing/signal_pins "[llength $high_pins] above $top_layer"
verdict [expr {[dict keys $supply_pin_layers] eq [list $supply_pin_layer]}] routing/supply_pin_layer \
  "supply pins on [dict keys $supply_pin_layers]"

set high_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [layer_number [[$wire getTechLayer] getName]] > [layer_number $top_supply_layer]} {
        incr high_supply
      }
    }
  }
}
verdict [expr {$high_supply == 0}] routing/grid "$high_supply supply wires above $top_supply_layer"

# utilization
# The plan counts standard cells, clock tree and repair included, against
# the core less the macros. Sign-off counts the macros too.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set plan_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set signoff_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f %% by the plan (%.0f um2 in %.0f um2), %.1f %% with macros as sign-off counts" \
  $plan_utilization $cell_area [expr {$core_area - $macro_area}] $signoff_utilization]
if {[info exists utilization_target]} {
  verdict [expr {$plan_utilization <= 100.0 * $utilization_target}] utilization $detail
} else {
  verdict 1 utilization $detail
}

# keep-outs
set halo [expr {[info exists sram_halo] ? $sram_halo : $macro_halo}]
set halo_dbu [expr {round($halo * [$block getDefUnits])}]
set intruders {}
set macros [block_instances]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu
        && [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {![llength $intruders]}] keepouts/cells \
  "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"
set rows_under 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]
        && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      incr rows_under
    }
  }
}
verdict [expr {$rows_under == 0}] keepouts/rows "$rows_under rows under macros"

# pins and macros
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [box_centre [$bterm getBBox]]
}
proc pin_edge {name} {
  lassign [pin_centre $name] x y
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    west [expr {abs($x - [um [$die xMin]])}] east [expr {abs([um [$die xMax]] - $x)}] \
    south [expr {abs($y - [um [$die yMin]])}] north [expr {abs([um [$die yMax]] - $y)}]]
  set best ""
  set nearest 1e9
  foreach {edge distance} $distances {
    if {$distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}
proc check_side {name pins edge {from 0.0} {to 1.0}} {
  set die [[ord::get_db_block] getDieArea]
  set wrong {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    set along [expr {$edge in {north south} ? $x / [um [$die dx]] : $y / [um [$die dy]]}]
    if {[pin_edge $pin] ne $edge || $along < $from || $along > $to} {
      lappend wrong $pin
    }
  }
  verdict [expr {[llength $pins] && ![llength $wrong]}] pins/$name \
    "[llength $pins] on the $edge edge from [format %.2f $from] to [format %.2f $to], [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# Signal pins of a macro all lie along one edge of it: which one, as placed.
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    dict incr sums west [expr {abs([$pin xMin] - [$box xMin]) < 1000}]
    dict incr sums east [expr {abs([$box xMax] - [$pin xMax]) < 1000}]
    dict incr sums south [expr {abs([$pin yMin] - [$box yMin]) < 1000}]
    dict incr sums north [expr {abs([$box yMax] - [$pin yMax]) < 1000}]
  }
  set best ""
  set most -1
  dict for {edge count} $sums {
    if {$count > $most} {
      set best $edge
      set most $count
    }
  }
  return $best
}

if {$level eq "evb_part"} {
  # partition pins
  set links [llength [ports_matching {link_valid*}]]
  check_side links [ports_matching {link_*}] west
  lassign $north_pin_span from to
  check_side north [ports_matching {strm_* cfg_* stat_* clk rst_n scan_* test_mode}] north [expr {$from - 0.01}] $to
  set order_faults 0
  set below 1e9
  for {set link 0} {$link < $links} {incr link} {
    set ys {}
    foreach pin [concat [list "link_valid\[$link\]" "link_k\[$link\]"] [ports_matching {link_data*}]] {
      if {[string match {link_data*} $pin]} {
        regexp {\[(\d+)\]} $pin -> bit
        if {$bit / 16 != $link} {
          continue
        }
      }
      lappend ys [lindex [pin_centre $pin] 1]
    }
    set ys [lsort -real $ys]
    if {[lindex $ys end] >= $below} {
      incr order_faults
    }
    set below [lindex $ys 0]
  }
  verdict [expr {$order_faults == 0}] pins/link_order "local link 0 at the north end, $order_faults links out of order"

  # logic arrangement
  # The named flops of each region's modules lie, on average, in the third
  # of the core width on its side.
  foreach {name side patterns} $regions {
    set count 0
    set sum 0.0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set sum [expr {$sum + [lindex [box_centre [$inst getBBox]] 0]}]
          incr count
          break
        }
      }
    }
    set share [expr {$count ? $sum / $count / [um [$die dx]] : -1}]
    set ok [expr {$count && ($side eq "west" ? $share < 1.0 / 3 : $share > 2.0 / 3)}]
    verdict $ok regions/$name [format "%d flops centred at %.2f of the width, %s side" $count $share $side]
  }

  # SRAM row
  set srams [instances_of $sram_master]
  set faults {}
  foreach sram $srams {
    if {[macro_pin_edge $sram] ne "north"} {
      lappend faults "[$sram getName] has its pins [macro_pin_edge $sram]"
    }
    if {[[$sram getBBox] yMin] != $core_bottom} {
      lappend faults "[$sram getName] is off the core's south edge"
    }
  }
  verdict [expr {[llength $srams] == 2 && ![llength $faults]}] macros/srams \
    "[llength $srams] SRAMs along the south edge, pin edge north[expr {[llength $faults] ? {: } : {}}][join $faults {, }]"
} else {
  # top pins
  set west {}
  set east {}
  foreach pin [ports_matching {link_*}] {
    regexp {\[(\d+)\]} $pin -> bit
    set link [expr {[string match link_data* $pin] ? $bit / 16 : $bit}]
    if {$link < 16} {
      lappend west $pin
    } else {
      lappend east $pin
    }
  }
  check_side links_0_15 $west west
  check_side links_16_31 $east east
  check_side output [ports_matching {out_* status_*}] south
  check_side control [ports_matching {clk rst_n scan_* test_mode}] north

  # partitions
  set centre_x [expr {[um [$die dx]] / 2}]
  set centre_y [expr {[um [$die dy]] / 2}]
  set rows {}
  foreach inst [instances_of $partition_master] {
    set index [partition_index $inst]
    lassign [dict get $partition_places $index] row column orient
    lassign [box_centre [$inst getBBox]] x y
    set placed_row [expr {$y > $centre_y ? "north" : "south"}]
    set placed_column [expr {$x > $centre_x ? "east" : "west"}]
    set link_edge ""
    set stream_edge ""
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      lassign [box_centre [$iterm getBBox]] px py
      if {[string match link_valid* $pin]} {
        set link_edge [expr {abs($px - [um [$box xMin]]) < 1 ? "west" : abs($px - [um [$box xMax]]) < 1 ? "east" : "inside"}]
      } elseif {$pin eq "strm_valid"} {
        set stream_edge [expr {abs($py - [um [$box yMin]]) < 1 ? "south" : abs($py - [um [$box yMax]]) < 1 ? "north" : "inside"}]
      }
    }
    set spine_edge [expr {$row eq "north" ? "south" : "north"}]
    verdict [expr {$placed_row eq $row && $placed_column eq $column && [$inst getOrient] eq $orient
                   && $link_edge eq $column && $stream_edge eq $spine_edge}] macros/partition_$index \
      "[$inst getName] $placed_row $placed_column [$inst getOrient], links face $link_edge, stream faces $stream_edge"
    dict lappend rows $row [$inst getBBox]
  }
  set south_top 0
  set north_bottom 1e12
  set west_right 0
  set east_left 1e12
  foreach inst [instances_of $partition_master] {
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] / 2} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    if {[$box xMax] < [$die xMax] / 2} {
      set west_right [expr {max($west_right, [$box xMax])}]
    } else {
      set east_left [expr {min($east_left, [$box xMin])}]
    }
  }
  set channel [um [expr {$east_left - $west_right}]]
  set spine [um [expr {$north_bottom - $south_top}]]
  verdict [expr {$channel <= 40.0}] macros/channel [format "%.2f um between the columns, at most 40" $channel]
  verdict 1 macros/spine [format "%.2f um between the rows" $spine]

  # FIFO SRAMs
  set faults {}
  set srams [instances_of $sram_master]
  set midline [expr {($south_top + $north_bottom) / 2}]
  foreach sram $srams {
    set box [$sram getBBox]
    set facing [expr {[$box yMin] < $midline ? "north" : "south"}]
    if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} {
      lappend faults "[$sram getName] outside the spine"
    }
    if {[macro_pin_edge $sram] ne $facing} {
      lappend faults "[$sram getName] has its pins [macro_pin_edge $sram]"
    }
  }
  verdict [expr {[llength $srams] == 2 && ![llength $faults]}] macros/fifo_srams \
    "[llength $srams] SRAMs in the spine, pin edge toward the midline[expr {[llength $faults] ? {: } : {}}][join $faults {, }]"
}

# scan chains
set chained {}
set lengths {}
foreach in_port $scan_in_ports out_port $scan_out_ports {
  lassign [trace_scan_chain $in_port] flops end
  lappend lengths [llength $flops]
  foreach flop $flops {
    dict incr chained [$flop getName]
  }
  verdict [expr {$end eq $out_port}] scan/chain/$in_port "[llength $flops] flops to [expr {$end eq {} ? {nothing} : $end}]"
  set tail [lindex $flops end]
  verdict [expr {$tail ne "" && ![synchronizer_first_stage $tail]}] scan/tail/$in_port \
    "ends on [expr {$tail eq {} ? {nothing} : [$tail getName]}]"
}
# Spare flops stay out of the chains. Exactly the spares that the placement
# stage listed are exempt, by name, with the cells the list gives, and every
# listed spare flop must be found, scan flop or not.
set spare_list [env_or SPARES build/$level/place/spares.tsv]
set listed {}
if {[file exists $spare_list]} {
  set in [open $spare_list]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name cell
    dict set listed $name $cell
  }
  close $in
}
proc is_flop {master} {
  return [expr {$master ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}
set listed_flops 0
dict for {name cell} $listed {
  if {[is_flop [[ord::get_db] findMaster $cell]]} {
    incr listed_flops
  }
}
set spare_flops 0
set unlisted {}
set mismatched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[dict exists $listed $name]} {
    if {[dict get $listed $name] ne $cell} {
      lappend mismatched $name
    } elseif {[is_flop [$inst getMaster]]} {
      incr spare_flops
    }
  } elseif {[string match "$spare_prefix*" $name]} {
    lappend unlisted $name
  }
}
set flops {}
foreach flop [scan_flops] {
  if {![dict exists $listed [$flop getName]]} {
    lappend flops $flop
  }
}
set unchained_spares 0
dict for {name count} $chained {
  if {[dict exists $listed $name]} {
    incr unchained_spares
  }
}
verdict [expr {[file exists $spare_list] && $spare_flops == $listed_flops && $unchained_spares == 0
               && ![llength $unlisted] && ![llength $mismatched]}] scan/spares \
  [string trim "$spare_flops of $listed_flops listed spare flops found and exempt ([dict size $listed] spares in\
 $spare_list), $unchained_spares in chains, [llength $mismatched] with another cell [lrange $mismatched 0 2],\
 [llength $unlisted] spares not listed [lrange $unlisted 0 2]"]
set first_stages {}
foreach flop $flops {
  if {[synchronizer_first_stage $flop]} {
    lappend first_stages [$flop getName]
  }
}
verdict [expr {[llength $first_stages] > 0}] scan/synchronizers \
  "[llength $first_stages] reset synchronizer first stages found [lrange $first_stages 0 3]"
set twice 0
dict for {name count} $chained {
  if {$count > 1} {
    incr twice
  }
}
verdict [expr {[dict size $chained] == [llength $flops] && $twice == 0}] scan/coverage \
  "[dict size $chained] of [llength $flops] scan flops in chains, $twice in more than one"
set lengths [lsort -integer $lengths]
verdict [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] scan/balance "chain lengths $lengths"
set plain {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] scan/swap "[llength $plain] flops without scan, listed spares exempt [lrange $plain 0 4]"
set enable [[$block findBTerm $scan_enable_port] getNet]
set fanout [llength [$enable getITerms]]
verdict [expr {$fanout <= $scan_enable_fanout}] scan/enable_tree \
  "$scan_enable_port drives $fanout pins directly, at most $scan_enable_fanout"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
