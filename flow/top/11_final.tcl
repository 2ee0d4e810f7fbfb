# Top fill and final layout

source flow/top/open_top.tcl
source tools/layout_hooks.tcl
open_corners $results/10_route_repair.odb
set final $results/final
file mkdir $final

# Fill the rows in every Vt and join the fill's supply pins
# A gap between cells of one Vt takes fill of that Vt, so the LVT list of the settings is repeated for the others.
set fills {}
foreach vt {L R SL} {
  foreach cell $fill_cells {
    lappend fills [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fills
global_connect
check_placement
check_output_buffers $output_buffer_reach
check_supply_pins

# Write the database, layout and netlist before extraction, which drops the router's patches
save_stage 11_final
write_def $final/$design_name.def
write_verilog -remove_cells [concat $tap_master $fills] $final/$design_name.v
puts "final: wrote $final/$design_name.def"

# Time the layout on the router's own extraction
time_with_tree
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
write_spef $results/11_final.router.spef
read_spef $results/11_final.router.spef
report_corners "extracted by the router"

# Time the layout as sign-off extracts it
# The router's extraction cuts a long wire into short pieces and spreads its coupling along them, while OpenROAD's,
# which sign-off runs on the DEF, keeps one resistor for each straight wire and lumps its coupling at one end. On the
# core reset across the spine the two read 80 ps apart at SS, so the final figures come from OpenROAD's.
exec env EXTRACT_DEF=$final/$design_name.def EXTRACT_SPEF=$results/11_final.spef \
  openroad -exit -no_splash -threads 4 flow/top/extract_def.tcl > $results/11_extract.log 2>@1
read_spef $results/11_final.spef
report_corners extracted
report_tree extracted
report_area final
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $results/11_final.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/11_final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/11_final.txt
