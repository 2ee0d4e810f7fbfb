# ECO repair on the routed patch

source flow/top/open_top.tcl
source flow/eco/eco_cells.tcl
source tools/layout_hooks.tcl
open_corners $results/3_route.odb
time_with_tree
source $::env(ECO_PATCH)
set block [ord::get_db_block]

# Extract the routes as sign-off does and time them
proc time_as_signed_off {round} {
  global results
  write_def $results/4_repair.def
  exec env EXTRACT_DEF=$results/4_repair.def EXTRACT_SPEF=$results/4_repair.spef \
    openroad -exit -no_splash -threads 4 flow/top/extract_def.tcl > $results/4_repair_extract.log 2>@1
  read_spef $results/4_repair.spef
  report_corners "eco round $round"
  expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0}
}

# Report the worst paths into the changed endpoints
proc report_added_paths {round} {
  global results eco_rewired
  set pins {}
  foreach entry $eco_rewired {
    lassign $entry inst_name pin
    lappend pins [get_pins "$inst_name/$pin"]
  }
  set file $results/4_repair_paths_$round.txt
  report_checks -to $pins -path_delay max -group_path_count 5 -digits 1 > $file
  report_checks -to $pins -path_delay min -group_path_count 5 -digits 1 >> $file
  foreach corner {slow fast} {
    puts [format "timing: eco round %s %s into the changed endpoints, setup %.1f ps, hold %.1f ps" $round $corner \
      [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner $corner] 0] slack] \
      [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner $corner] 0] slack]]
  }
}

# Hold every start cell and net, so that repair sizes and buffers the added logic alone
# Cells and nets that the release already holds keep their mark, and the others are let go again after repair.
set start_cells {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} {
    dict set start_cells [$inst getName] 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![is_fill $inst] && ![$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![string match eco_* [$net getName]] && ![$net isDoNotTouch] &&
      [lsearch -exact $eco_touched_nets [$net getName]] < 0} {
    lappend held_nets [$net getName]
  }
}
puts "eco: [llength $held_cells] start cells and [llength $held_nets] start nets held in repair"

# Repair the added logic on the extracted routes and route what changed
proc repair_round {round} {
  global eco_setup_margin eco_hold_margin start_cells eco_fill_reach held_cells held_nets
  global_route -start_incremental
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held_nets]
  repair_design
  repair_setup -setup_margin $eco_setup_margin {*}[routed_setup_options]
  repair_hold -hold_margin $eco_hold_margin
  unset_dont_touch [get_cells $held_cells]
  unset_dont_touch [get_nets $held_nets]
  set added [eco_added_cells $start_cells]
  clear_fill_under $added $eco_fill_reach
  legalize_added_cells $added $start_cells
  check_placement
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  set rerouted [reroute_nets $nets]
  global_route -end_incremental
  detailed_route -output_drc $::results/4_repair_drc.rpt -verbose 0
  puts "eco: round $round repaired [llength $added] added cells, $rerouted nets rerouted, \
    [count_markers $::results/4_repair_drc.rpt] violations left"
}

set eco_fill_reach 1.0

# Pad hold on the added paths by 10 ps
# On the short path from trd_data[10] through the kept test the stage read hold 7.5 ps better than sign-off at FF,
# which then missed by 0.5 ps. Every start cell and net is held, so only added nets take hold buffers.
set eco_hold_margin 10

# Repair setup on the added paths to 20 ps
# Flat timing counts the port budgets from the mean clock of every register, the partitions' included, which came
# 6 ps later than these constraints' reference, and a run repaired to 10 ps missed flat setup by 3.0 ps.
set eco_setup_margin 20
set met [time_as_signed_off 0]
report_added_paths 0
for {set round 1} {$round <= 2 && !$met} {incr round} {
  repair_round $round
  set met [time_as_signed_off $round]
  report_added_paths $round
}
report_area repaired

save_stage 4_repair
