# Hold buffer census of one routed level
#
# Counts the hold buffers (cells named hold*) by the pin they protect, found by following each buffer's output
# through further hold buffers and through single-input repeaters to the first pin that is neither, and measures
# every scan link, from one scan flop's QN to the next flop's SI, by the fast corner's clock arrival at the launch
# and the capture flop. The run writes its figures to CENSUS_OUT, which the targets check reads.

set started [clock milliseconds]

proc fail {message} {
  puts "census: FAIL $message"
  exit 1
}

foreach name {CENSUS_LEVEL CENSUS_DB CENSUS_SPEF CENSUS_SDC CENSUS_OUT FLOW_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(CENSUS_LEVEL)
foreach input [list $::env(CENSUS_DB) $::env(CENSUS_SPEF) $::env(CENSUS_SDC)] {
  if {![file isfile $input] || [file size $input] == 0} {
    fail "$level input $input is missing or empty"
  }
}
if {[file mtime $::env(CENSUS_SPEF)] < [file mtime $::env(CENSUS_DB)]} {
  fail "$level parasitics $::env(CENSUS_SPEF) are older than the layout $::env(CENSUS_DB)"
}

source flow/common/open_stage.tcl
source flow/common/scan_links.tcl

# Read the fast corner alone, with the partition's fast view at the top
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt $cell_vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
if {[info exists ::env(CENSUS_PARTITION_LIB)] && $::env(CENSUS_PARTITION_LIB) ne ""} {
  read_liberty $::env(CENSUS_PARTITION_LIB)
} else {
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $::env(CENSUS_DB)
set ::clock_tree_built 1
read_constraints $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
# A driver whose net has no wire gets no parasitics, so at most 0.1% of the drivers may stay without; an input port
# that meets nothing, such as an unused image bit at the top, is not counted
proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> open] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "$::level the annotation report was not understood: [string range [string trim $text] 0 200]"
  }
  set block [ord::get_db_block]
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      incr open -1
    }
  }
  expr {$open + $partial}
}
set drivers [unannotated]
read_spef $::env(CENSUS_SPEF)
set open [unannotated]
if {$open > 0.001 * $drivers} {
  fail "$level $open of $drivers drivers have no parasitics or only part of them"
}
set block [ord::get_db_block]

# Classify the pin at the end of a hold buffer's walk
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match fake* $name] ? "sram" : "partition"}]
  }
  if {[string match SDF* $name]} {
    return [expr {$pin eq "SI" ? "scan_si" : ($pin eq "D" ? "flop_d" : "flop_other")}]
  }
  if {[string match DFF* $name]} {
    return [expr {$pin eq "D" ? "flop_d" : "flop_other"}]
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  return logic
}

proc is_hold_buffer {inst} {
  expr {[string match hold* [$inst getName]] && [is_repeater $inst]}
}

# Follow a buffer's output to its ends, counting the repeaters passed
proc buffer_ends {inst} {
  set ends {}
  set repeaters 0
  set queue [list [repeater_output $inst]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      lappend ends port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        if {![is_hold_buffer $load]} {
          incr repeaters
        }
        lappend queue [repeater_output $load]
      } else {
        lappend ends [pin_class $iterm]
      }
    }
  }
  list [lsort -unique $ends] $repeaters
}

set order {scan_si sram flop_d clock_gate partition port flop_other logic}
set counts [dict create]
foreach class [concat $order none] {
  dict set counts $class 0
}
set through_repeaters 0
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  lassign [buffer_ends $inst] ends repeaters
  set class none
  foreach candidate $order {
    if {$candidate in $ends} {
      set class $candidate
      break
    }
  }
  dict incr counts $class
  if {$repeaters} {
    incr through_repeaters
  }
}

# Measure the scan links by the fast corner's clock arrival, midway between early and late
proc clock_time {flop} {
  set pin [get_pins [$flop getName]/CLK]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    fail "$::level no clock arrives at [$flop getName]/CLK"
  }
  expr {($early + $late) / 2}
}

set links 0
set port_links 0
set link_buffers 0
set later {0 0 5 0 10 0 20 0}
set skews {}
set buckets {}
foreach bound {-inf 0 5 10 20} {
  dict set buckets $bound {0 0}
}
foreach flop [scan_flops] {
  lassign [link_source [$flop findITerm SI]] source buffers holds
  incr link_buffers $holds
  if {$source eq "port"} {
    incr port_links
    continue
  }
  set skew [expr {[clock_time $flop] - [clock_time $source]}]
  lappend skews $skew
  incr links
  set bucket -inf
  foreach bound {0 5 10 20} {
    if {$skew > $bound} {
      set bucket $bound
    }
  }
  lassign [dict get $buckets $bucket] bucket_links bucket_holds
  dict set buckets $bucket [list [incr bucket_links] [incr bucket_holds $holds]]
  foreach bound {0 5 10 20} {
    if {$skew > $bound} {
      dict incr later $bound
    }
  }
}
if {$links == 0} {
  fail "$level no scan link found"
}
set skews [lsort -real $skews]
set mean [expr {[tcl::mathop::+ {*}$skews] / $links}]

set lines {}
lappend lines "level $level"
lappend lines "hold_buffers $total"
foreach class [concat $order none] {
  lappend lines "class_$class [dict get $counts $class]"
}
lappend lines "through_repeaters $through_repeaters"
lappend lines "scan_links $links"
lappend lines "scan_port_links $port_links"
lappend lines "scan_link_hold_buffers $link_buffers"
foreach bound {0 5 10 20} {
  lappend lines "scan_links_capture_later_$bound [dict get $later $bound]"
}
dict for {bound figures} $buckets {
  lassign $figures bucket_links bucket_holds
  set name [expr {$bound eq "-inf" ? "at_most_0" : "over_$bound"}]
  lappend lines "scan_links_skew_${name} $bucket_links"
  lappend lines "scan_link_hold_buffers_skew_${name} $bucket_holds"
}
lappend lines [format "scan_link_skew_mean_ps %.1f" $mean]
lappend lines [format "scan_link_skew_max_ps %.1f" [lindex $skews end]]
lappend lines [format "scan_link_skew_min_ps %.1f" [lindex $skews 0]]
set output [open $::env(CENSUS_OUT) w]
puts $output [join $lines "\n"]
close $output
foreach line $lines {
  puts "census: $line"
}
puts [format "census: %s done in %.1f s" $level [expr {([clock milliseconds] - $started) / 1000.0}]]
