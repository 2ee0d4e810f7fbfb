# Timing model of a routed level at one corner

source flow/handoff/corner.tcl
set process $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set lib $::env(HANDOFF_LIB)

# Read one corner alone
# With several corners loaded, the fast model would take the slow clock to output.
read_corner $process
open_routed $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)
puts "handoff: $design_name at $process from $::env(HANDOFF_DB)"

# Copy the functional constraints without the port drivers
# The model would otherwise count the clock port's driving cell into every arc.
set sources constraints/$design_name
set copies $work/${design_name}_model_sdc
file mkdir $copies
foreach path [glob $sources/*.sdc] {
  set input [open $path]
  set kept {}
  foreach line [split [read $input] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      continue
    }
    lappend kept [string map [list "source $sources/" "source $copies/"] $line]
  }
  close $input
  set output [open $copies/[file tail $path] w]
  puts $output [join $kept "\n"]
  close $output
}

# Time the routed layout with its tree, the port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $copies/func.sdc
set_propagated_clock [all_clocks]
puts [format "handoff: %s %s setup WNS %.1f ps, hold WNS %.1f ps without port drivers" $design_name $process \
  [worst_slack -max] [worst_slack -min]]

# Write the model
write_timing_model -library_name ${design_name}_$process -cell_name $design_name $lib
puts "handoff: wrote $lib"
