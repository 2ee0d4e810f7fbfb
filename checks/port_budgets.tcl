# Port budgets taken off for the comparison of the partition's views with the flat design

# Take every input and output delay off the top's own ports, and fail if the constraints still hold one
# The flat design counts the top's port budgets from another reference register than the top's sign-off does, so a
# path through a partition pin that begins or ends at a top port differs by the reference, not by the view. Without
# the budgets, both sessions time the same paths through each pin: those between registers, and those under a path
# delay, such as the reset's, which both sessions read alike.
proc drop_port_budgets {tag written} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  write_sdc $written
  set channel [open $written]
  set left [regexp -all -line {^set_(input|output)_delay } [read $channel]]
  close $channel
  if {$left > 0} {
    fail "$tag $left port delays are still set once the port budgets are taken off, see $written"
  }
}
