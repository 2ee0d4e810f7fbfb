# Partition pins on the top's tracks

# Find a routing layer's tracks across its preferred direction
# Returns the first track's coordinate and the pitch, in database units.
proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "tracks: [$layer getName] has no track grid"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    if {[$grid getNumGridPatternsY] != 1} {
      error "tracks: [$layer getName] has [$grid getNumGridPatternsY] track patterns across"
    }
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    if {[$grid getNumGridPatternsX] != 1} {
      error "tracks: [$layer getName] has [$grid getNumGridPatternsX] track patterns across"
    }
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  list $origin $pitch
}

# Name the routing layer above a routing layer
proc layer_above {layer} {
  set cut [$layer getUpperLayer]
  if {$cut eq "NULL" || [$cut getUpperLayer] eq "NULL"} {
    return NULL
  }
  $cut getUpperLayer
}

# Collect the master's signal pin boxes by layer, in the master's coordinates
proc pin_boxes {master} {
  global pin_box_cache
  if {[info exists pin_box_cache($master)]} {
    return $pin_box_cache($master)
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        dict lappend boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin_box_cache($master) $boxes
}

# Move a master box to its placed coordinates at origin x y
proc placed_box {box x y orient width height} {
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0 { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
    MY { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
    MX { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
    R180 { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
    default { error "tracks: orientation $orient is not handled" }
  }
}

# Measure how far one placement leaves the pins from the top's tracks
# Returns the largest offset of a pin centre from its own layer's tracks, across in y for horizontal layers and
# in x for vertical ones, and the largest distance from a pin stub's centre to the nearest track of the layer
# above, over which the router lands its via.
proc track_offsets {master x y orient} {
  set tech [[ord::get_db] getTech]
  set width [$master getWidth]
  set height [$master getHeight]
  set own_x 0
  set own_y 0
  set above 0
  dict for {name boxes} [pin_boxes $master] {
    set layer [$tech findLayer $name]
    lassign [track_grid $layer] origin pitch
    set upper [layer_above $layer]
    if {$upper ne "NULL"} {
      lassign [track_grid $upper] upper_origin upper_pitch
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    foreach box $boxes {
      lassign [placed_box $box $x $y $orient $width $height] x0 y0 x1 y1
      set across [expr {$horizontal ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
      set along [expr {$horizontal ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
      set offset [expr {fmod($across - $origin, $pitch)}]
      set offset [expr {abs($offset > $pitch / 2.0 ? $offset - $pitch : ($offset < -$pitch / 2.0 ? $offset + $pitch : $offset))}]
      if {$horizontal} {
        set own_y [expr {max($own_y, $offset)}]
      } else {
        set own_x [expr {max($own_x, $offset)}]
      }
      if {$upper ne "NULL" && [$upper getDirection] ne [$layer getDirection]} {
        set gap [expr {fmod($along - $upper_origin, $upper_pitch)}]
        set gap [expr {abs($gap > $upper_pitch / 2.0 ? $gap - $upper_pitch : ($gap < -$upper_pitch / 2.0 ? $gap + $upper_pitch : $gap))}]
        set above [expr {max($above, $gap)}]
      }
    }
  }
  list $own_x $own_y $above
}

# Snap a partition copy near x y so that every pin lies on the top's track of its layer
# Among the origins within one common pitch of the one asked for, in the direction given, the one that puts the
# tracks of the layer above nearest the pin stubs' centres wins, then the one nearest the origin asked for.
proc snap_partition {master x y orient x_mode y_mode} {
  set tech [[ord::get_db] getTech]
  set span 1
  foreach name [dict keys [pin_boxes $master]] {
    set layer [$tech findLayer $name]
    foreach candidate [list $layer [layer_above $layer]] {
      if {$candidate ne "NULL"} {
        set pitch [lindex [track_grid $candidate] 1]
        set a $span
        set b $pitch
        while {$b} {
          lassign [list $b [expr {$a % $b}]] a b
        }
        set span [expr {$span / $a * $pitch}]
      }
    }
  }
  set manufacturing [$tech getManufacturingGrid]
  set best {}
  foreach axis {y x} {
    set mode [set ${axis}_mode]
    set nominal [set $axis]
    set low [expr {$mode eq "up" ? $nominal : $nominal - $span}]
    set high [expr {$mode eq "down" ? $nominal : $nominal + $span}]
    set found {}
    for {set value $low} {$value <= $high} {incr value $manufacturing} {
      if {$axis eq "y"} {
        lassign [track_offsets $master $x $value $orient] own_x own above
        set cost [list $own 0]
      } else {
        lassign [track_offsets $master $value $y $orient] own own_y above
        set cost [list $own $above]
      }
      lappend found [list {*}$cost [expr {abs($value - $nominal)}] $value]
    }
    set choice [lindex [lsort -real -index 0 [lsort -real -index 1 [lsort -real -index 2 $found]]] 0]
    if {[lindex $choice 0] != 0} {
      error "tracks: no $axis near [expr {double($nominal) / [[ord::get_db_block] getDbUnitsPerMicron]}] um puts [$master getName] on the top's tracks"
    }
    set $axis [lindex $choice 3]
  }
  list $x $y
}

# Fail on a partition copy whose pins leave the top's tracks
proc check_partition_tracks {instances} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set failures 0
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    lassign [track_offsets [$inst getMaster] $x $y $orient] own_x own_y above
    set own [expr {max($own_x, $own_y)}]
    puts [format "tracks: %s %s pins %.3f um off their tracks, stubs %.3f um from the tracks above" \
      [$inst getName] $orient [expr {$own / $dbu}] [expr {$above / $dbu}]]
    if {$own != 0} {
      incr failures
    }
  }
  if {$failures} {
    error "tracks: $failures partition copies have pins off the top's tracks"
  }
}
