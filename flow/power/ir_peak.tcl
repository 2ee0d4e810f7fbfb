# Static IR of one level at peak power

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(IR_LEVEL)
set run_dir $::env(IR_DIR)
set supply_volts 0.70
file mkdir $run_dir

# Read the kit, the SRAMs and the partition abstract
# The Liberty view only sets the units, kohm and um, for the layer resistances below.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "partition"} {
  source flow/partition/settings.tcl
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
} else {
  read_lef $::env(IR_PARTITION_LEF)
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
puts "ir: $level from $::env(IR_DEF), [llength [$block getInsts]] instances"

# Set wire resistance
# M8 and M9 have no value in the kit, so they take sign-off's 0.01 kohm/um.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1.0e-10

# Load every instance
# An instance without a row gets no power, so that the solver computes none of its own.
set loads [dict create]
set table [open $::env(IR_LOADS)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name watts
  dict set loads $name $watts
}
close $table
set loaded 0
set unloaded 0
set total_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $loads $name]} {
    set watts [dict get $loads $name]
    dict unset loads $name
    incr loaded
  } else {
    set watts 0.0
    incr unloaded
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_watts [expr {$total_watts + $watts}]
}
puts [format "ir: %.3f mW on %d instances, %d instances without a row" [expr {$total_watts * 1e3}] $loaded $unloaded]
if {[dict size $loads] > 0} {
  puts "ir: FAIL [dict size $loads] rows name no instance, such as [lindex [dict keys $loads] 0]"
  exit 1
}

# Set the supply
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Solve each rail
# The top is fed at its bumps. The partition is fed over its M6 pins, which the solver takes as sources when no
# source file is given.
foreach net {VDD VSS} {
  set stem $run_dir/[string tolower $net]
  set sources {}
  if {$level eq "top"} {
    set sources [list -vsrc $::env(IR_VSRC_DIR)/[string tolower $net].vsrc]
  }
  check_power_grid -net $net -error_file $stem.grid_errors
  analyze_power_grid -net $net {*}$sources -voltage_file $stem.voltage.csv -error_file $stem.errors
  puts "ir: $net solved, pin voltages in $stem.voltage.csv"
}
puts "ir: $level done"
