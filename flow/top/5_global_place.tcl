# Top global placement

source flow/top/open_top.tcl
open_stage $results/4_power_grid.odb

# Spread the fenced cells over their bands, for timing and routability
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Buffer each partition output beside its pin
buffer_partition_outputs $output_buffer

# Count where the cells went
# A fenced cell outside its band fails, since only repeaters belong in the spine and the channels.
set block [ord::get_db_block]
set partition_boxes [lmap inst [instances_of $partition_master] { $inst getBBox }]
set north_edge [tcl::mathfunc::max {*}[lmap box $partition_boxes { $box yMax }]]
set south_edge [tcl::mathfunc::min {*}[lmap box $partition_boxes { $box yMin }]]
set places {north 0 south 0 spine 0 channels 0}
set strays 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$y >= $north_edge} {
    set place north
  } elseif {$y < $south_edge} {
    set place south
  } else {
    set place spine
    foreach partition $partition_boxes {
      if {$x >= [$partition xMin] && $x < [$partition xMax]} {
        set place channels
      }
    }
  }
  dict incr places $place
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] ne $place} {
    incr strays
  }
}
dict for {place count} $places {
  puts "place: $count cells in the $place"
}
if {$strays} {
  error "place: $strays fenced cells lie outside their band"
}

save_stage 5_global_place
