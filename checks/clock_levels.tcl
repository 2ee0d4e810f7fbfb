# Clock insertion and skew by level

source flow/partition/corners.tcl

set started [clock milliseconds]

# Stop the run on a finding
proc fail {message} {
  puts "clock: FAIL $message"
  exit 1
}

# Give the time since the start
proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Read the run's settings
foreach name {CLOCK_CORNER CLOCK_TOP CLOCK_PARTITION CLOCK_TOP_NETLIST CLOCK_TOP_SPEF CLOCK_PARTITION_NETLIST
    CLOCK_PARTITION_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set top $::env(CLOCK_TOP)
set partition $::env(CLOCK_PARTITION)
set top_netlist $::env(CLOCK_TOP_NETLIST)
set top_spef $::env(CLOCK_TOP_SPEF)
set partition_netlist $::env(CLOCK_PARTITION_NETLIST)
set partition_spef $::env(CLOCK_PARTITION_SPEF)
set sdc constraints/$top/func.sdc

# Check every input before the long reads
# A SPEF older than its netlist belongs to an earlier layout, whose nets need not match.
foreach input [list $sdc $top_netlist $top_spef $partition_netlist $partition_spef] {
  if {![file isfile $input] || [file size $input] == 0} {
    fail "$corner input $input is missing or empty"
  }
}
foreach {netlist spef} [list $top_netlist $top_spef $partition_netlist $partition_spef] {
  if {[file mtime $spef] < [file mtime $netlist]} {
    fail "$corner parasitics $spef are older than the netlist $netlist"
  }
}
puts "clock: $corner top $top_netlist with $top_spef"
puts "clock: $corner partition $partition_netlist with $partition_spef"

# Link the top with the partition's netlist in every copy
read_process $corner
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top
set copies [lsort -dictionary [lmap cell [get_cells * -quiet -filter "ref_name == $partition"] { get_full_name $cell }]]
if {[llength $copies] == 0} {
  fail "$corner $top holds no copy of $partition"
}
puts "clock: $corner linked [llength $copies] copies of $partition ([elapsed])"

# Count the drivers that still lack parasitics
proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> open] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "$::corner the annotation report was not understood: [string trim $text]"
  }
  expr {$open + $partial}
}

# Read the constraints of the functional mode with the tree built
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Read the parasitics of the top and of each copy
# A driver whose net has no wire gets no parasitics, so at most 0.1% of the drivers may stay without.
set drivers [unannotated]
read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $partition_spef
}
set open [unannotated]
puts "clock: $corner $open of $drivers drivers without parasitics ([elapsed])"
if {$open > 0.001 * $drivers} {
  fail "$corner $open of $drivers drivers have no parasitics or only part of them"
}

# Read a pin's early and late arrival of the rising clock
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    fail "$::corner no clock arrives at [get_full_name $pin]"
  }
  list $early $late
}

# Midway between early and late, as the port budgets count a register's clock
proc midway {pin} {
  lassign [arrival $pin] early late
  expr {($early + $late) / 2}
}

# Count, mean, earliest and latest of a list of times
proc spread {times} {
  if {[llength $times] == 0} {
    fail "$::corner an empty group of clock pins"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high
}

# Print a group's insertion and its spread
proc report_group {name times} {
  lassign [spread $times] count mean low high
  puts [format "clock: %s %s %d pins, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" $::corner $name $count $mean \
    $low $high [expr {$high - $low}]]
  return $mean
}

# Find the clock pins of a clock's flip-flops
# Clock gates and the SRAMs are no sinks of the tree and are left out, as the port budgets leave them out.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match {*DF*} [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Tell which copy holds a pin, or none for the top's own
proc copy_of {pin} {
  set head [lindex [split [get_full_name $pin] /] 0]
  expr {$head in $::copies ? $head : ""}
}

# Trunk
set clock_port [get_ports clk]
lassign [arrival $clock_port] early late
puts [format "clock: %s trunk port clk early %.1f late %.1f ps" $corner $early $late]
set north [lindex [lsort -dictionary [lmap cell [get_cells clock_north_*] { get_full_name $cell }]] end]
set south [lindex [lsort -dictionary [lmap cell [get_cells clock_south_*] { get_full_name $cell }]] end]
foreach {name pin} [list root clock_root/A split clock_split/A "north tap" $north/Y "south tap" $south/Y] {
  lassign [arrival [get_pins $pin]] early late
  puts [format "clock: %s trunk %s %s early %.1f late %.1f ps" $corner $name $pin $early $late]
}

# Sort the core clock's flops by level and copy
set top_times {}
set copy_times {}
foreach pin [flop_clock_pins clk] {
  set copy [copy_of $pin]
  if {$copy eq ""} {
    lappend top_times [midway $pin]
  } else {
    dict lappend copy_times $copy [midway $pin]
  }
}
puts "clock: $corner sorted the core clock's flops ([elapsed])"
report_group "top registers" $top_times

# Find the top's registers on port paths of the core clock, by interface
# Scan, the test controls, the resets and the ring's ports are left out, as the flow's balance leaves them out.
proc interface_registers {prefix} {
  set inputs [get_ports -quiet ${prefix}_* -filter "direction == input"]
  set outputs [get_ports -quiet ${prefix}_* -filter "direction == output"]
  set registers {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet "[string map {\\ \\\\} $name]/CLK"]
    if {[llength $pin] == 1 && [string match {*DF*} [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set port_times {}
foreach prefix {img trd evt} {
  set pins [interface_registers $prefix]
  report_group "port registers ${prefix}_" [lmap pin $pins { midway $pin }]
  foreach pin $pins {
    dict set port_times [get_full_name $pin] [midway $pin]
  }
}
set port_mean [report_group "port registers" [dict values $port_times]]

# Each copy's pin, its own tree from the pin, and its registers against the port registers
# Copy p stands in row p/2 from the north.
set pin_times {}
set tree_times {}
set row_times {}
foreach copy $copies {
  regexp {(\d+)$} $copy -> index
  set row [expr {$index / 2}]
  set pin [get_pins $copy/clk]
  lassign [arrival $pin] early late
  set at [expr {($early + $late) / 2}]
  lappend pin_times $at
  set times [dict get $copy_times $copy]
  lassign [spread $times] count mean low high
  puts [format "clock: %s %s row %d pin early %.1f late %.1f ps, %d registers %.1f to %.1f ps from the pin, mean %.1f, spread %.1f ps" \
    $corner $copy $row $early $late $count [expr {$low - $at}] [expr {$high - $at}] [expr {$mean - $at}] [expr {$high - $low}]]
  lappend tree_times {*}[lmap time $times { expr {$time - $at} }]
  dict lappend row_times $row {*}$times
}
report_group "partition pins" $pin_times
report_group "partition trees from their pins" $tree_times
dict for {row times} $row_times {
  set mean [lindex [spread $times] 1]
  puts [format "clock: %s partition row %d registers mean %.1f ps, %+.1f ps from the port registers' mean" \
    $corner $row $mean [expr {$mean - $port_mean}]]
}

# Every flop of the core clock, and the ring clock's
report_group "core clock registers" [concat $top_times {*}[dict values $copy_times]]
report_group "ring_clk registers" [lmap pin [flop_clock_pins ring_clk] { midway $pin }]
puts "clock: $corner done in [elapsed]"
