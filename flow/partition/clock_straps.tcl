# Partition clock buffers beside the supply straps
# Sign-off's static IR drop was worst at the clock tree's large buffers that stood at the end of a row beside the bank
# column, where the nearest M5 strap lay up to 4.6 um away along the row's thin M1 and M2 rails: 5.5 mV of VSS drop
# under one buffer, against 3.5 mV allowed. Inside a row no cell stands farther than half the strap pitch from a
# strap, and current reaches it from both sides.

# List the x centre and y span of each M5 strap of a supply net, in database units
proc supply_straps {name layer} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
  return $straps
}

# Give the x of the nearest strap that crosses a row segment at height y, or an empty string
proc nearest_strap {straps x y x_low x_high} {
  set best {}
  foreach strap $straps {
    lassign $strap strap_x y_low y_high
    if {$strap_x < $x_low || $strap_x > $x_high || $y < $y_low || $y > $y_high} {
      continue
    }
    if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
      set best $strap_x
    }
  }
  return $best
}

# Tell whether a cell drives a net of the clock tree
# Repair buffers of the same cell, such as those at the scan inputs' pins, stay where they are.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Move each clock buffer that stands farther than the reach from either supply's nearest strap in its row over the
# straps, inside its row; the legalizer then finds it a site
proc bring_clock_buffers_to_straps {masters layer reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vdd [supply_straps VDD $layer]
  set vss [supply_straps VSS $layer]
  set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters || ![drives_clock $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set segment {}
    foreach row $rows {
      lassign $row x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        set segment $row
        break
      }
    }
    if {$segment eq ""} {
      error "clock: [$inst getName] stands in no row"
    }
    lassign $segment x_low y_low x_high y_high
    set to_vdd [nearest_strap $vdd $x $y $x_low $x_high]
    set to_vss [nearest_strap $vss $x $y $x_low $x_high]
    if {$to_vdd eq "" || $to_vss eq ""} {
      error "clock: no strap of both supplies crosses the row of [$inst getName]"
    }
    set distance [expr {max(abs($to_vdd - $x), abs($to_vss - $x))}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance <= $reach * $dbu} {
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set target [expr {($to_vdd + $to_vss) / 2 - $width / 2}]
    set target [expr {min(max($target, $x_low), $x_high - $width)}]
    $inst setLocation $target [$box yMin]
    incr moved
  }
  puts [format "clock: %d clock buffers moved over the straps of their rows, the farthest was %.1f um away" $moved \
    [expr {double($farthest) / $dbu}]]
}
