# Order the top's chains by the built clock tree, one band at a time
#
# The chains were stitched by location after placement, before the tree existed, and most of their links joined
# leaves of separate branches, whose derated skew took the top's scan link hold buffers. Each chain keeps its own
# flip-flops, its ports and its length, so the chains stay balanced as the location order cut them. Its
# flip-flops are split by the half of the die that they stand in, each half is ordered by the tree (branches
# latest first, one leaf's flip-flops in a walk from the nearest), and the halves follow one another, the half
# of the chain's first flip-flop first. A chain therefore crosses between the bands at most once, since the
# functional mode times every link at the core clock and the tree's order over both bands joined registers up to
# 800 um apart.

source flow/common/scan_links.tcl

# Read one chain from its scan input port, through the links, to its last flip-flop
proc chain_flops {bit next first} {
  global scan_in_port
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
  return $flops
}

proc restitch_top_chains {bits} {
  global scan_in_port scan_out_port tree_flops tree_children tree_weight tree_members
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

  # Read the chains as stitched
  set next {}
  set first {}
  foreach flop [scan_flops] {
    set scan_input [$flop findITerm SI]
    lassign [link_source $scan_input] source
    if {$source eq "port"} {
      set net [$scan_input getNet]
      while {![llength [$net getBTerms]]} {
        set net [repeater_input [[$net getFirstOutput] getInst]]
      }
      dict set first [[lindex [$net getBTerms] 0] getName] $flop
    } else {
      dict set next $source $flop
    }
  }

  set links 0
  set crossings 0
  foreach bit $bits {
    set flops [chain_flops $bit $next $first]
    set length [llength $flops]
    set root [tree_root [[lindex $flops 0] findITerm CLK]]
    set root_net [[$block findBTerm $root] getNet]

    # The halves, the half of the first flip-flop first
    set halves {south {} north {}}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      dict lappend halves [expr {$y < $middle ? "south" : "north"}] $flop
    }
    lassign [[lindex $flops 0] getLocation] x y
    set sides [expr {$y < $middle ? {south north} : {north south}}]

    # Order each half by the tree, the walk going on from where the last half ended
    set port_box [[port_of "$scan_in_port\[$bit\]"] getBBox]
    set x [$port_box xMin]
    set y [$port_box yMin]
    set ordered {}
    set used 0
    foreach side $sides {
      set members [dict get $halves $side]
      if {![llength $members]} {
        continue
      }
      incr used
      array unset tree_flops
      array unset tree_children
      array unset tree_weight
      set tree_members {}
      foreach flop $members {
        dict set tree_members $flop 1
      }
      lassign [tree_node $root_net] count
      if {$count != [llength $members]} {
        error "scan: the tree of $root reaches $count of the [llength $members] flops of chain $bit in the $side half"
      }
      lassign [tree_order $root_net $x $y] half x y
      lappend ordered {*}$half
    }
    incr crossings [expr {$used - 1}]
    if {[llength $ordered] != $length || [llength [lsort -unique $ordered]] != $length} {
      error "scan: chain $bit was ordered into [llength $ordered] flops, [llength [lsort -unique $ordered]] distinct, of $length"
    }

    # Stitch the chain again between its port buffers
    set previous [chain_head [port_of "$scan_in_port\[$bit\]"]]
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr links
    }
    set tail [chain_tail [port_of "$scan_out_port\[$bit\]"]]
    $tail disconnect
    $tail connect $previous
    puts "scan: chain $bit on $root holds $length flops, ending at [[lindex $ordered end] getName]"
  }
  unset tree_members
  puts "scan: $links links restitched with $crossings crossings between the halves,\
    [remove_idle_repeaters] repeaters left without loads removed"
  buffer_port_links

  # Fail on a scan flop that feeds itself
  foreach flop [scan_flops] {
    if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
      error "scan: [$flop getName] feeds itself"
    }
  }
}
