# Top buffers at the partitions' output pins
#
# A partition's timing view holds the top wire on each of its outputs as a lumped load at the pin, which the
# partition's output buffer reads slower than the routed wire, so the view reads hold later and more optimistically
# than flat timing. In the ninth attempt on the partition's views, repair had put the first top cell of
# u_partition_6/evt_data[23] 54 um from the pin, and the view read that output's hold 0.70 ps more optimistic than
# flat timing at SS, where 0.6 ps is allowed. Each partition output therefore drives one top buffer beside its pin,
# over a net that repair may not buffer; the buffer drives the rest of the net and repair may size it.

# Name the buffer of a partition's output pin
proc output_buffer_name {inst pin} {
  return "[$inst getName]_[string map {[ _ ] {}} $pin]_out_buffer"
}

# List each partition output that drives anything, as the partition, its output pin and that pin's net
proc partition_outputs {} {
  set found {}
  foreach inst [instances_of $::partition_master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      lappend found [list $inst $iterm $net]
    }
  }
  return $found
}

# Give the spot beside a partition's output pin, just past the partition's halo, for a cell of the given master
proc output_buffer_spot {inst iterm master} {
  set part [$inst getBBox]
  set pin [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {round($::partition_halo * $dbu)}]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$pin_x - [$part xMin] > [$part xMax] - $pin_x} {
    set x [expr {[$part xMax] + $halo}]
  } else {
    set x [expr {[$part xMin] - $halo - [$master getWidth]}]
  }
  list $x [expr {$pin_y - [$master getHeight] / 2}]
}

# Put a buffer beside each partition output pin and keep repair off the net between them
proc buffer_partition_outputs {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "place: no cell $cell for the partitions' output buffers"
  }
  set count 0
  foreach entry [partition_outputs] {
    lassign $entry inst iterm net
    set pin [[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $master [output_buffer_name $inst $pin]]
    if {$buffer eq "NULL"} {
      error "place: the output buffer of [$inst getName]/$pin cannot be made"
    }
    set short [odb::dbNet_create $block "[$buffer getName]_in"]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[output_buffer_spot $inst $iterm $master]
    $buffer setPlacementStatus PLACED
    $short setDoNotTouch 1
    incr count
  }
  puts "place: $count partition outputs buffered beside their pins"
}

# List each partition output's pin, buffer and net, failing where an output lacks its buffer
proc partition_output_buffers {} {
  set found {}
  foreach entry [partition_outputs] {
    lassign $entry inst iterm net
    set pin [[$iterm getMTerm] getName]
    set loads [lmap load [$net getITerms] { if {$load eq $iterm} continue; set load }]
    set buffer [[ord::get_db_block] findInst [output_buffer_name $inst $pin]]
    if {$buffer eq "NULL" || [llength $loads] != 1 || [[lindex $loads 0] getInst] ne $buffer ||
        [llength [$net getBTerms]] || ![$net isDoNotTouch]} {
      error "place: output [$inst getName]/$pin drives [llength $loads] cells on net [$net getName], not its own buffer alone"
    }
    lappend found [list $inst $iterm $buffer]
  }
  return $found
}

# Give the distance in um from a partition's output pin to its buffer
proc output_buffer_reach {iterm buffer} {
  set pin [$iterm getBBox]
  set box [$buffer getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
    abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
  expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Bring back beside its pin each output buffer that repair moved farther than the reach, ahead of legalization
proc bring_output_buffers_to_pins {reach} {
  set moved 0
  foreach entry [partition_output_buffers] {
    lassign $entry inst iterm buffer
    if {[output_buffer_reach $iterm $buffer] > $reach} {
      $buffer setLocation {*}[output_buffer_spot $inst $iterm [$buffer getMaster]]
      incr moved
    }
  }
  if {$moved} {
    puts "place: $moved partition output buffers brought back beside their pins"
  }
}

# Fail where a partition output's buffer stands farther from its pin than the reach
proc check_output_buffers {reach} {
  set far {}
  set worst 0
  set count 0
  foreach entry [partition_output_buffers] {
    lassign $entry inst iterm buffer
    set distance [output_buffer_reach $iterm $buffer]
    set worst [expr {max($worst, $distance)}]
    incr count
    if {$distance > $reach} {
      lappend far [format "%s/%s %.1f um" [$inst getName] [[$iterm getMTerm] getName] $distance]
    }
  }
  if {$count == 0} {
    error "place: no partition output has a buffer"
  }
  if {[llength $far]} {
    error "place: [llength $far] partition output buffers stand beyond $reach um of their pin: [join [lrange $far 0 9] {, }]"
  }
  puts [format "place: %d partition output buffers within %.1f um of their pins (at most %s um)" $count $worst $reach]
}
