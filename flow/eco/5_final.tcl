# ECO fill and final layout

source flow/top/open_top.tcl
source flow/eco/eco_cells.tcl
open_corners $results/4_repair.odb
set final $results/final
file mkdir $final

# Fill the gaps that the patch left, in every Vt, under names of their own
set fills {}
foreach vt {L R SL} {
  foreach cell $fill_cells {
    lappend fills [regsub {_L$} $cell _$vt]
  }
}
filler_placement -prefix ECO_FILLER_ $fills
global_connect
check_placement
check_output_buffers $output_buffer_reach
check_supply_pins

# Fail on a signal net with pins and no wire
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    puts "final: [$net getName] has no wire"
    incr open_nets
  }
}
if {$open_nets} {
  error "final: $open_nets nets have no wire"
}

# Save under the names of the top's final stage, so that the top's own checks read the ECO'd top unchanged
save_stage 11_final
write_def $final/$design_name.def
write_verilog -remove_cells [concat $tap_master $fills] $final/$design_name.v
puts "final: wrote $final/$design_name.def"

# Time the layout as sign-off extracts it
time_with_tree
exec env EXTRACT_DEF=$final/$design_name.def EXTRACT_SPEF=$results/11_final.spef \
  openroad -exit -no_splash -threads 4 flow/top/extract_def.tcl > $results/5_extract.log 2>@1
read_spef $results/11_final.spef
report_corners extracted
report_area final
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $results/5_final.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/5_final.txt
