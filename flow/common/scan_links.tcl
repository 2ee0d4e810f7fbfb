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
# its clock root and its length. A block whose outputs the level above times from its views buffers the links of
# the registers that launch them.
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
  global tree_flops tree_children tree_weight tree_members
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {![info exists tree_members] || [dict exists $tree_members $inst]} {
        lappend flops $inst
      }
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
# Each chain keeps the buffers of its ports: the head is the last net of the repeaters that the input port alone
# feeds, and the tail the input of the first repeater that feeds the output port alone.
proc only_load {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [llength [$net getBTerms]] <= 1} {
    return [lindex $loads 0]
  }
  return NULL
}

proc chain_head {port} {
  set net [$port getNet]
  while {[set load [only_load $net]] ne "NULL" && [is_repeater [$load getInst]]} {
    set net [repeater_output [$load getInst]]
  }
  return $net
}

proc chain_tail {port} {
  set tail $port
  set net [$port getNet]
  if {[llength [$net getITerms]] != 1} {
    return $port
  }
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
    set tail [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$tail getNet]
    if {[only_load $net] eq "NULL"} {
      break
    }
  }
  return $tail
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

proc restitch_by_tree {bits {buffer_ports 0}} {
  global scan_in_port scan_out_port tree_flops tree_children tree_weight tree_members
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
    dict lappend chains $root [list $bit [llength $flops] $flops]
    incr placed [llength $flops]
  }
  if {$placed != [llength [scan_flops]]} {
    error "scan: the chains hold $placed of [llength [scan_flops]] scan flops"
  }

  # Order each root's flops by its tree and cut them into its chains at their lengths
  set links 0
  dict for {root members} $chains {
    set members [lsort -integer -index 0 $members]
    set root_net [[$block findBTerm $root] getNet]
    set group $members
    array unset tree_flops
    array unset tree_children
    array unset tree_weight
    set tree_members {}
    foreach member $group {
      foreach flop [lindex $member 2] {
        dict set tree_members $flop 1
      }
    }
    lassign [tree_node $root_net] count
    set total [tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]]
    if {$count != $total} {
      error "scan: the tree of $root reaches $count scan flops of chains that hold $total"
    }
    set port_box [[port_of "$scan_in_port\[[lindex $group 0 0]\]"] getBBox]
    lassign [tree_order $root_net [$port_box xMin] [$port_box yMin]] ordered
    set start 0
    foreach member $group {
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
  unset tree_members
  puts "scan: $links links restitched, [remove_idle_repeaters] repeaters left without loads removed"
  if {$buffer_ports} {
    buffer_port_links
  }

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

# Tell a net that reaches an output port through a few repeaters
proc reaches_output {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]] &&
        [reaches_output [repeater_output [$iterm getInst]] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Give each register that launches an output port a buffer on its scan link
# The link's wire on such a register's output adds to the port's path, which the level above times as it stands: a
# 40 um link gave the partition's img_credit 50 ps more.
proc buffer_port_links {} {
  global scan_link_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered 0
  foreach flop [scan_flops] {
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL" || ![reaches_output $output 3]} {
      continue
    }
    lassign [$flop getLocation] x y
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      insert_buffer -buffer_cell $scan_link_buffer -load_pins [get_pins [[$iterm getInst] getName]/SI] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_link -net_name scan_link_net
      incr buffered
    }
  }
  puts "scan: $buffered links from registers that launch output ports buffered beside them"
}
