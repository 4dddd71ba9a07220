# Spare cells for metal-only fixes

# one cluster, cell and count
set spare_mix {
  sg13g2_inv_2 1
  sg13g2_buf_2 1
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1
  sg13g2_sdfrbpq_1 1
  sg13g2_dlygate4sd3_1 1
  sg13g2_antennanp 2
}

# A strip cluster, for the strips between the die edge and the macros'
# halos, where the port buffers stand. It holds what a fix on a port's
# path takes, and no flop, since no clock tree reaches the strips.
set spare_strip_mix {
  sg13g2_inv_2 1
  sg13g2_buf_2 1
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_dlygate4sd3_1 1
  sg13g2_antennanp 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_prefix spare_

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# The placement region whose box holds a point: the region and its box
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return ""
}

proc is_spare {inst} {
  return [string match "$::spare_prefix*" [$inst getName]]
}

# Cells of one cluster, widest first, each into the shortest of three rows,
# or with a row length, into the first row with room
proc spare_layout {mix {row_length 0}} {
  set db [ord::get_db]
  set kinds {}
  set inputs 0
  foreach {name count} $mix {
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      lappend kinds [list $name [string range $name 7 end]_$index [$master getWidth]]
    }
    if {[$master getType] ne "CORE_ANTENNACELL"} {
      incr inputs [expr {$count * [llength [spare_inputs $master]]}]
    }
  }
  set tie_master [$db findMaster $::spare_tie]
  set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend kinds [list $::spare_tie tie_$index [$tie_master getWidth]]
  }
  set lengths [expr {$row_length ? {} : {0 0 0}}]
  set layout {}
  foreach kind [lsort -decreasing -integer -index 2 $kinds] {
    lassign $kind name suffix cell_width
    set row -1
    if {$row_length} {
      foreach length $lengths {
        incr row
        if {$length + $cell_width <= $row_length} {
          break
        }
      }
      if {$row < 0 || [lindex $lengths $row] + $cell_width > $row_length} {
        lappend lengths 0
        set row [expr {[llength $lengths] - 1}]
      }
    } else {
      set row 0
      foreach index {1 2} {
        if {[lindex $lengths $index] < [lindex $lengths $row]} {
          set row $index
        }
      }
    }
    lappend layout [list $name $suffix $row [lindex $lengths $row]]
    lset lengths $row [expr {[lindex $lengths $row] + $cell_width}]
  }
  return [dict create layout $layout length [tcl::mathfunc::max {*}$lengths] rows [llength $lengths]]
}

# The left end of a cluster moved into the row that starts at y
proc fit_in_row {x0 y length} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x0 + $length > [$box xMin] && $x0 < [$box xMax]} {
      return [expr {max([$box xMin], min($x0, [$box xMax] - $length))}]
    }
  }
  return $x0
}

# Places clusters of spare cells after global placement, at sites from
# flow/common/spare_sites.py over the area that standard cells can take.
# Every input is tied low and every output left open. The cells are locked
# where they stand, so that the legalizer, the incremental placement and the
# later stages move the logic around them. Gates, ties and diodes are also
# dont_touch, so that repair leaves them. The flops are not: a dont_touch
# flop stops the tree builder, and theirs is tied, so no stage reaches them.
proc insert_spares {reach dense halo {cover {}} {keep_out {}} {strips {}} {strip_reach 0} {strip_sites 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set folder $::build_dir/place
  file mkdir $folder
  set um [expr {double($units)}]

  # placed cells, and macros with their halos
  set cells [open $folder/spare_cells.txt w]
  set blocked [open $folder/spare_blocked.txt w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      puts $blocked [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $um - $halo}] [expr {[$box yMin] / $um - $halo}] \
        [expr {[$box xMax] / $um + $halo}] [expr {[$box yMax] / $um + $halo}]]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
      puts $cells [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
    }
  }
  foreach box $keep_out {
    puts $blocked $box
  }
  close $cells
  close $blocked

  # cluster layouts
  set tie_master [$db findMaster $::spare_tie]
  set row_height [$tie_master getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set full [spare_layout $::spare_mix]
  set third [dict get $full length]
  set strip_args {}
  if {[llength $strips]} {
    set strip_file $folder/spare_strips.txt
    set out [open $strip_file w]
    foreach box $strips {
      puts $out $box
    }
    close $out
    set strip [spare_layout $::spare_strip_mix [expr {$strip_sites * $site_width}]]
    set strip_args [list --strip [expr {[dict get $strip length] / $um}] [dict get $strip rows] \
      --strips $strip_file --strip-reach $strip_reach]
  }

  # area to cover, the core if none is given
  set cover_file $folder/spare_cover.txt
  set out [open $cover_file w]
  foreach box $cover {
    puts $out $box
  }
  close $out

  # sites
  set core [$block getCoreArea]
  set python [env_or SPARE_PYTHON python3]
  puts [exec $python flow/common/spare_sites.py \
    --core [expr {[$core xMin] / $um}] [expr {[$core yMin] / $um}] [expr {[$core xMax] / $um}] [expr {[$core yMax] / $um}] \
    --blocked $folder/spare_blocked.txt --cells $folder/spare_cells.txt \
    {*}[expr {[llength $cover] ? [list --cover $cover_file] : {}}] \
    --cluster [expr {($third + 2 * $site_width) / $um}] 3 --row [expr {$row_height / $um}] \
    {*}$strip_args --reach $reach --dense $dense --out $folder/spare_sites.txt]

  # clusters
  # Locked cells must take their row's orientation.
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set record [open $folder/spares.tsv w]
  puts $record "instance\tcell\tcluster\tx_um\ty_um\tmix"
  set sites [open $folder/spare_sites.txt]
  set created 0
  while {[gets $sites line] >= 0} {
    lassign $line number site_x site_y kind mix
    set cluster [format %02d $number]
    set shape [expr {$mix eq "strip" ? $strip : $full}]
    set length [dict get $shape length]
    set rows [dict get $shape rows]

    # rows around the site, left to right
    set x [expr {round($site_x * $units)}]
    set y [expr {round($site_y * $units)}]
    set region [region_at $x $y]
    set x0 [expr {$x - $length / 2}]
    set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
    set y0 [expr {$y - $rows * $row_height / 2}]
    set y0 [expr {$y0 - ($y0 - [$core yMin]) % $row_height}]

    # A strip cluster fills its rows from end to end.
    if {$mix eq "strip"} {
      set x0 [fit_in_row $x0 $y0 $length]
    }
    set loads {}
    set drivers {}
    set untouchable {}
    foreach member [dict get $shape layout] {
      lassign $member name suffix row offset
      set instance ${::spare_prefix}${cluster}_$suffix
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master $instance]
      set y [expr {$y0 + $row * $row_height}]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation [expr {$x0 + $offset}] $y
      $inst setPlacementStatus LOCKED
      if {$region ne ""} {
        [lindex $region 0] addInst $inst
      }
      if {$name eq $::spare_tie} {
        lappend drivers $inst
      } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
        foreach pin [spare_inputs $master] {
          lappend loads [$inst findITerm $pin]
        }
      }
      if {$name ne "sg13g2_sdfrbpq_1"} {
        lappend untouchable $inst
      }
      puts $record [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $instance $name $cluster $site_x $site_y $mix]
      incr created
    }

    # ties
    set index 0
    foreach tie $drivers {
      # The net's name differs from the tie's: SPEF gives nets and
      # instances one name map, and a shared name left the net unannotated.
      set net [odb::dbNet_create $block ${::spare_prefix}${cluster}_low_$index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $loads [expr {$index * $::spare_tie_fanout}] [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr index
    }
    foreach inst $untouchable {
      $inst setDoNotTouch 1
    }
  }
  close $sites
  close $record
  puts "Spares: $created cells"
}
