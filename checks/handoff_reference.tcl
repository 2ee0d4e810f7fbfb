# Port timing of a routed level

source flow/handoff/corner.tcl
set process $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set flat $::env(HANDOFF_FLAT_SDC)
set report $::env(HANDOFF_REPORT)
require_inputs $netlist $spef $sdc

# Time the routed level from its netlist and parasitics, as sign-off does
read_corner $process
read_verilog $netlist
link_design $design_name
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
puts [format "handoff: %s %s from %s, setup WNS %.1f ps, hold WNS %.1f ps" $design_name $process $netlist \
  [worst_slack -max] [worst_slack -min]]

# Write the constraints flat, each port budget with its reference register
write_sdc -map_hpins -digits 4 $flat

# Record each reference register's clock arrival, early and late
set output [open $report w]
set input [open $flat]
set references {}
foreach line [split [read $input] "\n"] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $pin $clock 1
  }
}
close $input
dict for {pin clocks} $references {
  foreach clock [dict keys $clocks] {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      fail "no rising arrival of $clock at $pin"
    }
    puts $output [list arrival $pin $clock $early $late]
    puts "handoff: reference $pin of $clock, arrival $early to $late ps"
  }
}

# Record each port's slack, first as sign-off counts it, then without the credit for the clock path that the
# launching register shares with the reference register, which a model of the level cannot know
set slacks {}
foreach port [get_ports *] {
  dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}
set ::sta_crpr_enabled 0
set credit 0.0
foreach port [get_ports *] {
  set name [get_full_name $port]
  lassign [dict get $slacks $name] setup hold
  set setup_bare [get_property $port slack_max]
  set hold_bare [get_property $port slack_min]
  if {[string is double -strict $setup] && [string is double -strict $setup_bare] && $setup ne "INF"} {
    set credit [expr {max($credit, $setup - $setup_bare)}]
  }
  puts $output [list port $name [get_property $port direction] $setup $hold $setup_bare $hold_bare]
}
close $output
puts [format "handoff: %d ports recorded in %s, shared clock path worth up to %.1f ps of setup" \
  [llength [dict keys $slacks]] $report $credit]
