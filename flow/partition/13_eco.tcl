# Partition repair on the routed layout

source flow/partition/corners.tcl
open_corners $results/12_detail_route.odb
set block [ord::get_db_block]

# Extract the routes and time them
proc time_extracted {round} {
  global platform_dir results
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[extraction_options]
  write_spef $results/13_eco_round.spef
  read_spef $results/13_eco_round.spef
  time_with_tree
  report_corners "eco round $round"
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "eco: round $round, $slew slew and $capacitance capacitance violations"
  expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $slew == 0 && $capacitance == 0}
}

# Give each clock gate a copy of its enable gate beside it
# The gates stand in their trees near their registers, while the reset that opens them all comes from the east
# edge, and the placer left each enable gate up to 100 um from its clock gate, with a pair of inverters on the long
# wire. The copy takes the long wires on its inputs, whose drivers are stronger, and the buffers and inverters that
# no longer drive anything are removed. A gate behind an odd number of inverters keeps its enable.
proc buffer_kind {cell} {
  if {[regexp {^(INV|BUF|HB)} [[$cell getMaster] getName] -> kind] &&
      [llength [lmap iterm [$cell getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] == 1} {
    return $kind
  }
  return ""
}

# Find the net nearest an input port with the same polarity, when a net lies in the port's buffer tree
# The copies' reset inputs then leave the reset tree at its root, and the repair buffers them as a tree of their own.
proc port_tree_root {net} {
  set path {}
  set parity 0
  set walked $net
  while {[set driver [$walked getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set kind [buffer_kind $cell]
    if {$kind eq ""} {
      return $net
    }
    lappend path [list $walked $parity]
    if {$kind eq "INV"} {
      set parity [expr {1 - $parity}]
    }
    set walked [[lindex [lmap iterm [$cell getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
  }
  if {![llength [$walked getBTerms]]} {
    return $net
  }
  foreach step [lreverse $path] {
    if {[lindex $step 1] == 0} {
      return [lindex $step 0]
    }
  }
  return $net
}

proc clone_gate_enables {} {
  global clock_gate_map
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set cloned 0
  set removed 0
  set gates [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ni $clock_gate_map} continue; set inst }]
  foreach gate $gates {
    set enable [$gate findITerm ENA]
    set net [$enable getNet]
    set chain {}
    set inversions 0
    set source NULL
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      set kind [buffer_kind $cell]
      if {$kind ne ""} {
        lappend chain $cell
        if {$kind eq "INV"} {
          incr inversions
        }
        set net [[lindex [lmap iterm [$cell getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
        continue
      }
      set source $cell
      break
    }
    if {$source eq "NULL" || $inversions % 2} {
      continue
    }
    lassign [$gate getLocation] x y
    lassign [$source getLocation] source_x source_y
    if {abs($x - $source_x) + abs($y - $source_y) <= $reach} {
      continue
    }

    set name [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_enable
    set copy [odb::dbInst_create $block [$source getMaster] ${name}_copy]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [port_tree_root [$iterm getNet]]
      } elseif {[$iterm isOutputSignal]} {
        set output [$copy findITerm [[$iterm getMTerm] getName]]
      }
    }
    set copy_net [odb::dbNet_create $block $name]
    $output connect $copy_net
    $enable disconnect
    $enable connect $copy_net
    $copy setOrient R0
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr cloned

    foreach cell [concat $chain [list $source]] {
      set loads 0
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set cell_net [$iterm getNet]
          set loads [expr {[llength [$cell_net getITerms]] + [llength [$cell_net getBTerms]] - 1}]
        }
      }
      if {$loads > 0} {
        break
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $cell_net
      incr removed
    }
  }
  puts "eco: $cloned clock gate enables copied beside their gates, $removed cells left without loads removed"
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
  if {$round == 1} {
    clone_gate_enables
  }
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin {*}[routed_setup_options]
  repair_timing -hold -hold_margin $hold_margin {*}[routed_hold_options]

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq
        [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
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
  detailed_route -output_drc $results/13_eco_drc.rpt -verbose 1
  set markers 0
  if {[file exists $results/13_eco_drc.rpt]} {
    set report [open $results/13_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  puts "route: round $round, $markers violations left"
}

# Repair until the extracted layout meets timing and slew, for at most a few rounds
routed_repair_trade
set eco_rounds 3
set round 1
while {![time_extracted $round] && $round <= $eco_rounds} {
  repair_round $round
  incr round
}
report_check_types -max_slew -max_capacitance -violators
file delete $results/13_eco_round.spef

save_stage 13_eco
