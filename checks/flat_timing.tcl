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
foreach name {FLAT_MODE FLAT_CORNER FLAT_REPORTS FLAT_TOP FLAT_PARTITION FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF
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
set sdc $::env(FLAT_SDC)
set tag "$mode $corner"
set prefix $reports/${mode}_$corner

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

# List the drivers that lack parasitics, as {open names partial names}
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count part]} {
      set section [expr {$part eq "" ? "open" : "partial"}]
      dict set counts $section $count
      dict set found $section {}
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend found $section $name
    } elseif {[string trim $line] ne ""} {
      fail "$::tag the annotation report has a line that was not understood: $line"
    }
  }
  foreach section {open partial} {
    if {![dict exists $counts $section] || [llength [dict get $found $section]] != [dict get $counts $section]} {
      fail "$::tag the annotation report lists other than the $section drivers that it counts"
    }
  }
  return $found
}

# Count the loads on a driver's net across the hierarchy
proc load_count {name} {
  if {[string first / $name] < 0} {
    set driver [get_ports -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
  }
  if {[llength $driver] != 1} {
    fail "$::tag the unannotated driver $name was not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  with_output_to_variable text { report_net $net }
  if {![regexp {Number of loads: (\d+)} $text -> loads]} {
    fail "$::tag the net report of $name was not understood: [string trim $text]"
  }
  return $loads
}

# Name the level that holds a driver, a copy or the top
proc level_of {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::copies ? $first : "top"}
}

# Count names by level, the top first, leaving out levels without any
proc by_level {names} {
  set levels [lmap name $names { level_of $name }]
  set counts {}
  foreach level [concat top $::copies] {
    set count [llength [lsearch -all -exact $levels $level]]
    if {$count > 0} {
      lappend counts "$level $count"
    }
  }
  join $counts ", "
}

# Read one level's parasitics
proc read_level {spef path} {
  lassign [unannotated] before
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  lassign [unannotated] after
  puts [format "flat: %s %s took parasitics for %d drivers from %s (%s)" $::tag \
    [expr {$path eq "" ? "top" : $path}] [expr {$before - $after}] $spef [elapsed]]
}

# Read the parasitics of the top and of each copy
lassign [unannotated] all_drivers
read_level $top_spef ""
foreach {instance spef} $partition_spefs {
  read_level $spef $instance
}

# Require parasitics on every driver that has a load
# A driver whose net has no load gets no wire from the router and so no net in the SPEF: an input port that the
# logic never reads, an SRAM output left unused, a tie cell or a buffer left without a load. These are left out by
# their load count, and every other driver without parasitics fails the run.
set unannotated [unannotated_drivers]
set loadless {}
set loaded {}
foreach name [dict get $unannotated open] {
  if {[load_count $name] == 0} {
    lappend loadless $name
  } else {
    lappend loaded $name
  }
}
set partial [dict get $unannotated partial]
set channel [open ${prefix}_unannotated.txt w]
foreach {kind names} [list "no load" $loadless "with a load" $loaded "in part" $partial] {
  foreach name $names {
    puts $channel "$kind $name"
  }
}
close $channel
puts "flat: $tag [expr {[llength $loadless] + [llength $loaded]}] of $all_drivers drivers unannotated,\
  [llength $loadless] of them without a load ([by_level $loadless]), [llength $partial] in part"
if {[llength $loaded] > 0} {
  fail "$tag [llength $loaded] drivers with a load have no parasitics ([by_level $loaded]), such as\
    [join [lrange $loaded 0 4] {, }]; see ${prefix}_unannotated.txt"
}
if {[llength $partial] > 0} {
  fail "$tag [llength $partial] drivers have parasitics in part ([by_level $partial]), such as\
    [join [lrange $partial 0 4] {, }]; see ${prefix}_unannotated.txt"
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

# Print the mean clock arrival of the top's registers and of every register
# The port budgets count from the register nearest the mean of every register, the partitions' included, while the
# top's own flow counts them from the mean of the top's registers. Each register counts midway between its early and
# late arrival, as the budgets do.
set sums [dict create top {0.0 0} every {0.0 0}]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    continue
  }
  set groups [expr {[level_of [get_full_name $pin]] eq "top" ? {top every} : {every}}]
  foreach group $groups {
    lassign [dict get $sums $group] sum count
    dict set sums $group [list [expr {$sum + ($late + $early) / 2}] [incr count]]
  }
}
dict for {group total} $sums {
  lassign $total sum count
  if {$count == 0} {
    fail "$tag no clock arrives at the $group registers"
  }
  dict set means $group [expr {$sum / $count}]
}
puts [format "flat: %s clock mean at the top's registers %.1f ps, at every register %.1f ps" $tag \
  [dict get $means top] [dict get $means every]]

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

# Find the worst of the paths that a search finds
proc worst_path {delay args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "$::tag no $delay path matches $args"
  }
  return $worst
}

# Find the worst slack of the paths that a search finds
proc worst_of {delay args} {
  get_property [worst_path $delay {*}$args] slack
}

# Report the design's worst paths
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
write_report ${prefix}_between_hold.rpt {*}$between -path_delay min -group_path_count 5 -endpoint_path_count 1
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

# Judge the mode and corner on the design's worst setup and hold slack
# Every report and figure is written first, so that a failing run still shows them all.
set failed 0
foreach {check delay figure} [list setup max [lindex $figures 0] hold min [lindex $figures 2]] {
  if {$figure < 0} {
    set path [worst_path $delay]
    puts [format "flat: FAIL %s %s WNS %.1f ps, worst path from %s to %s" $tag $check $figure \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set failed 1
  }
}

# Record the worst setup and hold slack through each pin of each copy, for the comparison with the partition's views
# This comes after the verdict, since the top's port budgets are taken off first.
# A pin's slack is the worst over the cells that its net reaches on the far side: the copy's cells behind an input,
# the top's behind an output. Every path through the pin passes one of them, and no other path reaches them.
proc far_side_slacks {pin} {
  set name [get_full_name $pin]
  set copy [lindex [split $name /] 0]
  if {[get_property $pin direction] eq "input"} {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects $pin]
  }
  if {[llength $nets] == 0} {
    fail "$::tag no net meets $name"
  }
  set worst {max {} min {}}
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      set inside [string equal -length [string length $copy/] $copy/ [get_full_name $load]]
      if {$inside != ([get_property $pin direction] eq "input")} {
        continue
      }
      foreach side {max min} {
        foreach edge {rise fall} {
          set slack [get_property $load slack_${side}_$edge]
          if {[string is double -strict $slack] && abs($slack) < 1e20 &&
              ([dict get $worst $side] eq "" || $slack < [dict get $worst $side])} {
            dict set worst $side $slack
          }
        }
      }
    }
  }
  lmap side {max min} { expr {[dict get $worst $side] eq "" ? "untimed" : [format %.3f [dict get $worst $side]]} }
}
source checks/port_budgets.tcl
drop_port_budgets $tag ${prefix}_unbudgeted.sdc
set channel [open ${prefix}_pins.txt w]
set recorded 0
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {$pin in $clock_pins} {
      continue
    }
    puts $channel [list [get_full_name $pin] [get_property $pin direction] {*}[far_side_slacks $pin]]
    incr recorded
  }
}
close $channel
puts "flat: $tag slack through $recorded pins of the copies in ${prefix}_pins.txt"

puts "flat: $tag done in [elapsed], [expr {$failed ? "failed" : "passed"}]"
exit $failed
