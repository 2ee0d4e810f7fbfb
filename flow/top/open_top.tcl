# Top stage set-up

source flow/common/open_stage.tcl
source flow/top/partition_outputs.tcl

# Read the partition's timing view after the kit, whose first library sets the units
rename read_slow_corner read_kit_slow_corner
proc read_slow_corner {} {
  read_kit_slow_corner
  read_liberty $::env(TOP_PARTITION_LIB)
}

# Find the SLVT cells
proc fast_cells {} {
  get_lib_cells *_ASAP7_75t_SL
}

# Open a stage with the top's wire estimates, SLVT barred
rename open_stage open_kit_stage
proc open_stage {input} {
  open_kit_stage $input
  set_wire_rc -signal -layers $::estimate_layers
  set_dont_use [fast_cells]
}

# Repair setup in LVT and RVT, then with SLVT for the ends that still miss
# Repair left free took SLVT wherever it gained, 32% of the top's cells against the limit of 28%.
proc repair_setup {args} {
  repair_timing -setup {*}$args
  report_slack "setup repair without SLVT"
  unset_dont_use [fast_cells]
  set_dont_use $::layout_dont_use
  repair_timing -setup {*}$args
  set_dont_use [fast_cells]
}

# Report setup and hold on the wires as they stand
proc report_slack {stage} {
  puts [format "timing: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Give the cells that repair made the band they stand in
# Repair puts a new cell into its driver's group wherever it lands, so a repeater of a spine net would be dragged
# back into its band, while the legalizer keeps every cell without a group out of the band fences. Each new cell
# therefore joins the band it stands in, or none in the spine and channels. Synthesized cells keep their names
# (_N_ or a unit path) and their bands.
proc regroup_repair_cells {} {
  set block [ord::get_db_block]
  set bands {}
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend bands [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved {joined 0 released 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE" || [string match {_*_} $name] || [string match {u_*} $name]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home NULL
    foreach band $bands {
      lassign $band group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set home $group
      }
    }
    set current [$inst getGroup]
    if {$current eq $home} {
      continue
    }
    if {$current ne "NULL"} {
      $current removeInst $inst
    }
    if {$home ne "NULL"} {
      $home addInst $inst
      dict incr moved joined
    } else {
      dict incr moved released
    }
  }
  puts "place: [dict get $moved joined] repair cells joined the band they stand in, [dict get $moved released] left the fences"
}

# Legalize, naming the cells that moved furthest
proc legalize {} {
  regroup_repair_cells
  bring_output_buffers_to_pins $::output_buffer_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      dict set before $inst [$inst getLocation]
    }
  }
  detailed_placement
  set moves {}
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    lappend moves [list [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}] $inst $x0 $y0]
  }
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 4] {
    lassign $move distance inst x0 y0
    if {$distance < 1.0} {
      break
    }
    lassign [$inst getLocation] x1 y1
    puts [format "place: %s (%s) moved %.1f um from %.1f %.1f to %.1f %.1f" [$inst getName] [[$inst getMaster] getName] \
      $distance [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

# Open a stage with the slow and the fast corner loaded, each with the partition's view of that corner
proc open_corners {input} {
  global platform_dir cell_vts min_routing_layer max_routing_layer clock_routing_layers clock_wire_layer
  puts "stage: opening $input at slow and fast"
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt $cell_vts {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner [string map [list _SS.lib _$process.lib] $::env(TOP_PARTITION_LIB)]
  }
  read_db $input
  set_dont_use $::layout_dont_use
  set_dont_use [fast_cells]
  read_constraints $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers $::estimate_layers
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
}

# Propagate the clocks and read the constraints again, so that port budgets count from the registers' mean arrival
proc time_with_tree {} {
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Report setup and hold at each corner
proc report_corners {step} {
  foreach corner {slow fast} {
    puts [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $step $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Report the registers' mean clock arrival at each corner
proc report_tree {step} {
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      puts [format "clock: %s %s %s mean insertion %.1f ps" $step $corner $clock [mean_clock_arrival $clock $corner]]
    }
  }
}

# Report cell count, area and SLVT share, taps and partitions aside
proc report_area {step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set fast 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "area: %s %d cells, %.1f um2, SLVT %d (%.1f%%)" $step $cells $area $fast [expr {100.0 * $fast / $cells}]]
}
