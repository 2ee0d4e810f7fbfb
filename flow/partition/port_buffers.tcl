# Partition input buffers at their pins
# The timing view holds the wire between an input pin and its first cell as a lumped load at the pin, which a top
# driver reads slower than the routed wire. In release 1.1, repair in global placement and after the scan stitch had
# buffered six data inputs 32 to 46 um from their pins and eight scan inputs up to 118 um, with up to 24 fF of wire,
# and the top read hold on the view up to 10 ps more optimistic than flat timing did. Each input's buffer therefore
# stands beside its pin, and repair may neither move, resize nor remove it.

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

# Keep each input's buffer from repair, once every input has one
# Repair moves cells that it may not touch along late paths, so the buffers are locked in place as well.
proc keep_input_buffers {} {
  set kept 0
  foreach entry [input_buffers] {
    lassign $entry bterm buffer
    if {$buffer eq "NULL"} {
      error "place: input [$bterm getName] has no buffer of its own to keep"
    }
    set_dont_touch [get_cells [$buffer getName]]
    $buffer setPlacementStatus LOCKED
    incr kept
  }
  puts "place: $kept input buffers kept from repair"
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
