# Timing model and abstract in a wrapper

source flow/handoff/corner.tcl
set process $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)
set abstract $::env(HANDOFF_LEF)
set netlist $::env(HANDOFF_NETLIST)
set work $::env(HANDOFF_WORK)
file mkdir $work
require_inputs $model $abstract $netlist
puts "handoff: $model and $abstract at $process"

# Read the kit's cells for the port drivers, the abstract and the model
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform_dir/lef/$lef
}
read_lef $abstract
read_corner $process
read_liberty $model

# Compare the pins of the abstract and the model
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  fail "$abstract has no macro $design_name"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set cell [get_lib_cells -quiet */$design_name]
if {[llength $cell] != 1} {
  fail "$model holds no single cell $design_name"
}
set lib_pins {}
foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
  dict set lib_pins [get_property $pin name] [get_property $pin direction]
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $lib_pins $name]} {
    fail "pin $name of $abstract is missing from $model"
  }
  if {[dict get $lef_pins $name] ne [dict get $lib_pins $name]} {
    fail "pin $name is [dict get $lef_pins $name] in $abstract and [dict get $lib_pins $name] in $model"
  }
}
foreach name [dict keys $lib_pins] {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name of $model is missing from $abstract"
  }
}
puts "handoff: [dict size $lef_pins] signal pins agree in $abstract and $model"

# Wrap the level as one cell with the netlist's ports
set input [open $netlist]
set text [read $input]
close $input
set start [string first "module $design_name (" $text]
set header [string first ");" $text $start]
set finish [string first "endmodule" $text $header]
if {$start < 0 || $header < 0 || $finish < 0} {
  fail "$netlist has no module $design_name"
}
set names [regsub -all {\s+} [string range $text [string first ( $text $start]+1 $header-1] {}]
set body [string range $text $header $finish]
set wrapper $work/${design_name}_wrapper.v
set output [open $wrapper w]
puts $output "module ${design_name}_wrapper ([join [split $names ,] {, }]);"
foreach {line kind range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $body] {
  puts $output "  $kind $range $name;"
}
puts $output "  $design_name u_block ([join [lmap name [split $names ,] { string cat . $name ( $name ) }] {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design ${design_name}_wrapper
puts "handoff: [llength [get_ports *]] ports of $netlist linked to $design_name in $wrapper"

# Stop here when the level's own port timing is not given
if {$::env(HANDOFF_REPORT) eq ""} {
  puts "handoff: PASS $model and $abstract at $process"
  exit 0
}
set flat $::env(HANDOFF_FLAT_SDC)
set reference $::env(HANDOFF_REPORT)
set clock_name $::env(HANDOFF_CLOCK)
require_inputs $flat $reference

# Read the reference registers' arrivals and the level's own port slacks
set arrivals {}
set expected {}
set input [open $reference]
foreach line [split [read $input] "\n"] {
  switch [lindex $line 0] {
    arrival {
      lassign $line kind pin clock early late
      dict set arrivals $pin $clock [list $early $late]
    }
    port {
      lassign $line kind name direction setup hold setup_bare hold_bare
      dict set expected $name [list $direction $setup_bare $hold_bare]
    }
  }
}
close $input
if {![dict size $expected]} {
  fail "$reference records no port"
}

# Count each budget from the clock at the wrapper's port
# The level's budgets count from a reference register inside it, which the model does not hold. Its arrival is
# added to input delays and taken off output delays: the late one where the reference launches, the early one where
# it captures.
set adjusted $work/[file rootname [file tail $flat]]_wrapper.sdc
set input [open $flat]
set constraints [string map [list "\\\n" " "] [read $input]]
close $input
set output [open $adjusted w]
set moved 0
set unbound {}
foreach line [split $constraints "\n"] {
  if {[string match "set_max_delay -ignore_clock_latency*" $line] && [regexp {\-from (.*)$} $line -> from]} {
    set from [lindex [split [string map {" -to " "\x01"} $from] "\x01"] 0]
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend unbound $name
    }
  }
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> direction delay clock side middle pin rest]} {
    if {![dict exists $arrivals $pin $clock]} {
      fail "no arrival recorded for $pin of $clock"
    }
    lassign [dict get $arrivals $pin $clock] early late
    set launches [expr {($direction eq "input") == ($side eq "max")}]
    set arrival [expr {$launches ? $late : $early}]
    set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s %s%s" $direction $delay $clock $side $middle $rest]
    incr moved
  }
  puts $output $line
}
close $output
puts "handoff: $moved port delays counted from the wrapper's clock in $adjusted"

# Time the wrapper
read_constraints $adjusted
set period [get_property [get_clocks $clock_name] period]
set tolerance [expr {0.01 * $period}]
puts [format "handoff: wrapper setup WNS %.1f ps, hold WNS %.1f ps; ports must agree within %.1f ps" \
  [worst_slack -max] [worst_slack -min] $tolerance]

# Bound the model's optimism where the level asks for it
set optimism [expr {[info exists ::env(HANDOFF_OPTIMISM)] ? $::env(HANDOFF_OPTIMISM) : ""}]
if {$optimism ne ""} {
  if {![string is double -strict $optimism] || $optimism < 0} {
    fail "HANDOFF_OPTIMISM is $optimism, not a time in ps"
  }
  puts [format "handoff: no port may read more than %.2f ps more slack in the model" $optimism]
}

# Compare every port's slack with the level's own
# A clock port's slack is that of the worst path that the clock times, and a bound that ignores clock latency
# (the resets' own) is one that the model counts from its clock pin, so neither port is compared.
set skipped {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set skipped [get_full_name $source] "a clock source"
  }
}
foreach name $unbound {
  dict set skipped $name "bounded without clock latency"
}
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}
set compared 0
set untimed 0
set misses 0
set worst {setup {0.0 -} hold {0.0 -}}
set hopeful {setup {0.0 -} hold {0.0 -}}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $expected $name]} {
    fail "port $name of the wrapper is not a port of $netlist"
  }
  lassign [dict get $expected $name] direction setup_level hold_level
  set setup_model [get_property $port slack_max]
  set hold_model [get_property $port slack_min]
  if {[dict exists $skipped $name]} {
    puts [format "handoff: %s not compared, %s: setup %s ps in the model against %s ps in the level" $name \
      [dict get $skipped $name] $setup_model $setup_level]
    continue
  }
  foreach check {setup hold} level [list $setup_level $hold_level] found [list $setup_model $hold_model] {
    set timed_level [timed $level]
    set timed_model [timed $found]
    if {!$timed_level && !$timed_model} {
      incr untimed
      continue
    }
    if {$timed_level != $timed_model} {
      puts "handoff: FAIL $check of $name is $level ps in the level and $found ps in the model"
      incr misses
      continue
    }
    incr compared
    set difference [expr {$found - $level}]
    if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $difference $name]
    }
    if {$difference > [lindex [dict get $hopeful $check] 0]} {
      dict set hopeful $check [list $difference $name]
    }
    if {abs($difference) > $tolerance} {
      puts [format "handoff: FAIL %s of %s is %.1f ps in the model against %.1f ps in the level" $check $name \
        $found $level]
      incr misses
    } elseif {$optimism ne "" && $difference > $optimism} {
      puts [format "handoff: FAIL %s of %s is %.2f ps in the model, %.2f ps more than in the level" $check $name \
        $found $difference]
      incr misses
    }
  }
}
foreach port [get_ports *] {
  dict unset expected [get_full_name $port]
}
foreach name [dict keys $expected] {
  puts "handoff: FAIL port $name of $netlist is missing from the wrapper"
  incr misses
}
foreach check {setup hold} {
  lassign [dict get $worst $check] difference name
  puts [format "handoff: %s largest %s difference %+.1f ps at %s" $process $check $difference $name]
  lassign [dict get $hopeful $check] difference name
  puts [format "handoff: %s most optimistic %s %+.2f ps at %s" $process $check $difference $name]
}
puts "handoff: $compared port checks compared, $untimed untimed in both"
if {$misses} {
  fail "$misses port checks of $model disagree with the level"
}
puts "handoff: PASS $model at $process"
