# Top floorplan

source flow/top/open_top.tcl

# Read the kit, the partition abstract and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform_dir/lef/$lef
}
read_lef $::env(TOP_PARTITION_LEF)
read_slow_corner
read_verilog $results/1_synth.v
link_design $design_name
set_dont_use $layout_dont_use
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every switching port
# The clock ports get the tree's root instead, and the top's own scan ports are buffered once the chains are
# stitched, since they meet no logic before.
set before [lmap inst [$block getInsts] { $inst getName }]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $before} {
    lappend port_buffers $inst
  }
}
puts "floorplan: [llength $port_buffers] port buffers"

proc snap {value step mode} {
  set count [expr {$value / $step}]
  switch $mode {
    down    { set count [expr {floor($count + 1e-6)}] }
    up      { set count [expr {ceil($count - 1e-6)}] }
    nearest { set count [expr {round($count)}] }
  }
  expr {round($count) * $step}
}

# Size the die around two columns of four partitions
set partitions [instances_of $partition_master]
if {[llength $partitions] != 8} {
  error "floorplan: expected 8 partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set die_width [snap [expr {2 * $edge_width + 2 * $partition_width + $spine_width}] 0.432 up]

# Make a first die for the tracks
# The rows must stand on the top's tracks, and only a die holds tracks. A first die, taller than the rows can
# need, holds them while the rows are stacked, and the die is then made again at the height that the rows give.
proc make_die {width height} {
  global site_name core_margin platform_dir min_routing_layer max_routing_layer
  foreach grid [[ord::get_db_block] getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}
set first_height [expr {[snap $south_band 2.16 up] + 4 * ($partition_height + $channel_height) + $north_band + 2.16}]
make_die $die_width [snap $first_height 2.16 up]

# Stack the rows from the south band up, each on the top's tracks
# A row's bottom must put the partition's M4 and M6 pins on the top's tracks of those layers. At 30.24 um the M6
# pins of the south row stood half a pitch off them, and the router's wires onto the pins shorted beside them.
source flow/top/partition_tracks.tcl
proc row_on_tracks {master value mode} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [snap_partition $master 0 [expr {round($value * $dbu)}] R0 nearest $mode]
  expr {double([lindex $origin 1]) / $dbu}
}
set row_bottom [row_on_tracks $master $south_band up]
set row_bottoms {}
for {set row 3} {$row >= 0} {incr row -1} {
  set row_bottoms [linsert $row_bottoms 0 $row_bottom]
  set row_bottom [row_on_tracks $master [expr {$row_bottom + $partition_height + $channel_height}] nearest]
}
set die_height [snap [expr {[lindex $row_bottoms 0] + $partition_height + $north_band}] 2.16 up]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]

# Make the die, core, rows and tracks
make_die $die_width $die_height

# Place partition p in row p/2 from the north and column p%2 from the west
# The east column is mirrored, so that every pin edge faces the spine. Each column's edge is the one that brings
# the top's M5 and M7 tracks nearest the middle of the partition's M4 and M6 pin stubs. The partition is not a
# whole number of M7 pitches wide, so a mirrored copy on the west column's grid had put every pin between two M7
# tracks, and the router had found no access point on 882 pins.
proc column_on_tracks {master value orient mode} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [snap_partition $master [expr {round($value * $dbu)}] [expr {round([lindex $::row_bottoms 0] * $dbu)}] \
    $orient $mode nearest]
  expr {double([lindex $origin 0]) / $dbu}
}
set west_x [column_on_tracks $master $edge_width R0 up]
set east_x [column_on_tracks $master [expr {$die_width - $edge_width - $partition_width}] MY down]
foreach partition $partitions {
  regexp {(\d+)$} [$partition getName] -> index
  set row [expr {$index / 2}]
  set column [expr {$index % 2}]
  set x [expr {$column == 0 ? $west_x : $east_x}]
  set orient [expr {$column == 0 ? "R0" : "MY"}]
  place_macro -macro_name [$partition getName] -location [list $x [lindex $row_bottoms $row]] -orientation $orient -exact
  $partition setPlacementStatus FIRM
  lassign [$partition getLocation] placed_x placed_y
  puts [format "floorplan: %s at %.3f %.3f %s" [$partition getName] [expr {double($placed_x) / $dbu}] \
    [expr {double($placed_y) / $dbu}] $orient]
}

check_partition_tracks $partitions

# Check the bands, spine and channels
set spine [expr {$east_x - $west_x - $partition_width}]
set north [expr {$die_height - [lindex $row_bottoms 0] - $partition_height}]
set south [lindex $row_bottoms 3]
puts [format "floorplan: spine %.3f um, north band %.3f um, south band %.3f um" $spine $north $south]
for {set row 1} {$row < 4} {incr row} {
  set channel [expr {[lindex $row_bottoms [expr {$row - 1}]] - [lindex $row_bottoms $row] - $partition_height}]
  puts [format "floorplan: channel above row %d %.3f um" $row $channel]
  if {$channel > $channel_limit} {
    error "floorplan: channel above row $row is wider than $channel_limit um"
  }
}

# Keep the top's cells out of the channels
# The channels stay plain, with soft blockages, so that only the repeaters of repair land there.
for {set row 1} {$row < 4} {incr row} {
  set low [expr {[lindex $row_bottoms $row] + $partition_height}]
  set high [lindex $row_bottoms [expr {$row - 1}]]
  set blockage [odb::dbBlockage_create $block [expr {round($west_x * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round(($west_x + $partition_width) * $dbu)}] [expr {round($high * $dbu)}]]
  $blockage setSoft
  set blockage [odb::dbBlockage_create $block [expr {round($east_x * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round(($east_x + $partition_width) * $dbu)}] [expr {round($high * $dbu)}]]
  $blockage setSoft
}

# Fence the bands
# Synthesis names only registers and clock gates by unit. Each unnamed cell takes the share of north registers
# among those its readers reach, weighted by how many each reaches, once all its readers have one, so that logic
# stands beside the registers that capture it. A cell with over a twentieth of its reach in the other band
# follows its drivers instead: the core reset and the enables that cross the die then leave from the band of
# their source and run down the spine once, rather than turning back at a gate fenced beside most of its readers.
# Cells that reach no register, such as those that drive only partition pins, take the band of their drivers,
# over nets of 32 pins at most, so that a wide reset or enable does not pull its readers' logic along.
set split_share 0.95
proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($direction eq "readers") != [$iterm isOutputSignal]} {
      continue
    }
    if {$direction eq "drivers" && [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal] && [[$cell getMaster] getType] eq "CORE"} {
        lappend found $cell
      }
    }
  }
  return $found
}

# Spread the north share from the registers back through their fan-in, labeling each cell on the way
proc spread_shares {} {
  global band_of unlabeled split_share share weight
  set strict 1
  for {set pass 1} {$pass <= 1000 && [llength $unlabeled] > 0} {incr pass} {
    set still {}
    set labeled 0
    foreach inst $unlabeled {
      set sum 0.0
      set total 0.0
      set waiting 0
      foreach reader [neighbours $inst readers] {
        if {[dict exists $share $reader]} {
          set sum [expr {$sum + [dict get $share $reader] * [dict get $weight $reader]}]
          set total [expr {$total + [dict get $weight $reader]}]
        } else {
          incr waiting
        }
      }
      if {$total == 0.0 || ($strict && $waiting)} {
        lappend still $inst
        continue
      }
      set north [expr {$sum / $total}]
      dict set share $inst $north
      dict set weight $inst [expr {min($total, 1e6)}]
      if {$north >= $split_share} {
        dict set band_of $inst north
      } elseif {$north <= 1.0 - $split_share} {
        dict set band_of $inst south
      } else {
        dict set band_of $inst split
      }
      incr labeled
    }
    set unlabeled $still
    # Take partial shares only once no cell has all its readers counted
    if {$labeled == 0} {
      if {!$strict} {
        break
      }
      set strict 0
    } else {
      set strict 1
    }
  }
}

# Label the rest by the majority of their labeled drivers
# The buffers of the static test ports vote only where no other driver does. test_mode enters under the spine, and
# its vote sent the test bypass of the core reset synchronizer into the south band, so that the core reset crossed
# the spine three times on its way into the register ring.
proc spread_labels {} {
  global band_of unlabeled static_buffers
  for {set pass 1} {$pass <= 400 && [llength $unlabeled] > 0} {incr pass} {
    set still {}
    set labeled 0
    foreach inst $unlabeled {
      set votes {}
      set static_votes {}
      foreach driver [neighbours $inst drivers] {
        if {[dict exists $band_of $driver] && [dict get $band_of $driver] ne "split"} {
          if {[dict exists $static_buffers $driver]} {
            dict incr static_votes [dict get $band_of $driver]
          } else {
            dict incr votes [dict get $band_of $driver]
          }
        }
      }
      if {[dict size $votes] == 0} {
        set votes $static_votes
      }
      if {[dict size $votes] == 0} {
        lappend still $inst
        continue
      }
      dict set band_of $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      incr labeled
    }
    set unlabeled $still
    if {$labeled == 0} {
      break
    }
  }
}

# Give each port buffer the band of its port's edge, the top edge being the north band's
proc port_band {inst} {
  global port_edges
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach {edge stretch patterns} $port_edges {
        foreach pattern $patterns {
          if {[string match $pattern [$bterm getName]]} {
            return [expr {$edge eq "top" ? "north" : "south"}]
          }
        }
      }
    }
  }
  error "floorplan: port buffer [$inst getName] meets no port"
}

set named_cells {}
set band_of {}
set share {}
set weight {}
set unlabeled {}
set static_buffers {}
foreach inst $port_buffers {
  set band [port_band $inst]
  dict set band_of $inst $band
  dict set share $inst [expr {$band eq "north" ? 1.0 : 0.0}]
  dict set weight $inst 1.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $static_ports} {
        dict set static_buffers $inst 1
      }
    }
  }
}
puts "floorplan: [dict size $static_buffers] buffers of static test ports"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $band_of $inst]} {
    continue
  }
  set band ""
  foreach {name units} $band_units {
    foreach unit $units {
      if {[string match "$unit.*" [$inst getName]]} {
        set band $name
      }
    }
  }
  foreach {name patterns} $band_cells {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        set band $name
        dict incr named_cells $pattern
      }
    }
  }
  if {$band eq ""} {
    lappend unlabeled $inst
  } else {
    dict set band_of $inst $band
    dict set share $inst [expr {$band eq "north" ? 1.0 : 0.0}]
    dict set weight $inst 1.0
  }
}
puts "floorplan: [dict size $band_of] cells named by unit, [llength $unlabeled] to label"
foreach pattern [join [dict values $band_cells]] {
  if {![dict exists $named_cells $pattern]} {
    error "floorplan: no cell matches $pattern, which the settings fence by name"
  }
  puts "floorplan: [dict get $named_cells $pattern] cells fenced by name as $pattern"
}
spread_shares
puts "floorplan: [llength $unlabeled] cells reach no register"
spread_labels
set split {}
dict for {inst band} $band_of {
  if {$band eq "split"} {
    lappend split $inst
  }
}
foreach inst $split {
  dict unset band_of $inst
}
puts "floorplan: [llength $split] cells feed both bands and follow their drivers"
lappend unlabeled {*}$split
spread_labels
foreach inst $unlabeled {
  dict set band_of $inst north
}
puts "floorplan: [llength $unlabeled] cells meet no labeled cell and join the north band"

# Draw one inclusive region a band
# Members must stay inside, while repair and clock buffers may still land anywhere, the spine included.
set north_low [expr {[lindex $row_bottoms 0] + $partition_height + $partition_halo}]
set south_high [expr {[lindex $row_bottoms 3] - $partition_halo}]
set band_boxes [list north [list $core_margin $north_low [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  south [list $core_margin $core_margin [expr {$die_width - $core_margin}] $south_high]]
set groups {}
foreach {name box} $band_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  dict set groups $name [odb::dbGroup_create $region $name]
}
set members {north 0 south 0}
dict for {inst band} $band_of {
  [dict get $groups $band] addInst $inst
  dict incr members $band
}
dict for {band count} $members {
  puts "floorplan: $count cells fenced into the $band band"
}

# Place taps and end caps, cutting rows around the partitions
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Place the ports by edge and stretch
# A stretch of "south" keeps a side edge beside the south band, and "spine" keeps the bottom edge under the spine,
# so that scan reaches the partitions' pins up the spine and the ring ports sit beside the ring node.
set spine_low [expr {$west_x + $partition_width}]
set placed {}
foreach {edge stretch patterns} $port_edges {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  switch $stretch {
    all   { set region "$edge:*" }
    south { set region "$edge:$core_margin-[expr {$south - $partition_halo}]" }
    spine { set region "$edge:$spine_low-$east_x" }
    middle { set region "$edge:[expr {$die_height / 2 - 2.0}]-[expr {$die_height / 2 + 2.0}]" }
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "floorplan: [llength $names] ports on the $edge edge ($stretch)"
  lappend placed {*}$names
}
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "floorplan: [expr {[llength [$block getBTerms]] - [llength $placed]}] ports have no edge"
}
place_pins -hor_layers $port_hor_layers -ver_layers $port_ver_layers

save_stage 2_floorplan
write_def $results/2_floorplan.def
