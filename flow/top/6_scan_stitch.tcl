# Top scan stitch

source flow/top/open_top.tcl
open_stage $results/5_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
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

# Group the scan flops by clock root
set scan_masters [lsort -unique [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  set master
}]]
set domains {}
foreach flop [instances_of $scan_masters] {
  set root [clock_root [$flop findITerm CLK]]
  set box [$flop getBBox]
  dict lappend domains $root [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
}

# Share the chains among the clock roots by their flop counts, at least one a root
# The largest root takes what the others leave.
set total 0
set largest ""
dict for {root flops} $domains {
  incr total [llength $flops]
  if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
    set largest $root
  }
}
set roots [lsort [dict keys $domains]]
set shares {}
set left $scan_chain_count
foreach root $roots {
  if {$root ne $largest} {
    set share [expr {max(1, round($scan_chain_count * double([llength [dict get $domains $root]]) / $total))}]
    dict set shares $root $share
    incr left -$share
  }
}
dict set shares $largest $left
if {$left < 1} {
  error "scan: $scan_chain_count chains cannot serve the clock roots $roots"
}

# Order each root's flops as a snake over bands of the core, then cut the snake into balanced chains
# Each chain stays within one clock root, so no chain needs a lockup latch.
set band [expr {round(10.8 * $dbu)}]
set chains {}
foreach root $roots {
  set ordered {}
  foreach entry [dict get $domains $root] {
    lassign $entry x y flop
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $flop]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
  set count [dict get $shares $root]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set start 0} {$start < [llength $ordered]} {incr start $length} {
    lappend chains [list $root [lrange $ordered $start [expr {$start + $length - 1}]]]
  }
}
if {[llength $chains] != $scan_chain_count} {
  error "scan: [llength $chains] chains formed, $scan_chain_count wanted"
}

proc port_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  return $bterm
}

# Stitch each chain from its scan input through QN to SI, which inverts the data at every flop
set index 0
foreach chain $chains {
  lassign $chain root flops
  if {[llength $flops] > $scan_chain_limit} {
    error "scan: chain $index holds [llength $flops] flops, over the limit of $scan_chain_limit"
  }
  set bit [expr {$scan_chain_first + $index}]
  set previous [[port_of "$scan_in_port\[$bit\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$bit\]"]
    [port_of "$scan_in_port\[$bit\]"] connect $previous
  }
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set output [port_of "$scan_out_port\[$bit\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  $output connect $previous
  puts "scan: chain $bit on $root holds [llength $flops] flops, ending at [[lindex $flops end] getName]"
  incr index
}

# Buffer the top's own scan ports, which meet logic only now
# The port keeps the net that bears its name, and the buffer's side takes a new one. A netlist names a port's net
# after the port, so a chain net left with the port's name would join the port to the chain past its buffer.
proc buffer_port {bterm} {
  global port_buffer core_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_name [$bterm getName]
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${name}_port_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    set outside [$bterm getNet]
    if {[$outside getName] ne $port_name} {
      error "scan: port $port_name sits on net [$outside getName]"
    }
    set inside [odb::dbNet_create $block ${name}_buffered]
    foreach iterm [$outside getITerms] {
      $iterm disconnect
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside
  } else {
    set inside [$bterm getNet]
    set outside [odb::dbNet_create $block $port_name]
    if {$outside eq "NULL"} {
      error "scan: a net named $port_name is in the way of its port"
    }
    $bterm disconnect
    $bterm connect $outside
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {round(($core_margin + 1.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
}

for {set bit $scan_chain_first} {$bit < $scan_chain_first + $scan_chain_count} {incr bit} {
  buffer_port [port_of "$scan_in_port\[$bit\]"]
  buffer_port [port_of "$scan_out_port\[$bit\]"]
}
puts "scan: [expr {2 * $scan_chain_count}] scan ports of the top's chains buffered"

# Fail on a chain port whose net is not its own or meets anything but its buffer
for {set bit $scan_chain_first} {$bit < $scan_chain_first + $scan_chain_count} {incr bit} {
  foreach port [list "$scan_in_port\[$bit\]" "$scan_out_port\[$bit\]"] {
    set net [[port_of $port] getNet]
    set pins [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
    set buffer "[string map {[ _ ] {}} $port]_port_buffer"
    if {[$net getName] ne $port || $pins ne [list $buffer]} {
      error "scan: port $port is on net [$net getName] with $pins"
    }
  }
}

# Fail on a scan flop that still feeds itself
foreach flop [instances_of $scan_masters] {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    error "scan: [$flop getName] is in no chain"
  }
}

# Repeat the long spine nets and buffer scan_en for slew and load, then repair setup on the estimated wires
estimate_parasitics -placement
report_slack "before repair"
repair_design
estimate_parasitics -placement
report_slack "after design repair"
repair_setup
report_slack "after setup repair"

# Legalize inside the fences
legalize
check_placement -verbose
estimate_parasitics -placement
report_slack "after legalization"
report_area placed

save_stage 6_scan_stitch
write_def $results/6_scan_stitch.def
write_verilog -remove_cells $tap_master $results/6_scan_stitch.v

# Write a copy without the scan outputs for the equivalence check
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $tap_master $results/6_scan_stitch.noscan.v
