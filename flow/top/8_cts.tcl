# Top clock tree

source flow/top/open_top.tcl
source tools/layout_hooks.tcl
source flow/top/clock_trunk.tcl
source flow/top/scan_order.tcl
open_corners $results/6_scan_stitch.odb
set block [ord::get_db_block]

# Lay the core clock's trunk down the spine, on the upper layers
build_core_trunk
source tools/top_hooks.tcl
trunk_layers [lmap net [[ord::get_db_block] getNets] {
  if {![regexp {^clock_(root|split|north_\d+|south_\d+)_net$} [$net getName]]} continue
  $net getName
}]

# Build the band trees below the taps, each clock gate's tree, and the ring clock's tree
set tree_nets [concat [dict values $band_taps] [gated_clock_nets] [[$block findBTerm ring_clk] getNet]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer {*}[tree_skew_options $clock_max_skew]
time_with_tree
estimate_parasitics -placement
set port_clock_pins [port_registers]
report_groups built

# Balance the port registers' leaves, then the partitions against the bands, then the bands against each other
# and the rows once more against the port registers' new mean
pad_leaves $leaf_window 8
balance_partitions $row_window 20
balance_bands $row_window 8
balance_partitions $row_window 20 0
legalize
time_with_tree
estimate_parasitics -placement
report_tree balanced
report_groups balanced
report_corners balanced

# Order the top's chains along the tree, a band at a time, then repeat the one link of a chain that crosses the die
set top_chains {}
for {set bit $scan_chain_first} {$bit < $scan_chain_first + $scan_chain_count} {incr bit} {
  lappend top_chains $bit
}
restitch_top_chains $top_chains
estimate_parasitics -placement
repair_design
legalize
estimate_parasitics -placement
report_slack "chains restitched"

# Repair setup and hold with the tree in place
repair_setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
legalize
check_placement
check_output_buffers $output_buffer_reach
estimate_parasitics -placement
report_corners repaired
report_area repaired

save_stage 8_cts
