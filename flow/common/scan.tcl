# Scan swap and stitch on the database

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm $::scan_data_pin] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Replaces every plain flop by its scan twin. The twins have two more pins,
# so the instance is made anew under the same name, wired as before and
# put back in its placement region.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    if {$region ne "NULL"} {
      $region addInst $flop
    }
    [$flop findITerm $::scan_enable_pin] connect $enable
    incr count
  }
  puts "Scan swap: $count flops"
  return $count
}

# Driver of a net, looking back past buffers and inverters: a port name,
# an instance, or nothing.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![regexp $::scan_path_cells [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# The first stage of a reset synchronizer takes a constant and is cleared
# straight from a reset port.
proc synchronizer_first_stage {flop} {
  lassign [net_source [[$flop findITerm D] getNet]] kind driver
  if {$kind ne "inst"} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set reset [$flop findITerm RESET_B]
  return [expr {$reset ne "NULL" && [lindex [net_source [$reset getNet]] 0] eq "port"}]
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops down one half of a strip and back up the other, in bands of
# rows, so that both ends of a chain lie at the north edge near its ports.
proc order_strip {flops band} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [flop_centre $flop] 0]
  }
  set xs [lsort -integer $xs]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign [flop_centre $flop] x y
    set row [expr {$y / $band}]
    if {$x < $split} {
      lappend west [list $flop [expr {-$row}] [expr {$row % 2 ? -$x : $x}]]
    } else {
      lappend east [list $flop $row [expr {$row % 2 ? $x : -$x}]]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc q_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "scan_q_[$flop getName]"]
    $iterm connect $net
  }
  return $net
}

# Takes the constant driver off a scan output port, with any cells that then
# drive nothing, and returns the port's net.
proc free_output_port {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_dead_cell $inst
    }
  }
  return $net
}

proc remove_dead_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        remove_dead_cell [$iterm getInst]
      }
    }
  }
}

# Splits the scan flops into strips of equal count from west to east and
# stitches one chain through each strip.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach flop [scan_flops] {
    lappend flops [list $flop [lindex [flop_centre $flop] 0]]
  }
  set flops [lsort -integer -index 1 $flops]
  set chains [llength $::scan_in_ports]
  set total [llength $flops]
  set band [expr {$::scan_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set buffer [[ord::get_db] findMaster $::scan_out_buffer]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip {}
    foreach item [lrange $flops $first $last] {
      lappend strip [lindex $item 0]
    }
    set order [order_strip $strip $band]

    # no chain ends on a synchronizer's first stage
    set tail [lindex $order end]
    if {[synchronizer_first_stage $tail]} {
      set order [linsert [lrange $order 0 end-1] 0 $tail]
    }

    set net [[$block findBTerm [lindex $::scan_in_ports $chain]] getNet]
    foreach flop $order {
      [$flop findITerm $::scan_data_pin] connect $net
      set net [q_net $flop]
    }

    set port [lindex $::scan_out_ports $chain]
    set out [free_output_port $port]
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    lassign [flop_centre [lindex $order end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $out
      }
    }
    puts "Scan chain $chain: [llength $order] flops, [lindex $::scan_in_ports $chain] to $port"
  }
}

# Follows each chain from its scan input through the scan data pins, and
# through any buffers or inverters that repair put on the way.
proc next_in_chain {net} {
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $::scan_data_pin} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::scan_out_ports} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp $::scan_path_cells [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL" && ![dict exists $seen $out]} {
        dict set seen $out 1
        lappend queue $out
      }
    }
  }
  return {}
}

proc trace_scan_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  while {1} {
    lassign [next_in_chain $net] kind object
    if {$kind eq "flop"} {
      if {$object in $flops} {
        return [list $flops loop]
      }
      lappend flops $object
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL"} {
        return [list $flops ""]
      }
    } elseif {$kind eq "port"} {
      return [list $flops $object]
    } else {
      return [list $flops ""]
    }
  }
}
