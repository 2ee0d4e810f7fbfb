# Partition repair behind the clock tree

source flow/partition/corners.tcl
open_corners $results/9_clock_tree.odb
estimate_parasitics -placement
time_with_tree
report_corners tree

# Copy each far enable gate beside its clock gate before the repair, which may still move cells here
source flow/partition/gate_enables.tcl
clone_gate_enables

# Repair limits, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement
estimate_parasitics -placement
report_corners repaired
report_tree repaired
report_area repaired

save_stage 10_tree_repair
