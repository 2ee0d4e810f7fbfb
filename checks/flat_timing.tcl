# Flat timing across the partitions

source flow/partition/corners.tcl

set started [clock milliseconds]

# Stop the run on a finding
proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

# Give the time since the start
proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Read the run's settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_REPORTS FLAT_TOP FLAT_PARTITION FLAT_TOP_NETLIST FLAT_TOP_SPEF
    FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spefs $::env(FLAT_PARTITION_SPEFS)
set sdc constraints/$top/$mode.sdc
set tag "$mode $corner"

# Check every input before the long reads
# A SPEF older than its netlist belongs to an earlier layout, whose nets need not match.
if {[llength $partition_spefs] % 2} {
  fail "FLAT_PARTITION_SPEFS must pair each instance with a file"
}
set inputs [list $sdc $top_netlist $partition_netlist $top_spef]
foreach {instance spef} $partition_spefs {
  lappend inputs $spef
}
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    fail "$tag input $input is missing or empty"
  }
}
set levels [list $top_netlist $top_spef]
foreach {instance spef} $partition_spefs {
  lappend levels $partition_netlist $spef
}
foreach {netlist spef} $levels {
  if {[file mtime $spef] < [file mtime $netlist]} {
    fail "$tag parasitics $spef are older than the netlist $netlist"
  }
}
file mkdir $reports
puts "flat: $tag top $top_netlist with $top_spef"
puts "flat: $tag partition $partition_netlist"

# Read the corner's cells and the SRAMs
read_process $corner

# Link the top with the partition's netlist inside each copy
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top
set copies [lsort -dictionary [lmap cell [get_cells * -quiet -filter "ref_name == $partition"] { get_full_name $cell }]]
set given [lsort -dictionary [dict keys $partition_spefs]]
if {[llength $copies] == 0} {
  fail "$tag $top holds no copy of $partition"
}
if {$copies ne $given} {
  fail "$tag copies of $partition are {$copies}, but parasitics were given for {$given}"
}
set top_cells [get_cells * -filter "ref_name != $partition"]
puts "flat: $tag linked [llength $copies] copies of $partition, [llength $top_cells] top cells ([elapsed])"

# Count the drivers that still lack parasitics
proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> open] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "$::tag the annotation report was not understood: [string trim $text]"
  }
  list $open $partial
}

# Read one level's parasitics, which must take nearly all of its drivers
# A driver whose net has no wire gets no parasitics, so each level must reach 98% of its drivers rather than all.
proc read_level {spef path drivers} {
  lassign [unannotated] before
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  lassign [unannotated] after
  set taken [expr {$before - $after}]
  set share [expr {double($taken) / $drivers}]
  puts [format "flat: %s %s annotated %d of %d drivers (%.1f%%) from %s (%s)" $::tag \
    [expr {$path eq "" ? "top" : $path}] $taken $drivers [expr {100 * $share}] $spef [elapsed]]
  if {$share < 0.98} {
    fail "$::tag $spef annotates too few nets of [expr {$path eq "" ? "the top" : $path}]"
  }
}

# Count a level's drivers
proc count_drivers {cells} {
  llength [get_pins -quiet -of_objects $cells -filter "direction == output"]
}

# Read the parasitics of the top and of each copy
lassign [unannotated] all_drivers
read_level $top_spef "" [count_drivers $top_cells]
foreach {instance spef} $partition_spefs {
  read_level $spef $instance [count_drivers [get_cells $instance/*]]
}
lassign [unannotated] open partial
puts "flat: $tag $open of $all_drivers drivers unannotated, $partial in part"
if {$open + $partial > 0.001 * $all_drivers} {
  fail "$tag $open drivers have no parasitics and $partial have them in part"
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Derate the SRAMs as the partition's own constraints do
# The top's constraints have no SRAMs of their own to derate. The SRAM views are typical only, so their delays get
# twice the cells' derate.
set sram_masters [get_lib_cells [lmap macro $macro_masters { string cat */ $macro }]]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# Read the top's parasitics again after the port loads
# A load set after read_spef is timed wrongly until the parasitics are read again.
read_spef $top_spef
puts "flat: $tag constraints $sdc read, clocks propagated ([elapsed])"

# Print the clock's arrival at each copy's clock pin
foreach copy $copies {
  set pin [get_pins $copy/clk]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "$tag no clock arrives at $copy/clk"
  }
  puts [format "flat: %s clock at %s/clk late %.1f ps early %.1f ps" $tag $copy $late $early]
}

# Write a report and fail if it holds no path
proc write_report {file args} {
  report_checks {*}$args -digits 1 -fields {slew capacitance fanout} > $file
  set text [read [set channel [open $file]]]
  close $channel
  set paths [regexp -all -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $text]
  if {$paths == 0} {
    fail "$::tag report $file holds no path"
  }
  puts "flat: $::tag wrote $paths paths to $file"
}

# Find the worst slack of the paths that a search finds
proc worst_of {delay args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "$::tag no $delay path matches $args"
  }
  return $worst
}

# Report the design's worst paths
set prefix $reports/${mode}_$corner
write_report ${prefix}_setup.rpt -path_delay max -group_path_count 10
write_report ${prefix}_hold.rpt -path_delay min -group_path_count 10

# Report the paths between the top's registers and the partitions' registers
# The clock pin is left out, as no data path passes it.
set clock_pins [get_pins [lmap copy $copies { string cat $copy /clk }]]
set into_pins [get_pins [lmap copy $copies { string cat $copy /* }] -filter "direction == input"]
set into_pins [lmap pin $into_pins { if {$pin in $clock_pins} continue; set pin }]
set out_pins [get_pins [lmap copy $copies { string cat $copy /* }] -filter "direction == output"]
set top_registers {}
set partition_registers {}
foreach register [all_registers -edge_triggered] {
  if {[lsearch -exact $copies [lindex [split [get_full_name $register] /] 0]] >= 0} {
    lappend partition_registers $register
  } else {
    lappend top_registers $register
  }
}
puts "flat: $tag [llength $top_registers] top registers, [llength $partition_registers] in the partitions"
foreach {side search} [list \
    into [list -from $top_registers -through $into_pins -to $partition_registers] \
    out_of [list -from $partition_registers -through $out_pins -to $top_registers]] {
  write_report ${prefix}_${side}_setup.rpt {*}$search -path_delay max -group_path_count 5 -endpoint_path_count 1
  write_report ${prefix}_${side}_hold.rpt {*}$search -path_delay min -group_path_count 5 -endpoint_path_count 1
  puts [format "flat: %s %s partitions setup WNS %.1f ps hold WNS %.1f ps" $tag [string map {_ " "} $side] \
    [worst_of max {*}$search] [worst_of min {*}$search]]
}

# Report the worst paths between registers
# The port budgets count from the mean clock arrival of every register, the partitions' included, which lies later
# than the top's own, so the top's port paths read worse here than in the top's sign-off.
set registers [all_registers -edge_triggered]
set between [list -from $registers -to $registers]
write_report ${prefix}_between_setup.rpt {*}$between -path_delay max -group_path_count 5 -endpoint_path_count 1
puts [format "flat: %s between registers setup WNS %.1f ps hold WNS %.1f ps" $tag \
  [worst_of max {*}$between] [worst_of min {*}$between]]

# Sum up the mode and corner
set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
foreach figure $figures {
  if {![string is double -strict $figure] || abs($figure) > 1e20} {
    fail "$tag the design has no constrained path"
  }
}
puts [format "flat: %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" $tag {*}$figures]
puts "flat: $tag done in [elapsed]"
