# ECO patch and placement

source flow/top/open_top.tcl
source flow/eco/eco_cells.tcl
open_corners $::env(ECO_START)
time_with_tree
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# Remember the start cells
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
puts "eco: [dict size $start_cells] cells in the start database"

# Open an incremental route over the edits
global_route -start_incremental

# Create the added nets and cells
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: $name/$pin has no net $net_name"
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco: [llength $eco_cells] cells and [llength $eco_new_nets] nets added"

# Move the changed endpoints to the added logic
foreach entry $eco_rewired {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
puts "eco: [llength $eco_rewired] endpoints moved"

# Remove the cells that drive nothing now
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength $eco_removed] cells removed, $emptied nets left without pins removed"
global_connect

# Place each added cell beside the start cells it connects to
# Fill gives way within 1 um of each spot in its row, which leaves the legalizer room without moving any other cell.
set eco_fill_reach 1.0
set added [eco_added_cells $start_cells]
place_beside_start_cells $added $start_cells
place_at_anchors $eco_anchors
# Widen the cleared stretch, twice over, for a cell that finds no room
clear_fill_under $added $eco_fill_reach
while {[catch {legalize_added_cells $added $start_cells} message]} {
  set eco_fill_reach [expr {2 * $eco_fill_reach}]
  if {$eco_fill_reach > 4.0} {
    error $message
  }
  puts "eco: legalization failed, fill cleared again within $eco_fill_reach um"
  clear_fill_under $added $eco_fill_reach
}
check_placement
report_area patched

save_stage 2_patch
