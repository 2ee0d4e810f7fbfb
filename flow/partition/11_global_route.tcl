# Partition global route

source flow/partition/corners.tcl
open_corners $results/10_tree_repair.odb

# Route on M2 to M6, clocks on M4 and up; the floorplan's M6 bands stay free for the top
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Keep most M5 and M6 tracks over the SRAMs free
# Buses that cross an SRAM on M6 come down beside its pin edge, where the SRAM's own pins take the M4 tracks, and
# the detailed router left 220 markers there at the event FIFO, which lies in the image bus's way to the spine.
# With less room over the SRAMs, the global router takes the buses through the channels between them.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach sram [instances_of $macro_masters] {
  set box [$sram getBBox]
  set region [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
  foreach layer $macro_route_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $macro_route_adjustment
  }
}
global_route -congestion_report_file $results/11_congestion.rpt -verbose
estimate_parasitics -global_routing
time_with_tree
report_corners routed

# Repair on the routes, legalize, and route the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/11_congestion_repaired.rpt

estimate_parasitics -global_routing
report_corners repaired
report_tree repaired
report_area repaired
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $results/11_global_route.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/11_global_route.txt

save_stage 11_global_route
