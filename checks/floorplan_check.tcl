# Partition floorplan and scan check

source $::env(FLOW_SETTINGS)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

proc is_synchronizer {name} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc read_layout {def} {
  global lef_dir cell_lefs macro_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef $cell_lefs {
    read_lef $lef_dir/$lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  read_def $def
  puts "check: reading $def"
  ord::get_db_block
}


# Read the layout of the floorplan or of the placement
set stage $::env(CHECK_STAGE)
set block [read_layout $::env(CHECK_DEF)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Measure the starting utilization
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
  verdict utilization [expr {abs($utilization - $core_utilization) <= 0.02}] \
    [format "%.1f%% of the core, %.1f%% wanted within 2 points" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
verdict macro_count [expr {[llength $macros] == 13}] "[llength $macros] SRAM macros, 13 wanted"

# Hold every macro inside the core on the site and row grid, apart, upright, with its pins facing a channel
# and a keep-out around it
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set channel_least 10.0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set faults {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
    lappend faults "off the site and row grid"
  }
  if {[$inst getOrient] ni $macro_orients} {
    lappend faults "turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }

  # Find the side that holds the signal pins
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMax] == [$box xMax]} {
      incr east
    } elseif {[$pin xMin] == [$box xMin]} {
      incr west
    }
  }
  if {$east + $west == 0} {
    lappend faults "no signal pins on a vertical edge"
  }
  set facing [expr {$east > $west ? "east" : "west"}]

  # Measure the channel in front of the pins to the next macro or the core edge
  set limit [expr {$facing eq "east" ? [$core xMax] : [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$facing eq "east" && [$other_box xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$other_box xMin])}]
    } elseif {$facing eq "west" && [$other_box xMax] <= [$box xMin]} {
      set limit [expr {max($limit, [$other_box xMax])}]
    }
  }
  set room [expr {abs($limit - ($facing eq "east" ? [$box xMax] : [$box xMin])) / double($dbu)}]
  if {$room < $channel_least} {
    lappend faults [format "pins face a channel of %.1f um" $room]
  }

  # Find the keep-out
  set kept 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set kept 1
    }
  }
  if {!$kept} {
    lappend faults "no keep-out of $macro_halo um"
  }
  verdict "macro $name" [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults {, }] :
    [format "%s, pins %s across %.1f um, keep-out of %.2f um" [$inst getOrient] $facing $room $macro_halo]}]
}

# Hold every signal port to the spine edge and the pin layers, and the supply pins to M6
set stray {}
set signals 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    incr signals
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        lappend supply_layers $layer
      } elseif {$layer ni $pin_layers || [$shape xMax] != [$die xMax]} {
        lappend stray "[$bterm getName] on $layer"
      }
    }
  }
}
verdict pins [expr {[llength $stray] == 0}] \
  "$signals signal ports on the $pin_edge edge on $pin_layers, [llength $stray] elsewhere [lrange $stray 0 4]"
set supply_layers [lsort -unique $supply_layers]
if {$stage eq "placed"} {
  verdict "supply pins" [expr {$supply_layers eq $max_routing_layer}] "supply pins on $supply_layers, $max_routing_layer wanted"
}

# Hold routing to the partition's layers
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
verdict layers [expr {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M6" && [llength $high] == 0}] \
  "routing on $min_routing_layer to $max_routing_layer, [llength [lsort -unique $high]] nets above it"

# Measure the M6 reservation
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserve_layer && [$box getDX] >= 0.9 * [$core dx]} {
    incr reserved [$box getDY]
  }
}
set share [expr {double($reserved) / [$core dy]}]
verdict reservation [expr {$share >= 1.0 / 3}] [format "%.1f%% of %s held for the top, a third wanted" [expr {100 * $share}] $reserve_layer]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    return "none"
  }
  [lindex [$net getBTerms] 0] getName
}

# Walk every scan chain from its input port to its output port
if {$stage ne "placed"} {
  if {$failures} {
    puts "check: FAIL, $failures findings"
    exit 1
  }
  puts "check: PASS"
  exit 0
}
# Find the next scan input or the scan output behind a net, through buffers and inverters
# Repair may put a clock inverter (CKINV) on a scan input.
proc next_hop {net output} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverters
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} {
        return [list end $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $inverters]
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] kind]} {
        set driven [[$inst findITerm Y] getNet]
        if {$driven ne "NULL"} {
          lappend queue [list $driven [expr {$inverters + ($kind in {INV CKINV})}]]
        }
      }
    }
  }
  list none {} $inverters
}

set lengths {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set output "$scan_out_port\[$index\]"
  set roots {}
  set length 0
  set inversions 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= 2 * $scan_chain_limit} {
    lassign [next_hop $net $output] kind object inverters
    incr inversions $inverters
    if {$kind eq "end"} {
      set ended 1
      break
    } elseif {$kind eq "none"} {
      break
    }
    lappend roots [clock_root [$object findITerm CLK]]
    set last [$object getName]
    incr inversions
    incr length
    set net [[$object findITerm QN] getNet]
  }
  set roots [lsort -unique $roots]
  lappend lengths $length
  verdict "chain $index" [expr {$ended && $length <= $scan_chain_limit && [llength $roots] == 1 && ![is_synchronizer $last]}] \
    "$length flops on $roots from $scan_in_port\[$index\] to [expr {$ended ? $output : "no output"}], $inversions inversions"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict balance [expr {$spread < $scan_chain_count}] "chain lengths $lengths differ by $spread"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict coverage [expr {$scan_flops == [tcl::mathop::+ {*}$lengths]}] "$scan_flops scan flops, [tcl::mathop::+ {*}$lengths] in chains"

# End with the verdict
if {$failures} {
  puts "check: FAIL, $failures findings"
  exit 1
}
puts "check: PASS"
