# Partition view's inputs as the top reads them

source flow/partition/corners.tcl
source flow/partition/view_inputs.tcl
set process $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set work $views/characterization
set view $work/${design_name}_${process}_slews.lib
set wrapper $work/${design_name}_wrapper.v
foreach input [list $view $wrapper $views/func.sdc] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "$input is missing or empty"
  }
}

# Read the view in its wrapper with the view's constraints
read_process $process
read_liberty $view
read_verilog $wrapper
link_design ${design_name}_wrapper
read_constraints $views/func.sdc
puts "views: $view at $process in $wrapper"

# Record what the budgeted driver costs each input on its lumped pin load
set record [open $work/${design_name}_${process}_drivers.txt w]
record_driver_effect $record constraints/book_partition/ports.sdc
close $record
puts "views: wrote $work/${design_name}_${process}_drivers.txt"
