# Partition timing view of one corner

source flow/partition/corners.tcl
set process $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set source $::env(VIEW_SOURCE)

# Read one corner alone
# With several corners loaded, the fast view would take the slow clock to output and hide hold misses at the top.
read_process $process
read_db $source
puts "views: $process corner of $source"

# Copy the functional constraints without the port drivers
# The model would otherwise count the clock port's driving cell into every arc.
set sdc_dir constraints/book_partition
foreach name {func ports} {
  set input [open $sdc_dir/$name.sdc]
  set kept {}
  foreach line [split [read $input] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      continue
    }
    lappend kept [string map [list "source $sdc_dir/ports.sdc" "source $views/ports.sdc"] $line]
  }
  close $input
  set output [open $views/$name.sdc w]
  puts $output [join $kept "\n"]
  close $output
}

# Tell a built tree by a clock port that reaches no register directly, and a routed layout by its clock wire
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set routed [expr {[$clock_net getWire] ne "NULL"}]
set direct 0
foreach iterm [$clock_net getITerms] {
  if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    incr direct
  }
}
set tree [expr {$direct == 0}]

# Time the layout, extracted once routed, with the budgets from the tree's mean arrival
read_constraints $views/func.sdc
source $platform_dir/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
  write_spef $views/${design_name}_$process.spef
  read_spef $views/${design_name}_$process.spef
  set wires extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set wires estimated
}
if {$tree} {
  set ::clock_tree_built 1
  read_constraints $views/func.sdc
  set_propagated_clock [all_clocks]
}
puts [format "views: %s wires, tree %s, setup WNS %.1f ps, hold WNS %.1f ps" $wires [expr {$tree ? "built" : "ideal"}] \
  [worst_slack -max] [worst_slack -min]]

# Write the view as the model writer makes it
set work $views/characterization
file mkdir $work
set raw $work/${design_name}_${process}_raw.lib
write_timing_model -library_name ${design_name}_$process -cell_name $design_name $raw
puts "views: wrote $raw"

# Record each data input's slack over the port slews of the view's checks
# The writer takes the growth of the late checks with the port slew from the early timing. Behind a long, resistive
# input wire that is half of what the layout's own late timing gives, so the setup checks read up to 13 ps short at
# a 160 ps slew. The layout's own slacks replace it.
source flow/partition/view_inputs.tcl
set record [open $work/${design_name}_${process}_inputs.txt w]
foreach slew $characterized_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  record_slacks $record slack $slew
}
puts "views: input slacks at port slews of $characterized_slews ps"

# Record what the budgeted driver costs each input on its routed wire
# The view holds an input's wire as a load at its pin. Timed into that load, the top's driver came 14 to 18 ps
# later at SS than on the routed wire, whose resistance hides most of the load from it, and hold read up to 10 ps
# optimistic. The read-back of the view in its wrapper gives the same cost on the lumped load, and the checks are
# moved by the difference.
record_driver_effect $record $sdc_dir/ports.sdc
close $record

# Write a wrapper that holds the view as one cell, for the read-back of the inputs
set buses {}
set directions {}
set singles {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set singles $name $direction
  }
}
set ports {}
set declarations {}
dict for {base bits} $buses {
  lappend ports $base
  lappend declarations "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
}
dict for {name direction} $singles {
  lappend ports $name
  lappend declarations "  $direction $name;"
}
set output [open $work/${design_name}_wrapper.v w]
puts $output "module ${design_name}_wrapper ([join $ports {, }]);"
puts $output [join $declarations "\n"]
puts $output "  $design_name u_block ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
puts $output "endmodule"
close $output
puts "views: wrapper of [llength $ports] ports in $work/${design_name}_wrapper.v"
