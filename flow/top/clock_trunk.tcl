# Top clock trunk

# Place one clock buffer and return the net it drives
# The net takes a name of its own, since parasitics files resolve a name shared with an instance to the instance.
proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Run a chain of buffers along x from one height to another, no stage longer than the trunk step
# Returns the nets of the stages in order, the last at the far end.
proc add_clock_chain {prefix input x from to} {
  global trunk_buffer trunk_step
  set stages [expr {max(1, int(ceil(abs($to - $from) / $trunk_step)))}]
  set nets {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set y [expr {$from + ($to - $from) * double($stage) / $stages}]
    set input [add_clock_buffer ${prefix}_$stage $trunk_buffer $input $x $y]
    lappend nets $input
  }
  return $nets
}

# Find the middle of the spine and the partitions' clock pins, row by row from the north
proc partition_clock_rows {} {
  global partition_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_middle [expr {[[$block getDieArea] xMax] / 2}]
  set west 0
  set east [[$block getDieArea] xMax]
  set rows {}
  foreach partition [instances_of $partition_master] {
    set box [$partition getBBox]
    if {[$box xMin] < $die_middle} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    set pin [$partition findITerm clk]
    set pin_box [$pin getBBox]
    set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    dict lappend rows [format %.3f $y] $pin
  }
  set ordered {}
  foreach y [lsort -real -decreasing [dict keys $rows]] {
    lappend ordered $y [dict get $rows $y]
  }
  list [expr {double($west + $east) / 2 / $dbu}] $ordered
}

# Lay the core clock's trunk and hang every sink of the port on it
# The port sits at the middle of the east edge, and the trunk splits in the spine beside it into equal branches up
# to the north tap and down to the south tap, so that both bands see the same wire at every corner. Each row of partition clock pins
# hangs on the branch stage nearest to it, and the balance below pads it to its target.
proc build_core_trunk {} {
  global band_taps row_taps band_split clock_root_buffer tap_offset
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top [expr {double([$die yMax]) / $dbu}]
  lassign [partition_clock_rows] spine_x rows
  set clock [[$block findBTerm clk] getNet]

  # Take the sinks off the port's net
  set north {}
  set south {}
  set middle [expr {$top / 2}]
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set band [$group getName]
    } else {
      set band [expr {[[$inst getBBox] yMin] > $middle * $dbu ? "north" : "south"}]
    }
    lappend $band $iterm
  }

  # Root beside the port, one stage to the spine and the two branches from there
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [expr {double([$port_box xMin]) / $dbu}]
  set port_y [expr {double([$port_box yMin]) / $dbu}]
  set root [add_clock_buffer clock_root $clock_root_buffer $clock [expr {$port_x - $tap_offset}] $port_y]
  set band_split [add_clock_buffer clock_split $clock_root_buffer $root $spine_x $middle]
  set north_stages [add_clock_chain clock_north $band_split $spine_x $middle [expr {$top - $tap_offset}]]
  set south_stages [add_clock_chain clock_south $band_split $spine_x $middle $tap_offset]
  foreach iterm $north {
    $iterm connect [lindex $north_stages end]
  }
  foreach iterm $south {
    $iterm connect [lindex $south_stages end]
  }
  set band_taps [dict create north [lindex $north_stages end] south [lindex $south_stages end]]

  # Hang each row on the nearest stage of its branch, the taps aside
  set row_taps {}
  set row 0
  foreach {y pins} $rows {
    set stages [lrange [expr {$y > $middle ? $north_stages : $south_stages}] 0 end-1]
    set nearest ""
    foreach net $stages {
      lassign [[[$net getFirstOutput] getInst] getLocation] x stage_y
      set distance [expr {abs($stage_y / double($dbu) - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
    foreach pin $pins {
      $pin connect $nearest
    }
    dict set row_taps $row $pins
    incr row
  }
  puts [format "clock: trunk on the spine at x %.1f um, %d north and %d south sinks, %d partition rows" \
    $spine_x [llength $north] [llength $south] [dict size $row_taps]]
}

# Find the nets that clock gates drive
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

# Read a pin's clock arrival at a corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clk arrival at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2}
}

# Find the registers on port paths of the core clock
# Clock gates are no sinks and are left out. Paths from scan, the test controls and the resets are left out, as sign-off's modes hold or bound them, and so
# are the ring's ports, which belong to the ring clock.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|ring_)} [get_name $port]] && [get_name $port] ni {test_mode rst_n}} {
      lappend inputs $port
    }
  }
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_name $port }] {^(scan_|ring_)}]
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set registers [get_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
    dict set registers [get_name [$pin instance]] 1
  }
  set clock_pins {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet "[string map {\\ \\\\} $name]/CLK"]
    if {[llength $pin] == 1 && [string match {*DF*} [get_property [$pin instance] ref_name]]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Read the partition view's clock insertion at a corner, midway between its shortest and longest path
# Both tables are read at their fourth slew point, 20 ps, near the trunk's edge at the row pins.
proc view_insertion {corner} {
  set view [string map [list _SS.lib _[dict get {slow SS fast FF} $corner].lib] $::env(TOP_PARTITION_LIB)]
  set source [open $view]
  set text [read $source]
  close $source
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"} $kind]
    if {![regexp $pattern $text -> values]} {
      error "clock: $view has no $kind"
    }
    lappend times [lindex [split $values ,] 3]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# Report the mean arrival of the band registers, the spread of the port registers and each row's partitions
proc report_groups {step} {
  global row_taps port_clock_pins
  if {![info exists port_clock_pins]} {
    set port_clock_pins [port_registers]
  }
  foreach corner {slow fast} {
    set times [lmap pin $port_clock_pins { clock_arrival $pin $corner }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock: %s %s %d port registers at %.1f ps mean, %.1f to %.1f (%+.1f %+.1f)" $step $corner \
      [llength $times] $mean $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
    dict for {row pins} $row_taps {
      set arrival [row_arrival $pins $corner]
      puts [format "clock: %s %s partition row %d pins at %.1f ps, registers about %.1f ps" $step $corner $row \
        $arrival [expr {$arrival + [view_insertion $corner]}]]
    }
  }
}

# Name an iterm as the timer does
proc get_full_name_of_iterm {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean arrival of the port registers at a corner
proc port_mean {corner} {
  global port_clock_pins
  set times [lmap pin $port_clock_pins { clock_arrival $pin $corner }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Bring the port registers' leaf nets together
# Each round finds the leaf nets whose port registers arrive earlier than the latest leaf by more than the window,
# and puts one buffer ahead of all their registers, so that a leaf keeps its own skew while it moves. Other leaves
# stay early, since clock gates that their registers enable sit high in the tree and need the time.
# Synchronizer stages stay on the leaf ahead of the pad. The core reset leaves its synchronizer in the north band
# for the register ring in the south band, and a padded launch cost that path 155 ps at SS.
proc pad_leaves {window rounds} {
  global leaf_pad_buffer port_clock_pins
  set clock_pins $port_clock_pins
  for {set round 1} {$round <= $rounds} {incr round} {
    set leaves {}
    foreach pin $clock_pins {
      set net [get_nets -of_objects $pin]
      dict lappend leaves [get_full_name $net] [clock_arrival $pin slow]
    }
    set means {}
    dict for {net times} $leaves {
      dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set padded 0
    dict for {net mean} $means {
      if {$mean < $latest - $window} {
        set loads {}
        foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
          set register [$load instance]
          if {[string match {*DF*} [get_property $register ref_name]] && ![is_synchronizer [get_name $register]]} {
            lappend loads $load
          }
        }
        insert_buffer -buffer_cell $leaf_pad_buffer -load_pins $loads -buffer_name clock_pad -net_name clock_pad_net
        incr padded
      }
    }
    puts [format "clock: leaf round %d, %d leaf nets from %.1f ps to %.1f ps, %d padded" $round \
      [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $latest $padded]
    if {$padded == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# Delay both bands together until the latest partition row is early enough, then pad every row up to its target
# With delay_bands 0 the rows are only padded up.
# A partition's registers arrive at its clock pin plus the view's insertion, and should meet the port registers'
# mean at the slow corner, later by the row's share of useful skew.
proc balance_partitions {window rounds {delay_bands 1}} {
  global band_split row_taps trunk_buffer row_pad_buffer row_skew
  set insertion [view_insertion slow]
  set split_name [$band_split getName]
  for {set round 1} {$delay_bands && $round <= $rounds} {incr round} {
    set target [expr {[port_mean slow] - $insertion}]
    set latest [tcl::mathfunc::max {*}[lmap {row pins} $row_taps { row_arrival $pins slow }]]
    if {$latest <= $target + $window} {
      break
    }
    insert_buffer -buffer_cell $trunk_buffer -net [get_nets $split_name] -buffer_name clock_band_delay \
      -net_name clock_band_delay_net
    estimate_parasitics -placement
    puts [format "clock: band delay %d, latest row at %.1f ps against %.1f ps" $round $latest $target]
  }
  dict for {row pins} $row_taps {
    for {set round 1} {$round <= $rounds} {incr round} {
      set target [expr {[port_mean slow] - $insertion + [lindex $row_skew $row]}]
      set arrival [row_arrival $pins slow]
      if {$arrival >= $target - $window} {
        break
      }
      insert_buffer -buffer_cell $row_pad_buffer -load_pins [lmap pin $pins { get_pins [get_full_name_of_iterm $pin] }] \
        -buffer_name clock_row${row}_delay -net_name clock_row${row}_delay_net
      estimate_parasitics -placement
    }
    puts [format "clock: partition row %d at %.1f ps against %.1f ps" $row [row_arrival $pins slow] $target]
  }
}

# Arrival at a row's clock pins at a corner
proc row_arrival {pins corner} {
  clock_arrival [get_pins [get_full_name_of_iterm [lindex $pins 0]]] $corner
}

# Find the partitions' clock pins by row again in a later stage
proc find_row_taps {} {
  global row_taps
  set row_taps {}
  set row 0
  foreach {y pins} [lindex [partition_clock_rows] 1] {
    dict set row_taps $row $pins
    incr row
  }
}

# Delay the earlier band below its tap until the port registers of both bands arrive together
# Sign-off holds the port registers to the mean of all the top's registers, most of which stand in the south band,
# and the north band's port registers came 44 ps after the south band's once the leaves were padded.
proc balance_bands {window rounds} {
  global band_taps trunk_buffer port_clock_pins
  for {set round 1} {$round <= $rounds} {incr round} {
    set sums {north {0.0 0} south {0.0 0}}
    foreach pin $port_clock_pins {
      set group [[[ord::get_db_block] findInst [get_name [$pin instance]]] getGroup]
      if {$group eq "NULL"} {
        error "clock: port register [get_name [$pin instance]] is in no band"
      }
      lassign [dict get $sums [$group getName]] sum count
      dict set sums [$group getName] [list [expr {$sum + [clock_arrival $pin slow]}] [incr count]]
    }
    set means {}
    dict for {band entry} $sums {
      lassign $entry sum count
      dict set means $band [expr {$sum / $count}]
    }
    set gap [expr {[dict get $means north] - [dict get $means south]}]
    puts [format "clock: band round %d, port registers north %.1f ps, south %.1f ps" $round \
      [dict get $means north] [dict get $means south]]
    if {abs($gap) <= $window} {
      break
    }
    set early [expr {$gap > 0 ? "south" : "north"}]
    insert_buffer -buffer_cell $trunk_buffer -net [get_nets [[dict get $band_taps $early] getName]] \
      -buffer_name clock_${early}_band_delay -net_name clock_${early}_band_delay_net
    estimate_parasitics -placement
  }
}
