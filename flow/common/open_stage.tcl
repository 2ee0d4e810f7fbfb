# Stage set-up

# Read the run's settings
set results $::env(FLOW_RESULTS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_SETTINGS)

# Read the slow corner, flops' Vt first, then the SRAMs
proc read_slow_corner {} {
  global platform_dir cell_vts macro_masters
  foreach vt $cell_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Read the constraints, failing on any query that matches nothing
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  try {
    read_sdc $sdc
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::strict_$query ::$query
    }
  }
}

# Open a netlist or the database of an earlier stage
proc open_stage {input} {
  global platform_dir cell_lefs macro_masters design_name min_routing_layer max_routing_layer
  puts "stage: opening $input"
  if {[file extension $input] eq ".v"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach lef $cell_lefs {
      read_lef $platform_dir/lef/$lef
    }
    foreach macro $macro_masters {
      read_lef $platform_dir/lef/$macro.lef
    }
    read_slow_corner
    read_verilog $input
    link_design $design_name
  } else {
    read_slow_corner
    read_db $input
  }
  set_dont_use $::layout_dont_use
  read_constraints $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
  }
}

# Save the stage's database
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  puts "stage: saved $results/$name.odb"
}

# Find instances by master, in the dictionary order of their names
proc instances_of {masters} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend named [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

# Tell a synchronizer stage by its name
proc is_synchronizer {name} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Fail on any supply pin without a net
proc check_supply_pins {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has no net"
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "grid: $open_pins supply pins are unconnected"
  }
  puts "grid: every supply pin is connected"
}

# Repair hold with the kit's hold buffers allowed
# The layout's list of barred cells takes them in with every other cell of under one drive strength, and setup
# repair must not use them.
proc repair_hold {args} {
  if {[llength $::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold {*}$args
  if {[llength $::hold_cells]} {
    set_dont_use $::hold_cells
  }
}
