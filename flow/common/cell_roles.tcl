# Cell count and area by role in the synthesized, placed and routed netlists of one level

source flow/common/flow.tcl

set level $::env(LEVEL)
set build_dir [env_or BUILD_DIR build/$level]
set stages {synthesized placed routed}
set netlists [dict create \
  synthesized [env_or SIZE_SYNTH_NETLIST $build_dir/synth/$level.v] \
  placed [env_or SIZE_PLACED_NETLIST $build_dir/place/$level.v] \
  routed [env_or SIZE_ROUTED_NETLIST $build_dir/final/$level.v]]
set routed_db [env_or SIZE_ROUTED_DB $build_dir/final/$level.odb]
set report_file [env_or SIZE_REPORT $build_dir/final/cell_roles.rpt]
foreach file [concat [dict values $netlists] [list $routed_db]] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# The routed database brings the technology and every master of the level.
read_db $routed_db
set db [ord::get_db]
if {[[ord::get_db_block] getName] ne $level} {
  error "$routed_db holds [[ord::get_db_block] getName], not $level"
}

# units
# A cell whose name carries the RTL hierarchy belongs to the unit of that
# name. Synthesis names only flops and the cells that the RTL instantiates,
# so the rest of its logic is counted with the unit whose cells it feeds.
set unit_patterns {
  evb_part {
    {link front ends}    {^g_link\[\d+\]\.u_link_rx\.}
    {part registers}     {^u_regs\.}
    {queue writer}       {^u_queue_wr\.}
    {queue memory}       {^u_queue_mem\.}
    {refill}             {^u_refill\.}
    {head buffers}       {^g_head\[\d+\]\.u_head_buf\.}
    {merge nodes}        {^g_node\[\d+\]\.u_merge_node\.}
    {reset synchronizer} {^u_reset_sync\.}
  }
  evb_top {
    {stream receivers}   {^g_receiver\[\d+\]\.u_strm_in\.}
    {spine merge nodes}  {^(g_node\[\d+\]\.u_merge_node|u_merge_root)\.}
    {epoch}              {^u_epoch\.}
    {framer}             {^u_framer\.}
    {output FIFO}        {^u_out_fifo\.}
    {output stage}       {^u_out_stage\.}
    {configuration}      {^u_cfg\.}
    {status}             {^u_status\.}
    {reset synchronizer} {^u_reset_sync\.}
  }
}
if {![dict exists $unit_patterns $level]} {
  error "no units known for $level"
}
set unit_patterns [dict get $unit_patterns $level]
set own_unit "$level itself"
set units [concat [dict keys $unit_patterns] [list $own_unit]]

proc unit_of_name {name} {
  foreach {unit pattern} $::unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return $::own_unit
}

# Inserted cells are known by the names that the flow's steps give them.
set inserted_roles {
  {^clkbuf_|^clock_balance_}                          {clock tree}
  {^(input|output)\d+$|^scan_out_buffer_}             {port buffers}
  {^(hold|input_hold)\d*$}                            {hold repair}
  {^(rebuffer|split|clone)\d+$}                       {setup repair}
  {^(fanout|load_slew|max_cap|max_length|wire)\d+$}   {design-rule repair}
  {^macro_output_buffer\d+$}                          {SRAM output buffers}
}
set roles [concat [lmap unit $units {string cat "logic, " $unit}] {
  {flops, scan} {flops, plain} {clock gates} {clock tree} {synthesis buffers}
  {port buffers} {hold repair} {setup repair} {design-rule repair}
  {SRAM output buffers} {tie cells} {antenna diodes} {spares}
}]

# masters
set master_facts [dict create]
proc master_facts {name} {
  if {[dict exists $::master_facts $name]} {
    return [dict get $::master_facts $name]
  }
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in $::routed_db"
  }
  set kind logic
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER" || [regexp {_(fill|decap)} $name]} {
    set kind fill
  } elseif {$type eq "CORE_ANTENNACELL" || [regexp {antenna} $name]} {
    set kind antenna
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {_tie(hi|lo)} $name]} {
    set kind tie
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set kind gate
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    set kind [expr {[$master findMTerm SCD] ne "NULL" ? "scan" : "flop"}]
  } elseif {[regexp {_buf_} $name]} {
    set kind buffer
  }
  set directions {}
  foreach mterm [$master getMTerms] {
    dict set directions [$mterm getName] [$mterm getIoType]
  }
  set facts [list kind $kind area [expr {[um [$master getWidth]] * [um [$master getHeight]]}] \
    directions $directions]
  dict set ::master_facts $name $facts
  return $facts
}

# netlist reader
# Each stage keeps its own arrays: masters, input and output nets of the
# instances, drivers and loads of the nets, and the output ports.
proc net_names {expression} {
  set names {}
  foreach token [split [string map {\{ "" \} ""} $expression] ,] {
    set token [string trim $token]
    if {$token ne ""} {
      lappend names [string trimleft $token \\]
    }
  }
  return $names
}

proc read_netlist {stage file} {
  upvar #0 master_$stage master inputs_$stage inputs outputs_$stage outputs \
    driver_$stage driver loads_$stage loads ports_$stage ports data_$stage data
  array unset master
  set in [open $file r]
  set text [read $in]
  close $in
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all -line {//.*$} $text "" text
  set modules 0
  foreach statement [split $text \;] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} {
      continue
    }
    regsub {^endmodule\s+} $statement "" statement
    if {[regexp {^module\s} $statement]} {
      incr modules
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction msb lsb names]} {
      if {$direction ne "output"} {
        continue
      }
      foreach name [net_names $names] {
        if {$msb eq ""} {
          set ports($name) 1
          continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          set ports($name\[$bit\]) 1
        }
      }
      continue
    }
    if {[regexp {^(wire|assign|supply0|supply1|tri)\s} $statement -> keyword]} {
      if {$keyword eq "assign"} {
        error "$file: assignments are not read: [string range $statement 0 80]"
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
      error "$file: unparsed statement [string range $statement 0 80]"
    }
    set name [string trimleft $name \\]
    set directions [dict get [master_facts $cell] directions]
    set master($name) $cell
    set inputs($name) {}
    set outputs($name) {}
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      # A bus takes the direction of its first bit.
      set bit [expr {[dict exists $directions $pin] ? $pin : "$pin\[0\]"}]
      if {![dict exists $directions $bit]} {
        error "$file: $cell has no pin $pin ($name)"
      }
      foreach net [net_names $expression] {
        if {[dict get $directions $bit] eq "OUTPUT"} {
          lappend outputs($name) $net
          set driver($net) $name
        } else {
          lappend inputs($name) $net
          lappend loads($net) $name
          if {$pin eq "D"} {
            lappend data($name) $net
          }
        }
      }
    }
  }
  if {$modules != 1} {
    error "$file holds $modules modules, not one flat netlist"
  }
}

# roles
# Anonymous logic takes the unit that the nearest named cells or output
# ports downstream of it belong to, by a breadth-first search back from
# them, and the unit with most loads at that distance wins.
proc assign_roles {stage} {
  upvar #0 master_$stage master inputs_$stage inputs outputs_$stage outputs \
    driver_$stage driver loads_$stage loads ports_$stage ports role_$stage role
  array unset role
  set named {}
  set transparent {}
  foreach name [array names master] {
    set kind [dict get [master_facts $master($name)] kind]
    if {[regexp {^spare_} $name]} {
      set role($name) spares
      continue
    }
    set inserted ""
    foreach {pattern inserted_role} $::inserted_roles {
      if {[regexp $pattern $name]} {
        set inserted $inserted_role
        break
      }
    }
    switch $kind {
      macro {set role($name) macro}
      fill {set role($name) fill}
      antenna {set role($name) {antenna diodes}}
      tie {set role($name) {tie cells}}
      gate {set role($name) {clock gates}}
      scan {set role($name) {flops, scan}}
      flop {set role($name) {flops, plain}}
      default {
        if {$inserted ne ""} {
          set role($name) $inserted
        } elseif {[regexp {^_\d+_$} $name] && $kind eq "buffer"} {
          set role($name) {synthesis buffers}
        } elseif {[regexp {^_\d+_$} $name]} {
          set role($name) logic
        } else {
          error "$stage: $name ($master($name)) has no role"
        }
      }
    }
    if {[regexp {^_\d+_$} $name] || $inserted ne "" || $kind eq "tie"} {
      lappend transparent $name
    } else {
      lappend named $name
    }
  }

  foreach name $named {
    set unit($name) [unit_of_name $name]
  }
  foreach net [array names ports] {
    if {[info exists driver($net)] && ![info exists unit($driver($net))]} {
      dict lappend votes($driver($net)) $::own_unit $net
    }
  }
  set frontier $named
  while {[llength $frontier]} {
    foreach name $frontier {
      foreach net $inputs($name) {
        if {![info exists driver($net)]} {
          continue
        }
        set source $driver($net)
        if {![info exists unit($source)]} {
          dict lappend votes($source) $unit($name) $name
        }
      }
    }
    set frontier [array names votes]
    foreach name $frontier {
      set unit($name) [winner $votes($name)]
    }
    array unset votes
  }

  # Logic that reaches no named cell takes the unit of its sources.
  set stranded {}
  foreach name $transparent {
    if {![info exists unit($name)]} {
      lappend stranded $name
    }
  }
  set stranded_count [llength $stranded]
  while {[llength $stranded]} {
    set left {}
    foreach name $stranded {
      set found {}
      foreach net $inputs($name) {
        if {[info exists driver($net)] && [info exists unit($driver($net))]} {
          dict lappend found $unit($driver($net)) $net
        }
      }
      if {[dict size $found]} {
        set adopted($name) [winner $found]
      } else {
        lappend left $name
      }
    }
    if {[llength $left] == [llength $stranded]} {
      error "$stage: [llength $left] cells reach no named cell, such as [lrange $left 0 4]"
    }
    foreach name [array names adopted] {
      set unit($name) $adopted($name)
    }
    array unset adopted
    set stranded $left
  }

  foreach name [array names role] {
    if {$role($name) eq "logic"} {
      set role($name) "logic, $unit($name)"
    }
  }
  return $stranded_count
}

proc winner {votes} {
  set best ""
  foreach candidate [lsort [dict keys $votes]] {
    if {$best eq "" || [llength [dict get $votes $candidate]] > [llength [dict get $votes $best]]} {
      set best $candidate
    }
  }
  return $best
}

# Flops whose own output comes back into their next-state logic within two
# cells, through synthesis buffers if any, and the cells that take it. These
# are the hold multiplexers of register enables, and the first stage of
# counters.
proc hold_loops {stage} {
  upvar #0 master_$stage master inputs_$stage inputs outputs_$stage outputs \
    driver_$stage driver loads_$stage loads data_$stage data
  set flops 0
  set gates {}
  set ::held_flops($stage) {}
  foreach name [array names master] {
    if {[dict get [master_facts $master($name)] kind] ni {flop scan}} {
      continue
    }
    set own {}
    set queue $outputs($name)
    while {[llength $queue]} {
      set queue [lassign $queue net]
      dict set own $net 1
      foreach load [expr {[info exists loads($net)] ? $loads($net) : {}}] {
        if {[dict get [master_facts $master($load)] kind] eq "buffer"} {
          lappend queue {*}$outputs($load)
        }
      }
    }
    set cone {}
    set level_cells {}
    foreach net [expr {[info exists data($name)] ? $data($name) : {}}] {
      if {[info exists driver($net)] && [dict get [master_facts $master($driver($net))] kind] ni {flop scan gate macro}} {
        lappend level_cells $driver($net)
      }
    }
    set taken {}
    for {set depth 1} {$depth <= 2 && [llength $level_cells]} {incr depth} {
      set deeper {}
      foreach cell $level_cells {
        if {[dict exists $cone $cell]} {
          continue
        }
        dict set cone $cell 1
        foreach net $inputs($cell) {
          if {[dict exists $own $net]} {
            dict set taken $cell 1
          } elseif {[info exists driver($net)]
              && [dict get [master_facts $master($driver($net))] kind] ni {flop scan gate macro}} {
            lappend deeper $driver($net)
          }
        }
      }
      set level_cells $deeper
    }
    if {[dict size $taken]} {
      incr flops
      lappend ::held_flops($stage) $name
      foreach cell [dict keys $taken] {
        dict set gates $cell 1
      }
    }
  }
  set area 0.0
  foreach cell [dict keys $gates] {
    set area [expr {$area + [dict get [master_facts $master($cell)] area]}]
  }
  return [list $flops [dict size $gates] $area]
}

# counts
proc tally {stage} {
  upvar #0 master_$stage master role_$stage role count count role_area role_area total total \
    total_area total_area macro_count macro_count macro_area macro_area unit_flops unit_flops \
    unit_flop_area unit_flop_area
  set total($stage) 0
  set total_area($stage) 0.0
  set macro_count($stage) {}
  foreach name [array names master] {
    set facts [master_facts $master($name)]
    set area [dict get $facts area]
    if {$role($name) eq "fill"} {
      continue
    }
    if {$role($name) eq "macro"} {
      dict incr macro_count($stage) $master($name)
      add macro_area($stage,$master($name)) $area
      continue
    }
    if {$role($name) ni $::roles} {
      error "$stage: $name ($master($name)) falls in no role: $role($name)"
    }
    add count($stage,$role($name)) 1
    add role_area($stage,$role($name)) $area
    incr total($stage)
    add total_area($stage) $area
    if {[dict get $facts kind] in {flop scan}} {
      set unit [unit_of_name $name]
      add unit_flops($stage,$unit) 1
      add unit_flop_area($stage,$unit) $area
    }
  }
}

proc value {variable} {
  upvar #0 $variable found
  return [expr {[info exists found] ? $found : 0}]
}
proc cells {key} {
  return [value count($key)]
}
proc area {key} {
  return [value role_area($key)]
}

proc add {variable amount} {
  upvar 1 $variable sum
  set sum [expr {[info exists sum] ? $sum + $amount : $amount}]
}

foreach stage $stages {
  read_netlist $stage [dict get $netlists $stage]
  set stranded($stage) [assign_roles $stage]
  tally $stage
}

# The routed netlist leaves out fill, so it must hold every other instance
# of the routed database.
set routed_names {}
set fill_count 0
set fill_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set facts [master_facts [[$inst getMaster] getName]]
  if {[dict get $facts kind] eq "fill"} {
    incr fill_count
    set fill_area [expr {$fill_area + [dict get $facts area]}]
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![info exists master_routed($name)]} {
    error "[$inst getName] of $routed_db is missing from [dict get $netlists routed]"
  }
  lappend routed_names $name
}
if {[llength $routed_names] != [array size master_routed]} {
  error "[dict get $netlists routed] holds [array size master_routed] instances, $routed_db [llength $routed_names] besides fill"
}

# report
set out [open $report_file.new w]
puts $out "$level: standard cells by role, fill left out"
foreach stage $stages {
  puts $out [format "%-12s %s" $stage [dict get $netlists $stage]]
}
puts $out [format "%-12s %s, %d fill cells of %.0f um2 besides" "" $routed_db $fill_count $fill_area]
puts $out ""
puts $out [format "%-32s %17s %17s %17s" role {*}$stages]
puts $out [format "%-32s %7s %9s %7s %9s %7s %9s" "" cells um2 cells um2 cells um2]
foreach role $roles {
  set line [format "%-32s" $role]
  foreach stage $stages {
    append line [format " %7d %9.0f" [cells $stage,$role] [area $stage,$role]]
  }
  puts $out $line
}
set line [format "%-32s" "standard cells"]
foreach stage $stages {
  append line [format " %7d %9.0f" $total($stage) $total_area($stage)]
}
puts $out $line
foreach name [lsort [dict keys $macro_count(routed)]] {
  set line [format "%-32s" $name]
  foreach stage $stages {
    set found [expr {[dict exists $macro_count($stage) $name] ? [dict get $macro_count($stage) $name] : 0}]
    set found_area [value macro_area($stage,$name)]
    append line [format " %7d %9.0f" $found $found_area]
  }
  puts $out $line
}

puts $out ""
puts $out "units: flops and the logic that feeds them, routed area of both"
puts $out [format "%-24s %7s %11s %7s %7s %9s" unit flops synthesized placed routed um2]
foreach unit $units {
  set line [format "%-24s %7d" $unit [value unit_flops(routed,$unit)]]
  foreach stage $stages width {11 7 7} {
    append line [format " %${width}d" [cells "$stage,logic, $unit"]]
  }
  puts $out [format "%s %9.0f" $line [expr {[area "routed,logic, $unit"] + [value unit_flop_area(routed,$unit)]}]]
}

puts $out ""
lassign [hold_loops synthesized] held hold_cells hold_area
set flop_total [expr {[cells "synthesized,flops, plain"] + [cells "synthesized,flops, scan"]}]
puts $out [format "synthesized flops that take their own output back within two cells: %d of %d, through %d cells of %.0f um2" \
  $held $flop_total $hold_cells $hold_area]

# Clock gates of the synthesized netlist. The coarse and port-capture gates
# keep the instance names that they had in release 1.0; every other gate is
# a fine gate of a register group.
set first_level_gates {
  u_core_gate u_ready_gate u_regs.u_cfg_gate u_regs.u_stat_gate g_link[].u_link_rx.u_capture_gate
  u_refill.u_capture_gate u_spine_gate u_cfg.u_tap_gate u_out_fifo.u_capture_gate
  u_out_stage.u_ready_gate u_status.u_flags_gate g_receiver[].u_strm_in.g_slot[].u_slot_gate
  g_receiver[].u_strm_in.u_control_gate g_receiver[].u_strm_in.u_head_gate
}
array set held_flop {}
foreach name $held_flops(synthesized) {
  set held_flop($name) 1
}
array set behind_fine {}
foreach name [lsort [array names master_synthesized]] {
  if {[dict get [master_facts $master_synthesized($name)] kind] ne "gate"} {
    continue
  }
  set instance [regsub -all {\[\d+\]} [regsub {\.u_cell$} $name ""] {[]}]
  if {$instance in $first_level_gates} {
    continue
  }
  set bits 0
  foreach net $outputs_synthesized($name) {
    foreach load [expr {[info exists loads_synthesized($net)] ? $loads_synthesized($net) : {}}] {
      if {[dict get [master_facts $master_synthesized($load)] kind] in {flop scan}} {
        incr bits
        set behind_fine($load) 1
      }
    }
  }
  lappend fine_bits([unit_of_name $name]) $bits
}
puts $out ""
puts $out "fine clock gates of the synthesized netlist, by unit"
puts $out [format "%-24s %7s %6s %8s %8s %8s %7s %9s" unit flops gates "gated" "min/gate" "max/gate" mean "held"]
set fine_total 0
set gated_total 0
set held_total 0
foreach unit $units {
  set flops 0
  set held_left 0
  foreach name [array names master_synthesized] {
    if {[dict get [master_facts $master_synthesized($name)] kind] ni {flop scan} || [unit_of_name $name] ne $unit} {
      continue
    }
    incr flops
    if {![info exists behind_fine($name)] && [info exists held_flop($name)]} {
      incr held_left
    }
  }
  set counts [expr {[info exists fine_bits($unit)] ? $fine_bits($unit) : {}}]
  set gated [tcl::mathop::+ 0 {*}$counts]
  set gates [llength $counts]
  puts $out [format "%-24s %7d %6d %8d %8s %8s %7s %9d" $unit $flops $gates $gated \
    [expr {$gates ? [tcl::mathfunc::min {*}$counts] : "-"}] [expr {$gates ? [tcl::mathfunc::max {*}$counts] : "-"}] \
    [expr {$gates ? [format %.1f [expr {double($gated) / $gates}]] : "-"}] $held_left]
  incr fine_total $gates
  incr gated_total $gated
  incr held_total $held_left
}
puts $out [format "%-24s %7d %6d %8d %8s %8s %7s %9d" total $flop_total $fine_total $gated_total "" "" "" $held_total]
puts $out "gated: flops clocked by a fine gate; held: flops behind no fine gate that still take their own output back"

puts $out ""
puts $out [format "logic that reaches no named cell, counted with its sources: %s" \
  [join [lmap stage $stages {string cat "$stage " $stranded($stage)}] ", "]]
close $out
file rename -force $report_file.new $report_file
puts "Cell roles of $level: $report_file"
