# Top extraction as sign-off reads it

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_SETTINGS)

# Read the kit, the partition abstract and the routed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform_dir/lef/$lef
}
read_lef $::env(TOP_PARTITION_LEF)
read_def $::env(EXTRACT_DEF)

# Give each cut layer the kit's via resistance
# The technology LEF has none, and the platform's RC script sets them only for estimates, in kilohms.
set rc_script [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_script
if {$cuts == 0} {
  error "extract: $platform_dir/setRC.tcl gives no via resistance"
}
puts "extract: $cuts cut layers given the kit's via resistance"

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
