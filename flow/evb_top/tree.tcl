# Top clock tree
source flow/evb_top/setup.tcl
source flow/common/closing.tcl

# The tree is built with the slow corner's views alone. With the fast
# ones loaded too, the builder put the top's registers 2.01 ns behind the
# partitions' clock pins at the slow corner, where the partitions' own
# registers sit 1.85 ns behind them, so the top's registers came 0.3 ns late
# in flat timing (r20). Alone, the slow views gave 1.83 ns.
open_stage_corners $build_dir/place/$design slow
load_block_antennas $partition_master $partition_views/$partition_master.lef
read_constraints $sdc_files
set_routing_layers -signal $signal_layers

# north channel
# The channel carries clock, reset and scan down to the spine. The placer
# had filled it with stream receiver registers, and the global route then
# overflowed at its mouth, so a blockage sends its cells into the spine.
set partition [[ord::get_db] findMaster $partition_master]
set channel_left [expr {$edge_ring + [um [$partition getWidth]]}]
set channel_bottom [expr {$edge_ring + [um [$partition getHeight]] + $spine_height}]
set channel_top [expr {$channel_bottom + [um [$partition getHeight]]}]
set dbu [[ord::get_db_block] getDefUnits]
odb::dbBlockage_create [ord::get_db_block] \
  [expr {round($channel_left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
  [expr {round(($channel_left + $channel_width) * $dbu)}] [expr {round($channel_top * $dbu)}]

# port buffers
# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs
detailed_placement
check_placement

# FIFO SRAM clock pins off the tree
set sram_clock_pins [detach_clock_pins $sram_master {A_CLK B_CLK}]

# spares
# The clusters are locked from placement on. Left locked in the spine, they
# kept the tree's buffers off their spots, and the top's registers came
# 0.36 ns behind the partitions' in flat timing, past the port skew limit.
# Free here, they move a few microns for the tree and keep their cells.
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_spare $inst]} {
    $inst setPlacementStatus PLACED
  }
}

# tree
# The partitions' clock pins are sinks with the insertion delay that their
# timing views give, so the top's registers are balanced to the registers
# inside them.
set fanout_limit 8
build_gated_clock_tree clk [list -sink_clustering_size [expr {$fanout_limit - 1}] \
  {*}[env_or CTS_ARGS ""]]
attach_clock_pins $sram_clock_pins $fanout_limit
report_cts -out_file $build_dir/cts/tree.rpt
save_stage $build_dir/cts/1_tree

