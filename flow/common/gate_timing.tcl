# Worst setup and hold at the enable of every clock gate of one level, one corner and mode a session
read_liberty $::env(GATE_CELL_LIB)
read_liberty $::env(GATE_SRAM_LIB)
read_verilog $::env(GATE_NETLIST)
link_design $::env(GATE_LEVEL)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

set enables [get_pins -quiet */GATE]
if {![llength $enables]} {
  error "no clock gate enables in $::env(GATE_NETLIST)"
}
set line [list $::env(GATE_LEVEL) $::env(GATE_MODE) $::env(GATE_CORNER) [llength $enables]]
foreach delay {max min} {
  set path [lindex [find_timing_paths -to $enables -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $delay path to a clock gate enable"
  }
  lappend line [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}
puts [join $line \t]
