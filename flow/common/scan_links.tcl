# Scan chain links: walking them, and ordering the chains by the built clock tree

# A repeater has one input signal pin and is a buffer or an inverter
proc is_repeater {inst} {
  if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1}
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan flops, in the dictionary order of their names
proc scan_flops {} {
  set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} continue
    set master
  }]]
  instances_of $masters
}

# Walk back from a scan input through repeaters to the flop or port that drives it
# Returns the source flop or "port", the repeaters passed and how many of them are hold buffers.
proc link_source {iterm} {
  set net [$iterm getNet]
  set buffers 0
  set holds 0
  while {1} {
    if {$net eq "NULL"} {
      error "scan: [[$iterm getInst] getName]/SI has no driver"
    }
    if {[llength [$net getBTerms]]} {
      return [list port $buffers $holds]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list $inst $buffers $holds]
    }
    if {![is_repeater $inst]} {
      error "scan: [[$iterm getInst] getName]/SI is driven through [$inst getName], which is no repeater"
    }
    incr buffers
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
    set net [repeater_input $inst]
  }
}

# Restitch the chains in the order of the built clock tree
# Consecutive flops then share a leaf, whose common clock path takes the derated skew out of the link's hold check,
# and a chain passes from one branch to the next from the later to the earlier clock. Each chain keeps its ports,
# its clock root and its length.
proc clock_midway {flop} {
  set pin [get_pins [$flop getName]/CLK]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    error "scan: no clock arrives at [$flop getName]/CLK"
  }
  expr {($early + $late) / 2}
}

# Collect a clock net's scan flops and child nets, the subtree's flop count and arrival sum
proc tree_node {net} {
  global tree_flops tree_children tree_weight
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    }
  }
  set count [llength $flops]
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [clock_midway $flop]}]
  }
  set kept {}
  foreach child $children {
    lassign [tree_node $child] child_count child_sum
    if {$child_count} {
      lappend kept $child
      incr count $child_count
      set sum [expr {$sum + $child_sum}]
    }
  }
  set tree_flops($net) $flops
  set tree_children($net) $kept
  set tree_weight($net) [list $count $sum]
  list $count $sum
}

# Order the flops of a group by a nearest-neighbour walk from a point
proc walk_flops {flops x y} {
  set ordered {}
  set left {}
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    lappend left [list $flop $fx $fy]
  }
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend ordered $flop
    set left [lreplace $left $best $best]
  }
  list $ordered $x $y
}

# Visit a clock net's branches, latest first, and its own flops as one branch
proc tree_order {net x y} {
  global tree_flops tree_children tree_weight
  set items {}
  if {[llength $tree_flops($net)]} {
    set sum 0.0
    foreach flop $tree_flops($net) {
      set sum [expr {$sum + [clock_midway $flop]}]
    }
    lappend items [list flops [expr {$sum / [llength $tree_flops($net)]}]]
  }
  foreach child $tree_children($net) {
    lassign $tree_weight($child) count sum
    lappend items [list $child [expr {$sum / $count}]]
  }
  set ordered {}
  foreach item [lsort -real -decreasing -index 1 $items] {
    set what [lindex $item 0]
    if {$what eq "flops"} {
      lassign [walk_flops $tree_flops($net) $x $y] flops x y
    } else {
      lassign [tree_order $what $x $y] flops x y
    }
    lappend ordered {*}$flops
  }
  list $ordered $x $y
}

# Find the net that a chain starts from and the pin or port that ends it
proc chain_head {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *_port_buffer [[$iterm getInst] getName]]} {
      return [repeater_output [$iterm getInst]]
    }
  }
  return $net
}

proc chain_tail {port} {
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match *_port_buffer [[$driver getInst] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return $port
}

# Remove repeaters left without loads, and nets left without pins
proc remove_idle_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![is_repeater $inst] || [string match *_port_buffer [$inst getName]]} {
        continue
      }
      set output [repeater_output $inst]
      if {$output ne "NULL"} {
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads} {
          continue
        }
      }
      set input [repeater_input $inst]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc restitch_by_tree {bits} {
  global scan_in_port scan_out_port tree_flops tree_children tree_weight
  set block [ord::get_db_block]

  # Read the chains as stitched
  set next {}
  set first {}
  foreach flop [scan_flops] {
    lassign [link_source [$flop findITerm SI]] source
    if {$source eq "port"} {
      set net [[$flop findITerm SI] getNet]
      while {![llength [$net getBTerms]]} {
        set net [repeater_input [[$net getFirstOutput] getInst]]
      }
      dict set first [[lindex [$net getBTerms] 0] getName] $flop
    } else {
      dict set next $source $flop
    }
  }
  set chains {}
  set placed 0
  foreach bit $bits {
    set name "$scan_in_port\[$bit\]"
    if {![dict exists $first $name]} {
      error "scan: no chain starts at $name"
    }
    set flop [dict get $first $name]
    set flops [list $flop]
    while {[dict exists $next $flop]} {
      set flop [dict get $next $flop]
      lappend flops $flop
    }
    set root [tree_root [[lindex $flops 0] findITerm CLK]]
    dict lappend chains $root [list $bit [llength $flops]]
    incr placed [llength $flops]
  }
  if {$placed != [llength [scan_flops]]} {
    error "scan: the chains hold $placed of [llength [scan_flops]] scan flops"
  }

  # Order each root's flops by its tree and cut them into its chains at their lengths
  set links 0
  dict for {root members} $chains {
    array unset tree_flops
    array unset tree_children
    array unset tree_weight
    set root_net [[$block findBTerm $root] getNet]
    lassign [tree_node $root_net] count
    set members [lsort -integer -index 0 $members]
    set total [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]]
    if {$count != $total} {
      error "scan: the tree of $root reaches $count scan flops, its chains hold $total"
    }
    set port_box [[port_of "$scan_in_port\[[lindex $members 0 0]\]"] getBBox]
    lassign [tree_order $root_net [$port_box xMin] [$port_box yMin]] ordered
    set start 0
    foreach member $members {
      lassign $member bit length
      set flops [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
      set previous [chain_head [port_of "$scan_in_port\[$bit\]"]]
      foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        incr links
      }
      set tail [chain_tail [port_of "$scan_out_port\[$bit\]"]]
      $tail disconnect
      $tail connect $previous
      puts "scan: chain $bit on $root holds [llength $flops] flops, ending at [[lindex $flops end] getName]"
    }
  }
  puts "scan: $links links restitched, [remove_idle_repeaters] repeaters left without loads removed"

  # Fail on a scan flop that feeds itself
  foreach flop [scan_flops] {
    if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
      error "scan: [$flop getName] feeds itself"
    }
  }
}

# Trace a clock pin back through buffers and clock gates to its port
proc tree_root {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc port_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  return $bterm
}
