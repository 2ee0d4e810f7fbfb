# Partition global placement

source flow/common/open_stage.tcl
open_stage $results/4_power_grid.odb

# Keep the cells thinner south-west of the event FIFO, where global routes crowded between the queue update's
# arithmetic and the FIFO's pins
set thin_region [create_blockage -region {64.0 40.0 87.0 58.0} -max_density 45]

# Spread the cells for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Remove the blockage, which covers fixed row-end cells that the placement check refuses under it
odb::dbBlockage_destroy $thin_region

save_stage 5_global_place
