# Top repair on the routed layout

source flow/top/open_top.tcl
source tools/layout_hooks.tcl
source flow/top/clock_trunk.tcl
open_corners $results/10_detail_route.odb
set block [ord::get_db_block]
time_with_tree

# Start the core inputs' hold 10 ps earlier in this stage
# Sign-off's timing read one input path into a port register 5.6 ps shorter at FF than this stage did, and the path
# missed hold by 1.5 ps. The margin is added here alone, so that the clock tree and the routes before this stage,
# and with them the port registers' clock arrivals, stay as they were.
set_input_delay {*}$::core_outside -min -10 [get_ports {img_valid img_data* trd_valid trd_data* evt_ready}]

# Extract the routes as sign-off does and time them
# The router's own extraction reads the long spine wires faster than OpenROAD's, which sign-off runs, so each round
# writes the DEF and times the SPEF that OpenROAD makes of it.
proc time_as_signed_off {round} {
  global results design_name
  write_def $results/10_route_repair.def
  exec env EXTRACT_DEF=$results/10_route_repair.def EXTRACT_SPEF=$results/10_route_repair.spef \
    openroad -exit -no_splash -threads 4 flow/top/extract_def.tcl > $results/10_route_repair_extract.log 2>@1
  read_spef $results/10_route_repair.spef
  report_corners "repair round $round"
  expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0}
}

# Name a cell's master without its threshold voltage
# The three Vt flavors share outline and pins, so a swap between them keeps the wires.
proc flavorless {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}
}

# Take out hold pads that late paths no longer need
# Hold repair pads a path for the clocks of its stage, and the tree and routes move the clocks afterwards. On the
# image ports, pads of 360 ps at SS stood on paths that then missed setup by 10 ps with 80 ps of hold slack at FF.
# On each path that misses setup, pads with a single load go, slowest at SS first, while the hold slack through
# the pad less its own delay at FF keeps the hold margin and twice the margin again for the new wire, until the
# path meets the routed setup margin.
proc trim_hold_pads {} {
  global hold_margin routed_setup_margin
  set removed 0
  set ends [lmap path [find_timing_paths -path_delay max -scene slow -slack_max $routed_setup_margin \
    -group_path_count 2000 -endpoint_path_count 1] { get_full_name [get_property $path endpoint] }]
  foreach end_name $ends {
    # Skip an output port, whose path ends in no pin and holds no pad of the partitions' inputs
    set end [get_pins -quiet $end_name]
    if {$end eq ""} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -scene slow -to $end] 0]
    set pads {}
    set arrivals {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      dict set arrivals [get_full_name $pin] [get_property $point arrival]
      set inst [$pin instance]
      if {$inst ne "NULL" && [regexp {^hold\d+$} [get_name $inst]] && [get_name $pin] eq "Y"} {
        set name [get_name $inst]
        set delay [expr {[get_property $point arrival] - [dict get $arrivals $name/A]}]
        lappend pads [list $delay $name]
      }
    }
    foreach pad [lsort -real -decreasing -index 0 $pads] {
      lassign $pad delay name
      set slack [get_property $end slack_max]
      if {$slack >= $routed_setup_margin} {
        break
      }
      set output [get_pins $name/Y]
      if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1} {
        continue
      }
      set early [find_timing_paths -path_delay min -scene fast -through $output]
      if {[llength $early] == 0} {
        continue
      }
      set fast_arrivals {}
      foreach point [get_property [lindex $early 0] points] {
        dict set fast_arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set fast_delay [expr {[dict get $fast_arrivals $name/Y] - [dict get $fast_arrivals $name/A]}]
      if {[get_property $output slack_min] - $fast_delay < 3 * $hold_margin} {
        continue
      }
      if {[llength [get_cells -quiet $name]] != 1} {
        error "repair: hold pad $name is not one cell"
      }
      remove_buffers $name
      incr removed
    }
  }
  puts "repair: $removed hold pads taken out of late paths"
}

# Take out hold pads that no path needs any more
# The pads were put in against the clocks and wires of earlier stages. A pad with a single load goes where the hold
# slack through it, less its own delay at the fast corner, keeps three times the hold margin; the slacks are read
# again after each removal. On one layout this took 2,282 of 6,517 pads out and moved setup by 0.2 ps.
proc pad_delay_min {name} {
  set delay 1e9
  foreach edge {rise fall} {
    set input [get_property [get_pins $name/A] arrival_min_$edge]
    set output [get_property [get_pins $name/Y] arrival_min_$edge]
    if {[string is double -strict $input] && [string is double -strict $output]} {
      set delay [expr {min($delay, $output - $input)}]
    }
  }
  return $delay
}

proc recover_hold_pads {} {
  global hold_margin
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set removed 0
  foreach name $names {
    set output [get_pins $name/Y]
    if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1} {
      continue
    }
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack] || $slack - [pad_delay_min $name] < 3 * $hold_margin} {
      continue
    }
    remove_buffers $name
    incr removed
  }
  puts "repair: $removed of [llength $names] hold pads taken out, no path needing them"
}

# Repair one round on the extracted routes and route what changed
# A round of the kind recover takes out spare hold pads instead.
# Cells that the repair leaves alone are locked while new and resized cells are legalized, so that the routes of
# untouched nets stay valid, and each net that meets a new, resized, moved or removed cell loses its wires.
proc repair_round {{kind repair}} {
  global routed_setup_margin hold_margin
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [flavorless $inst] [$inst getLocation] \
      [lmap iterm [$inst getITerms] { if {[set net [$iterm getNet]] eq "NULL"} continue; $net getName }]]
  }

  global_route -start_incremental
  if {$kind eq "recover"} {
    recover_hold_pads
  } else {
    repair_setup -setup_margin $routed_setup_margin {*}[routed_setup_options]
    repair_hold -hold_margin $hold_margin {*}[routed_hold_in_place_options]
    trim_hold_pads
  }

  # Legalize the changed cells alone
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lrange [dict get $before $name] 0 1] eq [list [flavorless $inst] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  legalize
  check_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Strip the wires of every net that a changed cell touches
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [flavorless $inst] [$inst getLocation]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} {
      dict unset before $name
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
    if {[dict exists $before $name]} {
      foreach net_name [lindex [dict get $before $name] 2] {
        dict set touched $net_name 1
      }
      dict unset before $name
    }
  }
  dict for {name entry} $before {
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
  set stripped 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  puts "repair: $changed cells changed, [dict size $before] removed, wires of $stripped nets taken up"
  global_route -end_incremental
  detailed_route -output_drc $::results/10_route_repair_drc.rpt -verbose 0
  route_markers_again
}

# Route the nets of the router's last markers again from their guides, at most twice
# One round left a cut spacing marker on V6 beside a partition's pin edge, which the router's own passes kept.
proc route_markers_again {} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set report [open $::results/10_route_repair_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
    close $report
    if {[llength $names] == 0} {
      return
    }
    global_route -start_incremental
    set stripped 0
    foreach entry $names {
      set net [$block findNet [string range $entry 4 end]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
      }
    }
    puts "route: pass $pass, wires of $stripped nets with markers taken up"
    global_route -end_incremental
    detailed_route -output_drc $::results/10_route_repair_drc.rpt -verbose 0
  }
}

# Move the clock drivers of port registers far from the registers' mean one flavor towards it
# After routing, the port registers behind ten leaf pads of one layout arrived up to 48.3 ps after the mean of every
# register at SS, against 44.4 ps (5% of the period). Each driver with a port register farther than the window from
# the mean goes one flavor faster or slower, or the driver ahead of it where it has no flavor left, the mean is read
# again, and the rounds stop when none moves. The flavors share outline and pins, so no wire changes.
proc flavor_step {master direction} {
  set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  foreach flavor $order {
    if {[string match *$flavor $master]} {
      set index [expr {[lsearch $order $flavor] + $direction}]
      if {$index < 0 || $index >= [llength $order]} {
        return ""
      }
      return [string range $master 0 end-[string length $flavor]][lindex $order $index]
    }
  }
  return ""
}

proc pull_port_leaves {window rounds} {
  global port_leaf_cells
  set port_leaf_cells {}
  set clock_pins [port_registers]
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match {*DF*} [get_property [$pin instance] ref_name]]} {
      lappend registers $pin
    }
  }
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set all_times [lmap pin $registers { clock_arrival $pin slow }]
    set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    set times {}
    set drivers {}
    foreach pin $clock_pins {
      set arrival [clock_arrival $pin slow]
      lappend times $arrival
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $arrival
      }
    }
    set moved 0
    set stepped {}
    dict for {cell arrivals} $drivers {
      set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
      set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
      if {$late > $window} {
        set offset $late
      } elseif {$early < -$window} {
        set offset $early
      } else {
        continue
      }
      # Step the driver ahead of a driver that has no flavor left in that direction, once a round
      set direction [expr {$offset > 0 ? 1 : -1}]
      set target [flavor_step [get_property [get_cells $cell] ref_name] $direction]
      if {$target eq ""} {
        set input [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == input"]
        set parent [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
        if {[llength $input] != 1 || [llength $parent] != 1} {
          continue
        }
        set cell [get_full_name [get_cells -of_objects $parent]]
        if {[dict exists $stepped $cell]} {
          continue
        }
        set target [flavor_step [get_property [get_cells $cell] ref_name] $direction]
        if {$target eq ""} {
          continue
        }
      }
      dict set stepped $cell 1
      lappend port_leaf_cells $cell
      replace_cell $cell $target
      incr moved
    }
    puts [format "clock: port leaf round %d, %d registers at %.1f ps mean, port registers %+.1f to %+.1f ps, %d drivers moved a flavor" \
      $round [llength $registers] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] $moved]
    incr swapped $moved
    if {$moved == 0} {
      break
    }
  }
  return $swapped
}

# Repair until timing is met, at most twice, once the port registers' leaves are drawn in
# The leaves' window lies 8 ps inside sign-off's 44.4 ps.
set met [time_as_signed_off 0]
pull_port_leaves 36.0 6
report_corners "port leaves drawn in"
set met [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0}]
for {set round 1} {$round <= 2 && !$met} {incr round} {
  repair_round
  set met [time_as_signed_off $round]
}

# Take out the spare hold pads, and repair once more if the new wires cost timing
repair_round recover
set met [time_as_signed_off "after pad recovery"]
if {!$met} {
  repair_round
  set met [time_as_signed_off "after recovery and repair"]
}

# Give back SLVT cells with the most slack
# The SLVT pass of setup repair resizes across the design, and left 29% of the cells SLVT, most of them on paths
# that already met. Cells with at least 60 ps of setup slack go to LVT, most slack first, until a quarter of the
# cells are SLVT. The flavors share outline and pins, so the wires stay. Each cell's slack is read again just before
# its swap: read once for all, the swaps added up along shared paths and took one layout from +7.4 to -15.7 ps.
proc output_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  return $slack
}
set logic_cells 0
set slvt_gates 0
set fast {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[string match ICG* [$master getName]]} {
    # A clock gate keeps the SLVT cell of the clock tree stage and counts in the share
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_gates
    }
  } elseif {[string match *_ASAP7_75t_SL [$master getName]] && [$inst getName] ni $port_leaf_cells} {
    lappend fast [list [output_slack $inst] $inst]
  }
}
set slvt_left [expr {[llength $fast] + $slvt_gates}]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $fast] {
  lassign $entry slack inst
  if {$slvt_left <= 0.25 * $logic_cells || $slack < 60} {
    break
  }
  # Read the slack again, since the swaps before this one may have slowed its paths
  if {[output_slack $inst] < 60} {
    continue
  }
  replace_cell [$inst getName] [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]
  incr swapped
  incr slvt_left -1
}
puts [format "vt: %d SLVT cells to LVT, %d of %d cells left SLVT (%.1f%%)" $swapped $slvt_left $logic_cells \
  [expr {100.0 * $slvt_left / $logic_cells}]]
report_corners "after the Vt swap"

# Slow the cells of an output path that still misses hold at FF
# On one layout hold repair left trd_ready 3.4 ps short at FF, on a path already padded up to the port's buffer, in
# every round. The cell nearest the port on the worst early path that keeps 20 ps of setup slack goes one flavor
# slower (SLVT to LVT, LVT to RVT), and the path is read again, until every output keeps the hold margin. The flavors
# share outline and pins, so the wires stay.
proc slow_output_hold_paths {} {
  global hold_margin
  set swapped 0
  for {set step 0} {$step < 24} {incr step} {
    set paths [find_timing_paths -path_delay min -scene fast -to [all_outputs] -slack_max $hold_margin \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set chosen ""
    foreach point [lreverse [get_property [lindex $paths 0] points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [llength [get_cells -quiet -of_objects $pin]] != 1} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack < 20} {
        continue
      }
      if {[string match *_ASAP7_75t_SL $master]} {
        set chosen [list [get_full_name [get_cells -of_objects $pin]] [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]]
        break
      } elseif {[string match *_ASAP7_75t_L $master]} {
        set chosen [list [get_full_name [get_cells -of_objects $pin]] [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
        break
      }
    }
    if {$chosen eq ""} {
      puts "vt: no cell with setup slack to slow on the early path to [get_full_name [get_property [lindex $paths 0] endpoint]]"
      break
    }
    replace_cell {*}$chosen
    incr swapped
  }
  puts "vt: $swapped cells on output paths short of the hold margin made one flavor slower"
}
slow_output_hold_paths
report_corners "after slowing output hold paths"

report_area repaired
set markers 0
if {[file exists $results/10_route_repair_drc.rpt]} {
  set report [open $results/10_route_repair_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $markers violations left"

save_stage 10_route_repair
