# Partition abstract

source flow/partition/corners.tcl
set views $::env(VIEW_DIR)
read_process SS
read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef $views/$design_name.lef

# Write the abstract with every used layer closed over the die
write_abstract_lef -bloat_occupied_layers $lef

# Find the reserved M6 bands, held in the layout as routing obstructions
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserve_layer} {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
if {![llength $bands]} {
  error "abstract: no $reserve_layer bands in $::env(VIEW_SOURCE)"
}

# Open the bands in the abstract's M6 obstruction, so that the top may route its buses over the partition
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
proc rect {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }]
}

# Open M6 beside each M6 pin, so that the top can land on it
# A pin under the obstruction has no access at the top, and the router's cuts there all short. Each window reaches
# a track and a half either side and a little way into the die, and the partition's own M6 shapes of other nets
# inside it are kept as exact obstructions. The pin's own wire, which touches it, is left out. The router counts
# the closed obstruction as wide metal, which wants 0.072 um, so a window of one track either side left the top's
# wire on the pin 0.064 um from it, and 3,474 M6 spacing markers.
set window_side [expr {round(0.096 * $dbu)}]
set window_depth [expr {round(0.1 * $dbu)}]
set windows {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $reserve_layer} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend windows [list [expr {[$box xMin] - $window_depth}] [expr {[$box yMin] - $window_side}] \
          $width [expr {[$box yMax] + $window_side}]]
      }
    }
  }
}
if {![llength $pins]} {
  error "abstract: no $reserve_layer pins in $::env(VIEW_SOURCE)"
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
    [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc touches {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
    [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}
proc subtract {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach rect $rects {
    if {![overlaps $rect $cut]} {
      lappend pieces $rect
      continue
    }
    lassign $rect x0 y0 x1 y1
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
  }
  return $pieces
}

# Read the exact M6 shapes from an abstract without bloat
set exact_lef $views/exact_shapes.lef
write_abstract_lef -bloat_factor 0 $exact_lef
set exact {}
set layer_name ""
set in_obs 0
set input [open $exact_lef]
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
  } elseif {$in_obs && $layer_name eq $reserve_layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    lappend exact [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  } elseif {$in_obs && [regexp {^\s*END\s} $line]} {
    set in_obs 0
  }
}
close $input
file delete $exact_lef
if {![llength $exact]} {
  error "abstract: no $reserve_layer shapes in the exact abstract"
}

# Cut the windows, then put back the other nets' shapes inside them
set closed {}
set covered 0
foreach band [lsort -integer -index 0 $bands] {
  lassign $band bottom top left right
  lappend closed [list 0 $covered $width $bottom] [list 0 $bottom $left $top] [list $right $bottom $width $top]
  set covered $top
}
lappend closed [list 0 $covered $width $height]
foreach window $windows {
  set closed [subtract $closed $window]
}
set kept 0
foreach shape $exact {
  set inside 0
  foreach window $windows {
    if {[overlaps $shape $window]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    continue
  }
  set own 0
  foreach pin $pins {
    if {[touches $shape $pin]} {
      set own 1
      break
    }
  }
  if {!$own} {
    lappend closed $shape
    incr kept
  }
}
set open_m6 [list "    LAYER $reserve_layer ;"]
foreach rect $closed {
  lappend open_m6 [rect {*}$rect]
}
puts "views: [llength $windows] $reserve_layer pin windows open, $kept shapes of other nets kept inside them"

set input [open $lef]
set text [read $input]
close $input
set obs [string first "  OBS" $text]
set pattern "    LAYER $reserve_layer ;\n     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;"
if {$obs < 0 || ![regexp -start $obs -indices $pattern $text span]} {
  error "abstract: $lef has no $reserve_layer obstruction over the die"
}
set text [string replace $text {*}$span [join $open_m6 "\n"]]
set output [open $lef w]
puts -nonewline $output $text
close $output
puts "views: wrote $lef from $::env(VIEW_SOURCE), [llength $bands] $reserve_layer bands open"
