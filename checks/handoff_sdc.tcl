# Constraints of one mode, read alone

source flow/handoff/corner.tcl
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set figures $::env(HANDOFF_FIGURES)
set alone [expr {$::env(HANDOFF_SDC_ALONE) == 1}]
require_inputs $netlist $spef $sdc

# Refuse a file that leans on another
if {$alone} {
  set input [open $sdc]
  set text [read $input]
  close $input
  foreach command {source at_mean_arrival mean_clock_arrival} {
    if {[regexp -line "^\\s*(set \\S+ \\\[)?$command\\M" $text]} {
      fail "$sdc calls $command, so it cannot be read alone"
    }
  }
}

# Read the netlist with its parasitics at every corner
# Each port budget then counts from the same reference register as in the written file, which was chosen with all
# three corners loaded.
set processes {SS TT FF}
define_corners {*}$processes
foreach process $processes {
  read_corner $process $process
}
read_verilog $netlist
link_design $design_name
read_spef $spef

# Read the constraints, each query matching something
# The project's own mode files count port budgets from the built tree; the written file names its reference
# registers and propagates the clocks itself.
if {!$alone} {
  set ::clock_tree_built 1
}
if {[catch {read_constraints $sdc} message]} {
  fail "$sdc does not read: $message"
}
if {!$alone} {
  set_propagated_clock [all_clocks]
}
set found {}
set names {}
foreach process $processes {
  lappend found [worst_slack -max -corner $process] [total_negative_slack -max -corner $process] \
    [worst_slack -min -corner $process] [total_negative_slack -min -corner $process]
  lappend names "$process setup WNS" "$process setup TNS" "$process hold WNS" "$process hold TNS"
  puts [format "handoff: %s at %s setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps" $sdc $process \
    {*}[lrange $found end-3 end]]
}
set timed {setup 0 hold 0}
foreach port [get_ports *] {
  foreach check {setup hold} property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict incr timed $check
    }
  }
}
lappend found [llength [all_clocks]] [dict get $timed setup] [dict get $timed hold]
lappend names clocks "ports timed for setup" "ports timed for hold"
puts [format "handoff: %s has %d clocks, %d ports timed for setup and %d for hold" $sdc {*}[lrange $found end-2 end]]

# Compare with the figures of the project's own mode files
if {$alone} {
  require_inputs $figures
  set input [open $figures]
  set expected [read $input]
  close $input
  foreach name $names want $expected got $found {
    if {abs($got - $want) > 0.05} {
      fail "$name is $got with $sdc and $want with the project's own constraints"
    }
  }
  puts "handoff: PASS $sdc reads alone and times as the project's own constraints do"
} else {
  set output [open $figures w]
  puts $output $found
  close $output
}
