# ECO placement helpers

# List the cells that the start database did not hold
proc eco_added_cells {start_cells} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Tell a fill cell by its master
proc is_fill {inst} {
  regexp {^(DECAPx|FILLER)} [[$inst getMaster] getName]
}

# Put each added cell at the mean of the start cells on its nets
# Cells that see only other added cells follow them, so the mean is taken three times over.
proc place_beside_start_cells {added start_cells} {
  set spots {}
  for {set round 0} {$round < 3} {incr round} {
    foreach inst $added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $start_cells [$neighbour getName]]} {
            lassign [$other getAvgXY] found x y
            if {!$found} {
              set box [$neighbour getBBox]
              set x [expr {([$box xMin] + [$box xMax]) / 2}]
              set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
          } elseif {[dict exists $spots [$neighbour getName]]} {
            lassign [dict get $spots [$neighbour getName]] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        dict set spots [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
  foreach inst $added {
    if {![dict exists $spots [$inst getName]]} {
      error "eco: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $spots [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Remove the fill in each added cell's row beside its spot, so that it finds room there
proc clear_fill_under {added reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set windows {}
  foreach inst $added {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] + 1}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] - 1}]]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  puts "eco: $cleared fill cells cleared around [llength $added] added cells"
}

# Legalize the added cells with every start cell locked
proc legalize_added_cells {added start_cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  regroup_repair_cells
  join_load_groups $added
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $message
  }
  set dbu [$block getDbUnitsPerMicron]
  set furthest 0.0
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      error "eco: [$inst getName] was not placed"
    }
  }
  puts "eco: [llength $added] added cells legalized, [llength $locked] start cells held"
}

# Take up the wires of the named nets and mark them for the incremental route
# Reconnecting one pin of a net makes the router's session see it as changed, since the edits were made in the
# stage before.
proc reroute_nets {names} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    incr rerouted
  }
  return $rerouted
}

# Count the router's markers in its report
proc count_markers {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set report [open $report_file]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  return $markers
}

# Put each added tie cell into the group of a cell that it drives
# The band regrouping takes only plain core cells, and a tie cell outside every group finds no room in a band.
proc join_load_groups {added} {
  foreach inst $added {
    if {[[$inst getMaster] getType] eq "CORE" || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {[$other getInst] ne $inst && $group ne "NULL"} {
          $group addInst $inst
          puts "place: [$inst getName] joined the group of [[$other getInst] getName]"
          break
        }
      }
      break
    }
  }
}

# Move each anchored added cell onto its anchor, a start cell on its most critical path
proc place_at_anchors {anchors} {
  set block [ord::get_db_block]
  foreach entry $anchors {
    lassign $entry name anchor_name
    set inst [$block findInst $name]
    set anchor [$block findInst $anchor_name]
    if {$inst eq "NULL" || $anchor eq "NULL"} {
      error "eco: anchor $anchor_name of $name is missing"
    }
    $inst setLocation {*}[$anchor getLocation]
  }
  puts "eco: [llength $anchors] added cells placed at their anchors"
}
