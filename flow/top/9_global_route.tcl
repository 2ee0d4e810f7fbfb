# Top global route

source flow/top/open_top.tcl
source flow/top/clock_trunk.tcl
source tools/top_hooks.tcl
open_corners $results/8_cts.odb
spare_partition_nets
time_with_tree
set port_clock_pins [port_registers]
find_row_taps

# Lift the longest nets onto M6 and M7
# The buses between the north band and the southern partitions cross 850 um of spine, and M7 has about half the
# resistance and capacitance product of M5. Only the longest nets go up, since M6 has too few free tracks in the
# spine for a few thousand.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spans {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
    continue
  }
  set low 1e12
  set high -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  lappend spans [list [$net getName] [expr {double($high - $low) / $dbu}]]
}
set longest [lrange [lsort -real -decreasing -index 1 $spans] 0 [expr {$long_net_count - 1}]]
long_net_layers [lmap entry $longest { lindex $entry 0 }]
puts [format "route: %d nets of %.1f um and longer kept on M6 and M7" [llength $longest] [lindex $longest end 1]]

# Route on M2 to M7, clocks on M4 and up, and time the routes
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $results/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routed
report_groups routed

# Repair on the routes, legalize, and route the changed nets again
global_route -start_incremental
top_late_nets
repair_design
repair_setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
legalize
check_placement
check_output_buffers $output_buffer_reach
global_route -end_incremental -congestion_report_file $results/9_congestion_repaired.rpt

estimate_parasitics -global_routing
report_corners repaired
report_tree repaired
report_groups repaired
report_area repaired
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $results/9_global_route.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/9_global_route.txt

save_stage 9_global_route
