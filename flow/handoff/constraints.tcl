# Constraints of one mode as a single file

source flow/handoff/corner.tcl
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)

# Load every corner
# Each port budget then counts from the register nearest the mean clock arrival at all three.
set processes {SS TT FF}
define_corners {*}$processes
foreach process $processes {
  read_corner $process $process
}
open_routed $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)

# Read the mode as sign-off does, with the tree built
set ::clock_tree_built 1
read_constraints constraints/$design_name/$mode.sdc
set_propagated_clock [all_clocks]
foreach process $processes {
  puts [format "handoff: %s %s at %s setup WNS %.1f ps, hold WNS %.1f ps" $design_name $mode $process \
    [worst_slack -max -corner $process] [worst_slack -min -corner $process]]
}

# Write the constraints as they apply to the flat netlist
write_sdc -map_hpins -digits 4 $sdc
puts "handoff: wrote $sdc"
