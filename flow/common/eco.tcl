# Steps of the ECO on a routed database, shared by both levels

# scenes

proc read_eco_libraries {corners} {
  set files {}
  foreach corner $corners {
    foreach lib $::slow_libs {
      set file [corner_library $lib $corner]
      read_liberty $file
      dict lappend files $corner $file
    }
  }
  read_wire_rc
  return $files
}

# Sign-off extracts the slow corner at max RC and the fast one at min RC,
# each about 11% off nominal on this kit. There is one rules file, so the
# outer corners read the nominal SPEF with its units scaled, which scales
# every resistance and capacitance in it. Each scene reads its file afresh,
# since a later read under the same name keeps the earlier nets.
proc read_extracted_parasitics {path spread corner_rc} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $path.spef
  set in [open $path.spef]
  set text [read $in]
  close $in
  set files [dict create nominal $path.spef]
  foreach {rc factor} [list max [expr {1 + $spread}] min [expr {1 - $spread}]] {
    set scaled $text
    foreach unit {C_UNIT R_UNIT} {
      if {![regexp -line "^\\*$unit (\\S+) (\\S+)\$" $scaled line value symbol]} {
        error "$path.spef has no *$unit line"
      }
      regsub -line "^\\*$unit .*\$" $scaled "*$unit [expr {$value * $factor}] $symbol" scaled
    }
    set out [open ${path}_$rc.spef w]
    puts -nonewline $out $scaled
    close $out
    dict set files $rc ${path}_$rc.spef
  }
  foreach scene [get_scenes] {
    set name [get_name $scene]
    read_spef -corner $name [dict get $files [dict get $corner_rc [lindex [split $name _] end]]]
  }
  foreach file [dict values $files] {
    file delete $file
  }
}

# One scene for each mode and corner, named MODE_CORNER
proc define_eco_scenes {modes libraries} {
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    dict for {corner files} $libraries {
      define_scene ${mode}_$corner -mode $mode -liberty $files
    }
  }
}

# Mode names come from the SDC file names (evb_part_shift.sdc is mode
# shift). The ports held by case analysis are kept for the design-rule
# check, which frees them.
proc read_mode_constraints {sdc_files} {
  set ::case_ports {}
  foreach sdc $sdc_files {
    set mode [sdc_mode $sdc]
    set_mode $mode
    read_built_constraints [list $sdc]
    dict set ::case_ports $mode [case_ports $sdc]
  }
}

proc sdc_mode {sdc} {
  if {![regexp "^${::design}_(\\w+)\\.sdc\$" [file tail $sdc] -> mode]} {
    error "$sdc is not named ${::design}_MODE.sdc"
  }
  return $mode
}

proc case_ports {sdc} {
  set in [open $sdc]
  set text [read $in]
  close $in
  set held {}
  foreach {line value ports} [regexp -all -line -inline \
      {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text] {
    foreach port $ports {
      lappend held $port $value
    }
  }
  return $held
}

# Repair leaves nets under case analysis alone, but sign-off holds the
# scan enable's tree to the slew limit all the same, so the ports are freed
# while design rules are counted or repaired.
proc with_case_ports_free {body} {
  dict for {mode held} $::case_ports {
    set_mode $mode
    foreach {port value} $held {
      unset_case_analysis [get_ports $port]
    }
  }
  catch {uplevel 1 $body} result options
  dict for {mode held} $::case_ports {
    set_mode $mode
    foreach {port value} $held {
      set_case_analysis $value [get_ports $port]
    }
  }
  return -options $options $result
}

# timing

# A scene without paths gives an infinite slack, which counts as unread.
proc figure {value what} {
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    error "no figure for $what: '$value'"
  }
  return $value
}

# Worst slack of every scene and the violations by kind
proc timing_survey {} {
  set survey {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach check {setup hold} side {max min} {
      dict set survey scene $name $check [figure [worst_slack -$side -scene $name] "$check in $name"]
    }
  }
  dict set survey violations setup [figure [sta::endpoint_violation_count max] "setup endpoints"]
  dict set survey violations hold [figure [sta::endpoint_violation_count min] "hold endpoints"]
  with_case_ports_free {
    dict set survey violations slew [figure [sta::max_slew_violation_count] "slew"]
    dict set survey violations capacitance [figure [sta::max_capacitance_violation_count] "capacitance"]
    dict set survey violations fanout [figure [sta::max_fanout_violation_count] "fanout"]
  }
  return $survey
}

proc violation_total {survey} {
  return [tcl::mathop::+ {*}[dict values [dict get $survey violations]]]
}

proc print_survey {title survey} {
  puts $title
  dict for {scene checks} [dict get $survey scene] {
    puts [format "  %-12s setup %8.3f ns  hold %8.3f ns" $scene \
      [dict get $checks setup] [dict get $checks hold]]
  }
  puts "  violations: [dict get $survey violations]"
}

# Hold repair can leave a few endpoints in every round (RSZ-0064). Each
# gets a delay cell in front of it, and a new round takes those that still
# miss.
proc mend_hold_leftovers {delay_cell rounds} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $end endpoint]]
      if {[string first / $name] >= 0} {
        dict set pins $name 1
      }
    }
    if {![dict size $pins]} {
      break
    }
    foreach name [dict keys $pins] {
      insert_buffer -buffer_cell $delay_cell -load_pins $name -buffer_name eco_hold -net_name eco_hold
      incr count
    }
  }
  puts "Delay cells before hold endpoints: $count"
  return $count
}

# changes

proc placement_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc connection_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells added, removed, resized or moved since a placement snapshot
proc cell_changes {before} {
  set after [placement_snapshot]
  set changes {added {} removed {} resized {} moved {}}
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } elseif {[lindex $place 0] ne [lindex [dict get $before $name] 0]} {
      dict lappend changes resized $name
    } elseif {$place ne [dict get $before $name]} {
      dict lappend changes moved $name
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Nets whose pins changed or moved: those of changed cells and those whose
# connections differ from the snapshot
proc touched_nets {changes connections} {
  set block [ord::get_db_block]
  set nets {}
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  dict for {name pins} [connection_snapshot] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      dict set nets $name 1
    }
  }
  return [dict keys $nets]
}

# Only new and resized cells may move: the others are locked while the
# legalizer runs and set back to placed after it.
proc legalize_changes {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc destroy_wires {net_names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "Wires taken off touched nets: $count"
}

# router checks

# Violations in a report of drt::check_drc or detailed_route. An empty
# report is clean, and a line of no known kind stops the count.
proc drc_count {report} {
  if {![file exists $report]} {
    error "no DRC report $report"
  }
  set in [open $report]
  set lines [split [read $in] \n]
  close $in
  set count 0
  foreach line $lines {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {![regexp {^\s*$|^\s+(srcs:|bbox|cell|layer|comment)} $line]} {
      error "unread line in $report: $line"
    }
  }
  return $count
}

# Nets that break the antenna rules, from check_antennas' own count
proc antenna_count {report} {
  set count [check_antennas -report_file $report]
  return [figure $count "antenna violations"]
}

# Rerouted long nets can break the antenna rules again, so diodes and a
# detailed route are repeated until the check passes or the rounds run out.
proc route_antennas {diode_cell rounds drc_report antenna_report} {
  set count [antenna_count $antenna_report]
  for {set round 0} {$count > 0 && $round < $rounds} {incr round} {
    repair_antennas $diode_cell -ratio_margin 30
    global_connect
    check_placement
    detailed_route -output_drc $drc_report -verbose 1
    set count [antenna_count $antenna_report]
  }
  return $count
}

# report

proc write_eco_report {path facts} {
  set lines {}
  lappend lines "ECO of [dict get $facts design] on [dict get $facts input]"
  lappend lines "Result: [dict get $facts result]"
  lappend lines ""
  lappend lines "Worst slack (ns), sign-off derates and uncertainty, extracted RC"
  lappend lines [format "%-22s %19s %19s" "" before after]
  lappend lines [format "%-6s %-6s %-8s %9s %9s %9s %9s" mode corner rc setup hold setup hold]
  set before [dict get $facts before]
  set after [dict get $facts after]
  dict for {scene checks} [dict get $before scene] {
    lassign [split $scene _] mode corner
    set row [format "%-6s %-6s %-8s" $mode $corner [dict get $facts corner_rc $corner]]
    foreach survey [list $before $after] {
      foreach check {setup hold} {
        append row [format " %9.3f" [dict get $survey scene $scene $check]]
      }
    }
    lappend lines $row
  }
  lappend lines ""
  lappend lines [format "%-24s %8s %8s" "Violations" before after]
  foreach {kind label} {setup "setup endpoints" hold "hold endpoints" slew "max slew pins"
      capacitance "max capacitance pins" fanout "max fanout pins"} {
    lappend lines [format "%-24s %8d %8d" $label \
      [dict get $before violations $kind] [dict get $after violations $kind]]
  }
  lappend lines ""
  set changes [dict get $facts changes]
  lappend lines "Cells and nets"
  foreach kind {added resized moved removed} {
    lappend lines [format "  %-10s %6d  %s" $kind [llength [dict get $changes $kind]] \
      [cell_masters [dict get $changes $kind] [dict get $facts cells_before]]]
  }
  lappend lines [format "  %-10s %6d nets" rerouted [dict get $facts rerouted]]
  lappend lines ""
  lappend lines "Router checks"
  lappend lines [format "  %-22s %6s" "DRC violations" [dict get $facts drc]]
  lappend lines [format "  %-22s %6s" "antenna violations" [dict get $facts antennas]]
  lappend lines ""
  lappend lines "Run time [dict get $facts seconds] s"
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# Cell counts by master, such as "sg13g2_buf_2 x3", for a list of names.
# A resized cell counts as "old > new".
proc cell_masters {names cells_before} {
  set block [ord::get_db_block]
  set counts {}
  foreach name $names {
    set inst [$block findInst $name]
    set old [expr {[dict exists $cells_before $name] ? [lindex [dict get $cells_before $name] 0] : ""}]
    set new [expr {$inst ne "NULL" ? [[$inst getMaster] getName] : ""}]
    if {$old eq "" || $old eq $new} {
      dict incr counts $new
    } elseif {$new eq ""} {
      dict incr counts $old
    } else {
      dict incr counts "$old > $new"
    }
  }
  return [join [lmap {masters count} $counts {format "%s x%d" $masters $count}] ", "]
}
