# Routing tracks taken by the supply grid

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(TRACKS_LEVEL)

# Read the kit and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "partition"} {
  source flow/partition/settings.tcl
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
} else {
  read_lef $::env(TRACKS_PARTITION_LEF)
}
read_def $::env(TRACKS_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
puts "tracks: $level from $::env(TRACKS_DEF)"

# Merge intervals and return their total length
proc covered_length {intervals} {
  set total 0
  set end -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$high <= $end} {
      continue
    }
    set total [expr {$total + $high - max($low, $end)}]
    set end $high
  }
  return $total
}

# Find the macros and blocks
# Straps that lie wholly over one, within a micron of its edge, are counted apart, as the SRAMs' own M5 straps.
set margin [expr {round(1.08 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_macro {box} {
  global macros
  foreach macro $macros {
    lassign $macro left bottom right top
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      return 1
    }
  }
  return 0
}

# Count each layer
# A track is lost where a minimum-width wire on it would break the spacing to a supply strap that runs along it,
# over the strap's length. Straps across the preferred direction, such as the M1 rails, count only as area.
puts [format "tracks: %-5s %-7s %-10s %6s %8s %8s %9s %9s %9s" layer where direction straps width_um tracks \
  lost_pct reserved_pct metal_pct]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set track_grid [$block findTrackGrid $layer]
  set tracks [lsort -integer -unique [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]]
  set track_length [expr {$vertical ? [$die dy] : [$die dx]}]
  set half_wire [expr {[$layer getWidth] / 2}]
  array unset along
  set straps [dict create all 0 logic 0 macros 0]
  set widths [dict create all {} logic {} macros {}]
  set metal_area 0.0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set metal_area [expr {$metal_area + double([$box getDX]) * [$box getDY]}]
        set across_size [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set run_length [expr {$vertical ? [$box getDY] : [$box getDX]}]
        if {$run_length <= $across_size} {
          continue
        }
        set width [format %.3f [expr {double($across_size) / $dbu}]]
        foreach where [list all [expr {[over_macro $box] ? "macros" : "logic"}]] {
          dict incr straps $where
          dict lappend widths $where $width
        }
        set spacing [$layer getSpacing $across_size $run_length]
        set low [expr {($vertical ? [$box xMin] : [$box yMin]) - $spacing - $half_wire}]
        set high [expr {($vertical ? [$box xMax] : [$box yMax]) + $spacing + $half_wire}]
        set start [expr {$vertical ? [$box yMin] : [$box xMin]}]
        set end [expr {$vertical ? [$box yMax] : [$box xMax]}]
        set first [expr {[lsearch -sorted -integer -bisect $tracks $low] + 1}]
        for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] < $high} {incr index} {
          lappend along(all,$index) [list $start $end]
          lappend along($where,$index) [list $start $end]
        }
      }
    }
  }

  # Add the routing obstructions on the layer
  array unset held
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
    set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
    set start [expr {$vertical ? [$box yMin] : [$box xMin]}]
    set end [expr {$vertical ? [$box yMax] : [$box xMax]}]
    set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$low - 1}]] + 1}]
    for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] <= $high} {incr index} {
      lappend held($index) [list $start $end]
    }
  }
  set reserved 0
  foreach {index intervals} [array get held] {
    set reserved [expr {$reserved + [covered_length $intervals]}]
  }

  # Measure the track length over the macros
  set macro_length 0
  foreach macro $macros {
    lassign $macro - - - - left bottom right top
    set low [expr {$vertical ? $left : $bottom}]
    set high [expr {$vertical ? $right : $top}]
    set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$low - 1}]] + 1}]
    for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] <= $high} {incr index} {
      set macro_length [expr {$macro_length + ($vertical ? $top - $bottom : $right - $left)}]
    }
  }
  set all_length [expr {double([llength $tracks]) * $track_length}]
  set length [dict create all $all_length logic [expr {$all_length - $macro_length}] macros $macro_length]

  # Report the layer, and its straps over the macros apart where there are any
  set direction [expr {$vertical ? "vertical" : "horizontal"}]
  foreach where {all logic macros} {
    if {$where ne "all" && [dict get $straps macros] == 0} {
      continue
    }
    set lost 0
    foreach {key intervals} [array get along $where,*] {
      set lost [expr {$lost + [covered_length $intervals]}]
    }
    set strap_widths [lsort -unique -real [dict get $widths $where]]
    set share [expr {[dict get $length $where] > 0 ? 100.0 * $lost / [dict get $length $where] : 0.0}]
    puts [format "tracks: %-5s %-7s %-10s %6d %8s %8d %9.1f %9s %9s" $layer_name $where $direction \
      [dict get $straps $where] [expr {[llength $strap_widths] ? [join $strap_widths /] : "-"}] [llength $tracks] \
      $share [expr {$where eq "all" ? [format %.1f [expr {100.0 * $reserved / $all_length}]] : ""}] \
      [expr {$where eq "all" ? [format %.1f [expr {100.0 * $metal_area / $die_area}]] : ""}]]
  }
}
