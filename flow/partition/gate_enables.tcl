# Clock gate enable copies

# Give each clock gate a copy of its enable gate beside it
# The gates stand in their trees near their registers, while the reset that opens them all comes from the east
# edge, and the placer left each enable gate up to 100 um from its clock gate, with a pair of inverters on the long
# wire. The copy takes the long wires on its inputs, whose drivers are stronger, and the buffers and inverters that
# no longer drive anything are removed. A gate behind an odd number of inverters keeps its enable.
proc buffer_kind {cell} {
  if {[regexp {^(INV|BUF|HB)} [[$cell getMaster] getName] -> kind] &&
      [llength [lmap iterm [$cell getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] == 1} {
    return $kind
  }
  return ""
}

# Find the net nearest an input port with the same polarity, when a net lies in the port's buffer tree
# The copies' reset inputs then leave the reset tree at its root, and the repair buffers them as a tree of their own.
proc port_tree_root {net} {
  set path {}
  set parity 0
  set walked $net
  while {[set driver [$walked getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set kind [buffer_kind $cell]
    if {$kind eq ""} {
      return $net
    }
    lappend path [list $walked $parity]
    if {$kind eq "INV"} {
      set parity [expr {1 - $parity}]
    }
    set walked [[lindex [lmap iterm [$cell getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
  }
  if {![llength [$walked getBTerms]]} {
    return $net
  }
  foreach step [lreverse $path] {
    if {[lindex $step 1] == 0} {
      return [lindex $step 0]
    }
  }
  return $net
}

# Give the copies a buffer of their own behind the port's buffer
# Repair otherwise buffered the copies into the port's tree of thousands of loads, three levels deep, and the reset's
# path to the earliest clock gates missed setup by 53 ps. The port itself keeps its one buffer.
proc gate_feed {net} {
  global gate_feeds
  if {[info exists gate_feeds($net)]} {
    return $gate_feeds($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [buffer_kind [$driver getInst]] ne "BUF"} {
    return $net
  }
  set port_buffer [$driver getInst]
  set port_net [[lindex [lmap iterm [$port_buffer getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
  if {![llength [$port_net getBTerms]]} {
    return $net
  }
  set block [ord::get_db_block]
  set name [regsub -all {[^A-Za-z0-9_]+} [$port_net getName] _]_gate_feed
  set buffer [odb::dbInst_create $block [$port_buffer getMaster] ${name}_buffer]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect $net
    } elseif {[$iterm isOutputSignal]} {
      set feed [odb::dbNet_create $block $name]
      [$buffer findITerm [[$iterm getMTerm] getName]] connect $feed
    }
  }
  lassign [$port_buffer getLocation] x y
  $buffer setOrient [$port_buffer getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: the clock gate enables of [$port_net getName] take a buffer of their own"
  set gate_feeds($net) $feed
  return $feed
}

proc clone_gate_enables {} {
  global clock_gate_map
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set cloned 0
  set removed 0
  set gates [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ni $clock_gate_map} continue; set inst }]
  foreach gate $gates {
    set enable [$gate findITerm ENA]
    set net [$enable getNet]
    set chain {}
    set inversions 0
    set source NULL
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      set kind [buffer_kind $cell]
      if {$kind ne ""} {
        lappend chain $cell
        if {$kind eq "INV"} {
          incr inversions
        }
        set net [[lindex [lmap iterm [$cell getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
        continue
      }
      set source $cell
      break
    }
    if {$source eq "NULL" || $inversions % 2} {
      continue
    }
    lassign [$gate getLocation] x y
    lassign [$source getLocation] source_x source_y
    if {abs($x - $source_x) + abs($y - $source_y) <= $reach} {
      continue
    }

    set name [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_enable
    set copy [odb::dbInst_create $block [$source getMaster] ${name}_copy]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [gate_feed [port_tree_root [$iterm getNet]]]
      } elseif {[$iterm isOutputSignal]} {
        set output [$copy findITerm [[$iterm getMTerm] getName]]
      }
    }
    set copy_net [odb::dbNet_create $block $name]
    $output connect $copy_net
    $enable disconnect
    $enable connect $copy_net
    $copy setOrient R0
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr cloned

    foreach cell [concat $chain [list $source]] {
      set loads 0
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set cell_net [$iterm getNet]
          set loads [expr {[llength [$cell_net getITerms]] + [llength [$cell_net getBTerms]] - 1}]
        }
      }
      if {$loads > 0} {
        break
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $cell_net
      incr removed
    }
  }
  puts "eco: $cloned clock gate enables copied beside their gates, $removed cells left without loads removed"
}
