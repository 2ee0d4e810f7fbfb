# Partition input buffers at their pins

source flow/partition/clock_straps.tcl
# The timing view holds the wire between an input pin and its first cell as a lumped load at the pin, which a top
# driver reads slower than the routed wire. In release 1.1, repair in global placement and after the scan stitch had
# buffered six data inputs 32 to 46 um from their pins and eight scan inputs up to 118 um, with up to 24 fF of wire,
# and the top read hold on the view up to 10 ps more optimistic than flat timing did. Each input's buffer therefore
# stands beside its pin, locked there.

# List each data input's net and its lone buffer, or NULL where the net has other loads
proc input_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    set iterms [$net getITerms]
    set buffer NULL
    if {[llength $iterms] == 1} {
      set load [[lindex $iterms 0] getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        set buffer $load
      }
    }
    lappend found [list $bterm $buffer]
  }
  return $found
}

# Give the distance in um from a pin to the farthest cell on its net
proc pin_reach {bterm} {
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set farthest 0
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  expr {double($farthest) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Move each input's lone buffer beside its pin, inside the core, where it stands farther away than the reach
# The legalizer then finds it a site; it drives the wire from there.
proc bring_input_buffers_to_pins {reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach entry [input_buffers] {
    lassign $entry bterm buffer
    if {$buffer eq "NULL" || [pin_reach $bterm] <= $reach} {
      continue
    }
    set pin [$bterm getBBox]
    set box [$buffer getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    incr moved
  }
  puts "place: $moved input buffers moved beside their pins"
}

# Stand each input's buffer over the supply straps nearest its pin, where they lie within the reach
# The pins sit at the end of the rows, 4 um past the last M5 straps, and sign-off read the partition's worst VSS drop,
# 3.8 mV against 3.5 mV allowed, under input buffers there: the rows' thin rails carried their current from one side.
proc put_input_buffers_on_straps {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vdd [supply_straps VDD M5]
  set vss [supply_straps VSS M5]
  set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set moved 0
  foreach entry [input_buffers] {
    lassign $entry bterm buffer
    if {$buffer eq "NULL"} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row $rows {
      lassign $row x_low y_low x_high y_high
      if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
        continue
      }
      set to_vdd [nearest_strap $vdd $x $y $x_low $x_high]
      set to_vss [nearest_strap $vss $x $y $x_low $x_high]
      if {$to_vdd eq "" || $to_vss eq ""} {
        break
      }
      set target [expr {($to_vdd + $to_vss) / 2}]
      if {abs($target - $pin_x) + abs($y - $pin_y) > $reach * $dbu || abs($target - $x) < $dbu / 2} {
        break
      }
      set width [expr {[$box xMax] - [$box xMin]}]
      $buffer setLocation [expr {min(max($target - $width / 2, $x_low), $x_high - $width)}] [$box yMin]
      incr moved
      break
    }
  }
  puts "place: $moved input buffers moved over the supply straps nearest their pins"
}

# Give the named inputs' buffers their cells, ahead of legalization
proc size_input_buffers {cells} {
  set sized 0
  foreach entry [input_buffers] {
    lassign $entry bterm buffer
    if {$buffer ne "NULL" && [dict exists $cells [$bterm getName]]} {
      $buffer swapMaster [[ord::get_db] findMaster [dict get $cells [$bterm getName]]]
      incr sized
    }
  }
  if {$sized != [dict size $cells]} {
    error "place: [dict size $cells] input buffers named for sizing, $sized found"
  }
  puts "place: $sized input buffers given their cells"
}

# Keep each input's buffer at its pin, once every input has one
# Repair moved even buffers that it could not otherwise touch along late paths, so each is locked in place; repair may
# still size it, as the reset's and the valid flags' buffers need. Hold repair put its delay cells between a pin and
# its buffer, up to 7.2 um from the pin, so the net from the pin to the buffer is left untouched as well.
proc keep_input_buffers {} {
  set kept 0
  foreach entry [input_buffers] {
    lassign $entry bterm buffer
    if {$buffer eq "NULL"} {
      error "place: input [$bterm getName] has no buffer of its own to keep"
    }
    $buffer setPlacementStatus LOCKED
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
  puts "place: $kept input buffers locked at their pins, their pins' nets left untouched"
}

# Fail where an input's net reaches a cell farther from the pin than the reach
proc check_input_buffers {reach} {
  set far {}
  set worst 0
  foreach entry [input_buffers] {
    set bterm [lindex $entry 0]
    set distance [pin_reach $bterm]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      lappend far [format "%s %.1f um" [$bterm getName] $distance]
    }
  }
  if {[llength $far]} {
    error "place: [llength $far] inputs reach a cell beyond $reach um of their pin: [join [lrange $far 0 9] {, }]"
  }
  puts [format "place: every input's net stays within %.1f um of its pin (at most %s um)" $worst $reach]
}

# Put a buffer of the given cell on the clock port's net, beside the pin inside the core, and give its instance
# The timing view holds the clock pin's net as a lumped load at the pin, and times the wire behind it from the pin's
# edge with the wire's own slew added to the edge's. With the tree's root 86 um from the pin, behind 9.2 fF of wire,
# the view read the root's output 4 ps later at SS than the routed wire behind the budgeted driver did, and every port
# check moved by as much. Behind a buffer at the pin, the long wire is driven from inside and is timed alike in the
# view and the layout.
proc buffer_clock_pin {port cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock: no net on the clock port $port"
  }
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  set loads [llength [$net getITerms]]
  insert_buffer -buffer_cell $cell -net [$net getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_pin_buffer -net_name clock_pin_net
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "clock: the clock port $port drives [llength $iterms] pins after its buffer, not one"
  }
  set buffer [[lindex $iterms 0] getInst]
  puts "clock: $port buffered by [$buffer getName] ($cell) beside its pin, ahead of $loads loads"
  return $buffer
}

# Fail unless the clock port drives one buffer within the reach of its pin, in um
proc check_clock_pin {port reach} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "place: the clock port $port drives [llength $iterms] pins, not one buffer"
  }
  set distance [pin_reach $bterm]
  if {$distance > $reach} {
    error [format "place: the clock port %s reaches its buffer %.1f um away, beyond %s um" $port $distance $reach]
  }
  puts [format "place: the clock port %s drives one buffer %.1f um from its pin" $port $distance]
}
