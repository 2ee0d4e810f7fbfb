# Partition repair on the routed layout

source flow/partition/corners.tcl
open_corners $results/12_detail_route.odb
set block [ord::get_db_block]

# Extract the routes and time them
proc time_extracted {round} {
  global platform_dir results eco_setup_target
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
  write_spef $results/13_eco_round.spef
  read_spef $results/13_eco_round.spef
  time_with_tree
  report_corners "eco round $round"
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "eco: round $round, $slew slew and $capacitance capacitance violations"
  expr {[worst_slack -max] >= $eco_setup_target && [worst_slack -min] >= 0 && $slew == 0 && $capacitance == 0}
}

# Split each routed wire that misses its slew limit with a buffer midway
# Repair estimates the wires from the global routes, so a detailed route that detours, such as 203 um of wire
# between pins 40 um apart, keeps its slew violation through every round.
proc split_slow_wires {} {
  global slew_split_buffer
  with_output_to_variable text { report_check_types -max_slew -violators }
  set split 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found_driver driver_x driver_y
    if {!$found || !$found_driver} {
      continue
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $slew_split_buffer -load_pins $pin -buffer_name slew_split -net_name slew_split_net \
      -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
    incr split
  }
  puts "eco: $split wires over their slew limit split by a buffer"
}

# Repair one round on the extracted routes and route what changed
# Every cell that the repair leaves alone is locked while the new and resized cells are legalized, so that the
# routes of untouched nets stay valid. Each net that a new, resized, moved or removed cell touches loses its wires.
proc repair_round {round} {
  global results slew_margin setup_margin hold_margin
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [lmap iterm [$inst getITerms] { if {[set net [$iterm getNet]] eq "NULL"} continue; $net getName }]]
  }

  global_route -start_incremental
  split_slow_wires
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin {*}[routed_setup_options]
  repair_hold -hold_margin $hold_margin {*}[routed_hold_options]

  # Only the cells locked here are released again; the input buffers stay locked at their pins.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq
        [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set dirty {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] 1
      }
    }
  }
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name [lindex $record 2] {
        dict set dirty $net_name 1
      }
    }
  }
  set unwired 0
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "eco: round $round, $changed new, resized or moved cells, $unwired nets to route again"

  global_route -end_incremental -congestion_report_file $results/13_eco_congestion.rpt
  route_markers "round $round"
}

# Route in detail and count the markers left
proc route_markers {label} {
  global results
  file delete $results/13_eco_drc.rpt
  detailed_route -output_drc $results/13_eco_drc.rpt -verbose 1
  set markers 0
  if {[file exists $results/13_eco_drc.rpt]} {
    set report [open $results/13_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  set ::eco_markers $markers
  puts "route: $label, $markers violations left"
}
set eco_markers 0

# Repair until the extracted layout meets timing and slew, for at most a few rounds
# Three rounds left eight image-level inputs over their slew limit on detoured wires, which a fourth splits.
routed_repair_trade
set eco_rounds 5
set round 1
while {![time_extracted $round] && $round <= $eco_rounds} {
  repair_round $round
  incr round
}
report_check_types -max_slew -max_capacitance -violators
file delete $results/13_eco_round.spef

# Route again where the last round left markers, and stop the flow if any remain
# A round that ended with markers was followed by one that met timing and routed nothing, and the markers (33 shorts)
# reached sign-off.
set tries 0
while {$eco_markers > 0 && $tries < 3} {
  incr tries
  route_markers "again $tries"
}
if {$eco_markers > 0} {
  error "route: $eco_markers violations left after the repair"
}

save_stage 13_eco
