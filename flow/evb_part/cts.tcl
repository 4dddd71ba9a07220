# Partition clock tree and timing repair
source flow/evb_part/setup.tcl
source flow/common/closing.tcl

open_stage_corners $build_dir/place/$design
read_constraints $sdc_files
set_routing_layers -signal $signal_layers

# spares aside
# The spare clusters sit out the spreading below and go back to their own
# spots before legalization. Locked in it, they sent the tree builder into
# skew on purpose, at a third more tree buffers.
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
      $net setDoNotTouch 0
    }
  }
  lappend spares [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst isDoNotTouch] $pins]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# placement without the regions
# The fences had packed everything else into the middle third of the core,
# whose wires then overflowed the global route. The cells spread from where
# they stand.
remove_placement_regions
global_placement -incremental -routability_driven -density $place_density

# spares back
set tie_nets {}
foreach spare $spares {
  lassign $spare name master location orient dont_touch pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus LOCKED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [$block findNet $net]
    lappend tie_nets $net
  }
  $inst setDoNotTouch $dont_touch
}
foreach net [lsort -unique $tie_nets] {
  [$block findNet $net] setDoNotTouch 1
}
global_connect
detailed_placement

# port buffers
# Sign-off wants a buffer between every switching port and the logic. The
# outputs drive the top's wires to the spine, which are longer than the
# partition's own load budget, so they get a stronger cell that repair must
# not size down.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
detailed_placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a branch of their own, balanced
# against the registers only coarsely, so their clock pins join the
# register tree once it stands.
set sram_clock_pins [detach_clock_pins $sram_master {A_CLK B_CLK}]

# spares free for the tree
# Locked, the clusters kept the tree's buffers off their spots, as at the
# top, and the trunk below the core gate came out a quarter larger. Free,
# they move a few microns along their rows and are locked again once the
# tree stands.
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setPlacementStatus PLACED
  }
}

# tree
# The kit's fanout limit of 8 holds on clock nets too. Leaves take seven
# registers, so that each has room for an SRAM pin. CTS_ARGS bounds the
# skew, which the port budgets of all four copies would otherwise absorb.
set fanout_limit 8
build_gated_clock_tree clk [list -sink_clustering_size [expr {$fanout_limit - 1}] \
  {*}[env_or CTS_ARGS ""]]
attach_clock_pins $sram_clock_pins $fanout_limit
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
report_cts -out_file $build_dir/cts/tree.rpt
save_stage $build_dir/cts/1_tree

# budgets of the built tree
read_built_constraints $sdc_files
estimate_parasitics -placement
report_corner_timing $build_dir/cts/1_tree {slow fast}

# SRAM outputs
# Their load limit of about 60 fF is less than the wire to a register
# across the partition.
buffer_far_macro_outputs $sram_master sg13g2_buf_4 100.0 $sram_halo

# repair
# Hold into the SRAMs needs the extra margin at the fast corner.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_design_rules 20
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# checks
check_endpoints_after_tree
check_supply_pins

save_stage $build_dir/cts/$design
estimate_parasitics -placement
report_corner_timing $build_dir/cts/$design {slow fast}
