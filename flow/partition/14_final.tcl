# Partition fill and final layout

source flow/partition/corners.tcl
open_corners $results/13_eco.odb
set final $results/final
file mkdir $final

# Fill the rows and join the fill's supply pins
filler_placement $fill_cells
global_connect
check_placement
check_supply_pins
source flow/partition/port_buffers.tcl
check_input_buffers $port_net_limit
check_clock_pin clk $port_net_limit

# Write the database, layout and netlist before extraction, which drops the router's patches
save_stage 14_final
write_def $final/$design_name.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final/$design_name.v
puts "final: wrote $final/$design_name.def"

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
write_spef $results/14_final.spef
read_spef $results/14_final.spef
time_with_tree
report_corners extracted
report_tree extracted
report_area final
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $results/14_final.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/14_final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/14_final.txt
