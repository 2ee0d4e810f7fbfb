# Parasitics on the netlist

source flow/handoff/corner.tcl
set process $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
require_inputs $netlist $spef

# Read the corner's cells and the netlist, then the parasitics
read_corner $process
read_verilog $netlist
link_design $design_name
set channel [open $spef]
set header [read $channel 4096]
close $channel
if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> named] || $named ne $design_name} {
  fail "$spef describes no design $design_name"
}
read_spef $spef
puts "handoff: $spef read on $netlist at $process"

# Find every driver without parasitics whose net reaches a load
# An unread input port and a tie cell left without a load drive nothing, and the extraction has no wire for them.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "the annotation report has no counts"
}
set loose 0
set missing {}
set listed [lrange [split [string range $text [string first "unannotated drivers." $text] end] "\n"] 1 end]
foreach line $listed {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    break
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "the annotation report names $name, which the netlist lacks"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr loose
  }
}
puts "handoff: $unannotated drivers without parasitics, $loose of them without a load; $partial in part"
foreach name [lrange $missing 0 9] {
  puts "handoff: FAIL $name drives a load but has no parasitics in $spef"
}
if {[llength $missing] || $partial} {
  fail "$spef leaves [llength $missing] loaded nets and $partial drivers in part without parasitics"
}
puts "handoff: PASS $spef annotates every loaded net of $netlist"
