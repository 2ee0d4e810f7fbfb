# Partition clock tree

source flow/partition/corners.tcl
source flow/common/scan_links.tcl
open_corners $results/8_detail_place.odb
set block [ord::get_db_block]

# Swap the clock gates to the fastest Vt
# The reset reaches every gate's enable straight from its port, and the gates sit high in the tree, clocked about
# 180 ps before the registers. SLVT takes 24 ps off the enable's setup at SS against the RVT cell of the RTL.
set swapped 0
foreach {from to} $clock_gate_map {
  set master [[ord::get_db] findMaster $to]
  foreach gate [instances_of $from] {
    $gate swapMaster $master
    incr swapped
  }
}
puts "clock: $swapped clock gates swapped to SLVT"

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers, which costs
# hold buffers at every SRAM input. They join the register tree once it is built.
set root_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach pin $sram_pins {
  $pin disconnect
}
puts "clock: [llength $sram_pins] SRAM clock pins taken off the clock net"

# Build the tree of M5 wires and large buffers with bounded skew
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tree_skew_options $clock_max_skew] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Find the register tree's leaf nets, behind buffers alone and not inverted
proc register_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(SDF|DFF)} $name]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ ![string match BUF* $name]}]]
          }
        }
      }
    }
    if {$registers && !$inverted && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Give each SRAM a leaf buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf
# buffer, so that the SRAM is clocked with the registers around it.
set leaves [register_leaves $root_net]
if {![llength $leaves]} {
  error "clock: the tree has no leaf net that reaches registers through buffers alone"
}
set dbu [$block getDbUnitsPerMicron]
foreach sram [lsort -unique [lmap pin $sram_pins { $pin getInst }]] {
  set pins [lmap pin $sram_pins { expr {[$pin getInst] eq $sram ? $pin : [continue]} }]
  lassign [pin_location [lindex $pins 0]] x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign [pin_location [$leaf getFirstOutput]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[lindex [lmap iterm [$leaf_buffer getITerms] { expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }] 0] getNet]
  foreach pin $pins {
    $pin connect $feed
  }
  set box [$sram getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set location [list [expr {double($x) / $dbu + $side * ($macro_halo + 0.5)}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap pin $pins { get_pins [$sram getName]/[[$pin getMTerm] getName] }] \
    -location $location -buffer_name sram_clkbuf -net_name sram_clknet]
  puts [format "clock: %s clocked by its own leaf buffer, fed from %s %.1f um away" [$sram getName] [$feed getName] [expr {$best_distance / $dbu}]]
}

# Buffer the clock pin ahead of the tree's root
source flow/partition/port_buffers.tcl
set pin_buffer [buffer_clock_pin clk $clock_root_buffer]

# Put the clock buffers near the supply straps of their rows, then legalize
bring_clock_buffers_to_straps $clock_buffers M5 $clock_strap_reach
detailed_placement
check_placement

# Lock the pin's buffer beside its pin, as the input buffers are
$pin_buffer setPlacementStatus LOCKED
check_clock_pin clk $port_net_limit

# Time the tree with the port budgets counted from its mean arrival
estimate_parasitics -placement
time_with_tree

# Restitch the scan chains along the tree
# The chains were stitched by location before the tree existed, and links between leaves far apart in the tree took
# most of the hold buffers of release 1.0.
restitch_by_tree [lsort -integer [lmap bterm [$block getBTerms] {
  if {![regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} continue
  set bit
}]] 1
detailed_placement
check_placement
estimate_parasitics -placement
report_tree built
report_corners built
report_area built

save_stage 9_clock_tree
