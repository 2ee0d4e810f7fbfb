# Partition detailed placement

source flow/partition/corners.tcl
open_corners $results/6_scan_stitch.odb

# Put a buffer on every port, so that no port meets logic directly, each input's beside its pin
source flow/partition/port_buffers.tcl
bring_input_buffers_to_pins $port_buffer_reach
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs
put_input_buffers_on_straps $port_buffer_reach
size_input_buffers $input_port_cells

# Legalize and mirror for shorter nets, then keep the input buffers where they stand
detailed_placement
optimize_mirroring
check_placement
keep_input_buffers
check_input_buffers $port_net_limit

# Report slack on the placement's wire estimates
estimate_parasitics -placement
report_corners placed
report_area placed

save_stage 8_detail_place
