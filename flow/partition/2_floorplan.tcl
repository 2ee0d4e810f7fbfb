# Partition floorplan

source flow/common/open_stage.tcl
open_stage $results/1_synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the starting utilization, unless the outline is frozen
# Taps and end caps come to about four per row. The width steps by 0.432 um, a whole number of sites and of the
# M1, M3 and M4 pitches, and the height by two rows.
set row_height 0.27
set site_width 0.054
set tap_master_db [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap_master_db getWidth]) * [$tap_master_db getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area * $core_aspect)}]
set tap_estimate [expr {4 * $core_height / $row_height * $tap_area}]
set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $core_utilization}]
set core_width [expr {0.432 * round(sqrt($core_area / $core_aspect) / 0.432)}]
set core_height [expr {0.54 * round($core_width * $core_aspect / 0.54)}]
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
  puts "floorplan: outline frozen"
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_estimate]
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

# Make the die, core and rows
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Snap macro corners to sites across and to 2.16 um up, where the M4 pins meet their tracks
proc snap {value step mode} {
  set count [expr {$value / $step}]
  set count [expr {$mode eq "down" ? floor($count + 1e-6) : ceil($count - 1e-6)}]
  expr {round($count) * $step}
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put_macro {inst x y orient} {
  set x [expr {$::core_left + [snap [expr {$x - $::core_left}] $::site_width down]}]
  set y [snap $y 2.16 down]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Stack the image banks on the outer edge, pins east to the comparators
set banks [instances_of fakeram7_128x64]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set column_height [expr {[llength $banks] * ($bank_height + $bank_gap) - $bank_gap}]
set bank_top [expr {$core_top - ($core_height - $column_height) / 2}]
set bank_top [expr {[snap [expr {$bank_top - $column_height}] 2.16 up] + $column_height}]
foreach bank $banks {
  set bank_top [expr {$bank_top - $bank_height}]
  put_macro $bank $core_left $bank_top MY
  set bank_top [expr {$bank_top - $bank_gap}]
}

# Stand the queue stores beside the bank column at both ends
set stores [instances_of fakeram7_64x256]
lassign [macro_size [lindex $stores 0]] store_width store_height
set store_left [expr {$core_left + $bank_width + $bank_channel}]
put_macro [lindex $stores 0] $store_left [expr {$core_top - $store_height}] MY
put_macro [lindex $stores 1] $store_left [snap $core_bottom 2.16 up] MY
set store_north_bottom [snap [expr {$core_top - $store_height}] 2.16 down]
set store_south_top [expr {[snap $core_bottom 2.16 up] + $store_height}]

# Put the trade buffers under the north store by the trd_ pins, pins west to the logic
set buffers [instances_of fakeregfile_64x64]
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set east_column [expr {$core_right - $spine_channel - $buffer_width}]
set buffer_top [expr {$store_north_bottom - 2 * $macro_halo}]
foreach buffer $buffers {
  set buffer_bottom [snap [expr {$buffer_top - $buffer_height}] 2.16 down]
  put_macro $buffer $east_column $buffer_bottom R0
  set buffer_top $buffer_bottom
}

# Put the event FIFO over the south store by the evt_ pins
set fifo [instances_of fakeregfile_128x64]
put_macro [lindex $fifo 0] $east_column [snap [expr {$store_south_top + 2 * $macro_halo}] 2.16 up] R0

# Keep placement out of the macro halos
foreach inst [instances_of $macro_masters] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep M5 off each SRAM's pin edge
set m5 [[ord::get_db_tech] findLayer M5]
set keepout [expr {round($pin_edge_keepout * $dbu)}]
foreach inst [instances_of $macro_masters] {
  set box [$inst getBBox]
  set pin_boxes [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    $iterm getBBox
  }]
  set pin_low [tcl::mathfunc::min {*}[lmap pin $pin_boxes { $pin yMin }]]
  set pin_high [tcl::mathfunc::max {*}[lmap pin $pin_boxes { $pin yMax }]]
  if {[[lindex $pin_boxes 0] xMin] == [$box xMin]} {
    odb::dbObstruction_create $block $m5 [$box xMin] $pin_low [expr {[$box xMin] + $keepout}] $pin_high
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $keepout}] $pin_low [$box xMax] $pin_high
  }
}

# Place taps and end caps, cutting rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve a third of M6 for the top's buses
set layer [[ord::get_db_tech] findLayer $reserve_layer]
set track_pitch [expr {[$layer getPitch]}]
set band_height [expr {$reserve_tracks * $track_pitch}]
set band_right [expr {round(($core_right - $reserve_edge_gap) * $dbu)}]
set band_bottom [expr {round(($core_bottom + $reserve_offset) * $dbu)}]
set band_count 0
set band_limit [expr {round($core_top * $dbu)}]
while {$band_bottom < $band_limit} {
  set band_top [expr {min($band_bottom + $band_height, $band_limit)}]
  odb::dbObstruction_create $block $layer [expr {round($core_left * $dbu)}] $band_bottom $band_right $band_top
  incr band_count
  set band_bottom [expr {$band_bottom + round($reserve_pitch * $dbu)}]
}
puts "floorplan: $band_count $reserve_layer bands of $reserve_tracks tracks reserved"

# Place the ports on the spine edge, by interface
set grouped {}
foreach {pattern share} $pin_regions {
  lassign $share low high
  set ports [lmap port [get_ports $pattern] { get_name $port }]
  lappend grouped {*}$ports
  set_io_pin_constraint -pin_names $ports \
    -region $pin_edge:[expr {$core_bottom + $low * $core_height}]-[expr {$core_bottom + $high * $core_height}]
}
set others [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $grouped} continue
  set name
}]
set_io_pin_constraint -pin_names $others -region $pin_edge:*
place_pins -hor_layers $pin_layers -ver_layers M5

# Spread the ports over their stretches
# place_pins packs each interface at the middle of its stretch, where the top's router found no room for V6 cuts
# beside the M6 pins. The ports keep its order, and stand at even steps over the whole stretch, alternately on M4
# and on M6 tracks outside the reserved bands.
proc track_nearest {layer_name target} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [$grid getGridY]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return $best
}

set m6_pitch [expr {round([$layer getPitch])}]
set band_clearance [expr {$pin_band_clearance * $m6_pitch}]
set band_spans {}
set band_bottom [expr {round(($core_bottom + $reserve_offset) * $dbu)}]
while {$band_bottom < $band_limit} {
  lappend band_spans [list [expr {$band_bottom - $band_clearance}] \
    [expr {min($band_bottom + $band_height, $band_limit) + $band_clearance}]]
  set band_bottom [expr {$band_bottom + round($reserve_pitch * $dbu)}]
}
proc in_band {y spans} {
  foreach span $spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set die_right [[$block getDieArea] xMax]
set stretches {}
foreach {pattern share} $pin_regions {
  lassign $share low high
  lappend stretches [list [expr {round(($core_bottom + $low * $core_height) * $dbu)}] \
    [expr {round(($core_bottom + $high * $core_height) * $dbu)}]]
}
set m4_ports 0
set m6_ports 0
foreach stretch $stretches {
  lassign $stretch low high
  set ports {}
  foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $low && $y < $high} {
      lappend ports [list $y [$bterm getName]]
    }
  }
  set step [expr {double($high - $low) / [llength $ports]}]
  set last_layer M6
  set index 0
  foreach port [lsort -integer -index 0 $ports] {
    set target [expr {$low + ($index + 0.5) * $step}]
    set y6 [track_nearest M6 $target]
    if {$last_layer eq "M4" && ![in_band $y6 $band_spans]} {
      set layer_name M6
      set y $y6
      incr m6_ports
    } else {
      set layer_name M4
      set y [track_nearest M4 $target]
      incr m4_ports
    }
    set width [expr {$layer_name eq "M4" ? 0.084 : 0.070}]
    set height [expr {$layer_name eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name [lindex $port 1] -layer $layer_name -pin_size [list $width $height] \
      -location [list [expr {double($die_right) / $dbu - $width / 2}] [expr {double($y) / $dbu}]]
    set last_layer $layer_name
    incr index
  }
}
puts "floorplan: $m4_ports ports on M4 and $m6_ports on M6, spread over their stretches"

# Move the centered ports to the middle of their stretch, between two of its ports, on the M4 track nearest the
# midpoint; every other port keeps its place, and with it the placement that routed
set centered_low [expr {round(($core_bottom + [lindex [dict get $pin_regions $centered_stretch] 0] * $core_height) * $dbu)}]
set centered_high [expr {round(($core_bottom + [lindex [dict get $pin_regions $centered_stretch] 1] * $core_height) * $dbu)}]
set stretch_ports {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $centered_low && $y < $centered_high && [$bterm getName] ni $centered_ports} {
    lappend stretch_ports $y
  }
}
set stretch_ports [lsort -integer $stretch_ports]
set middle [expr {[llength $stretch_ports] / 2}]
set gap_low [lindex $stretch_ports [expr {$middle - 1}]]
set gap_high [lindex $stretch_ports $middle]
set gap [expr {($gap_high - $gap_low) / ([llength $centered_ports] + 1)}]
set index 1
foreach name $centered_ports {
  set y [track_nearest M4 [expr {$gap_low + $index * $gap}]]
  if {$y <= $gap_low || $y >= $gap_high} {
    error "floorplan: no M4 track free between the ports at [expr {double($gap_low) / $dbu}] and [expr {double($gap_high) / $dbu}] um for $name"
  }
  place_pin -pin_name $name -layer M4 -pin_size {0.084 0.024} \
    -location [list [expr {double($die_right) / $dbu - 0.042}] [expr {double($y) / $dbu}]]
  puts [format "floorplan: %s moved to %.3f um, between the ports at %.3f and %.3f um" $name [expr {double($y) / $dbu}] \
    [expr {double($gap_low) / $dbu}] [expr {double($gap_high) / $dbu}]]
  incr index
}

# Report the starting utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: utilization %.1f%% of %.1f um2" [expr {100 * $placed_area / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]

save_stage 2_floorplan
write_def $results/2_floorplan.def
