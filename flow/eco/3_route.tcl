# ECO incremental route

source flow/top/open_top.tcl
source flow/eco/eco_cells.tcl
open_corners $results/2_patch.odb
time_with_tree
source $::env(ECO_PATCH)
set block [ord::get_db_block]

# Route the added nets and those whose pins changed, leaving every other wire as it stands
global_route -start_incremental
set rerouted [reroute_nets [concat $eco_new_nets $eco_touched_nets]]
global_route -end_incremental
detailed_route -output_drc $results/3_route_drc.rpt -verbose 0
puts "route: [count_markers $results/3_route_drc.rpt] violations left, $rerouted nets rerouted"
report_area routed

save_stage 3_route
