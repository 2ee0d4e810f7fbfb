# Router options beyond OpenROAD's

# Bound the skew of the clock tree
# The tree builder spends skew on timing unless -max_skew bounds it, and the bound also reserves room for routing.
proc tree_skew_options {skew} {
  list -max_skew $skew
}

# Extract a layout that the router left with shorts
# Extraction otherwise keeps no parasitics at all, and the final timing report would have nothing to time; the
# router's markers are counted and reported on their own.
proc extraction_options {} {
  list -allow_connection_faults
}

# Repair a routed layout without moving its cells
# Setup repair otherwise moves cells along late paths, and one round then changed 3,881 cells and left 47 markers.
proc routed_setup_options {} {
  list -skip_cell_moves
}

# Pad hold only where it misses
# Hold repair otherwise pads ends that meet hold narrowly, about 1,100 buffers in every round on the routed layout.
proc routed_hold_options {} {
  list -hold_missed_only
}

# Let repair on the routed layout spend more area on slack
# At the default trade the setup repair stopped with the last misses left, since it priced 1% of the period at
# about 1% of the area.
proc routed_repair_trade {} {
  set_opt_config -area_per_period 20
}

# Repair hold on a routed layout without moving cells
proc routed_hold_in_place_options {} {
  list -skip_cell_moves
}
