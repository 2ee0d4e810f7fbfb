# Slack through each partition pin as the top reads it on the partition's views

source flow/partition/corners.tcl

set started [clock milliseconds]

# Stop the run on a finding
proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

# Read the run's settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_REPORTS FLAT_TOP FLAT_PARTITION FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF
    FLAT_VIEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set sdc $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set view $::env(FLAT_VIEW)
set tag "$mode $corner"
foreach input [list $sdc $top_netlist $top_spef $view] {
  if {![file isfile $input] || [file size $input] == 0} {
    fail "$tag input $input is missing or empty"
  }
}
file mkdir $reports
puts "views: $tag top $top_netlist with $top_spef on $view"

# Read the corner's cells, the SRAMs and the partition's view of the same corner, one corner alone
read_process $corner
read_liberty $view
read_verilog $top_netlist
link_design $top
set copies [lsort -dictionary [lmap cell [get_cells * -quiet -filter "ref_name == $partition"] { get_full_name $cell }]]
if {[llength $copies] == 0} {
  fail "$tag $top holds no copy of $partition"
}
read_spef $top_spef

# Read the mode's constraints with the tree built, as the flat session does
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set sram_masters [get_lib_cells [lmap macro $macro_masters { string cat */ $macro }]]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters
read_spef $top_spef
puts [format "views: %s %d copies of %s, setup WNS %.1f ps hold WNS %.1f ps" $tag [llength $copies] $partition \
  [worst_slack -max] [worst_slack -min]]

# Take the top's port budgets off, as the flat session does before it records its pins
source checks/port_budgets.tcl
drop_port_budgets $tag $reports/${mode}_${corner}_unbudgeted.sdc

# Record the worst setup and hold slack at each pin of each copy, the clock pin aside as in the flat session
set output $reports/${mode}_${corner}_view_pins.txt
set channel [open $output w]
set recorded 0
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_full_name $pin] eq "$copy/clk"} {
      continue
    }
    set worst {}
    foreach side {max min} {
      set found ""
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${side}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($found eq "" || $slack < $found)} {
          set found $slack
        }
      }
      lappend worst [expr {$found eq "" ? "untimed" : [format %.3f $found]}]
    }
    puts $channel [list [get_full_name $pin] [get_property $pin direction] {*}$worst]
    incr recorded
  }
}
close $channel
puts [format "views: %s slack through %d pins of the copies in %s (%.1f s)" $tag $recorded $output \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
