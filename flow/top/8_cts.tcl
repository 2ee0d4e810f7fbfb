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

# Swap the clock gates to the fastest Vt, once the tree is balanced
# The event merge's entry gates take their enables from evt_ready, whose budget leaves about 150 ps to the gate, and
# they sit high in the tree, clocked about 210 ps before the registers' mean. With the RVT cell of the RTL one layout
# missed setup at nine of them by up to 4.3 ps at SS; SLVT takes about 24 ps off the enable's setup, as in the
# partition. Swapped before the tree was built, the gates changed the trees below them, the leaves of the port
# registers ended about 30 ps earlier, and the balance of the partition rows against them no longer closed.
set swapped 0
foreach {from to} $clock_gate_map {
  set master [[ord::get_db] findMaster $to]
  foreach gate [instances_of $from] {
    $gate swapMaster $master
    incr swapped
  }
}
puts "clock: $swapped clock gates swapped to SLVT"
estimate_parasitics -placement
report_corners "clock gates swapped"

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
