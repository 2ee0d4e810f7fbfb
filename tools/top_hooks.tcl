# Router options of the top beyond OpenROAD's

# Leave nets into and over the partitions to timing alone
# Design repair otherwise buffers every such net for sharper edges against crosstalk, which no limit asks for. At
# global route that put 11,215 buffers on the buses between the bands and the partitions and cost setup at SS.
proc spare_partition_nets {} {
  set_signoff_parts -noise_cures 0
}

# Keep the clock trunk's nets on the upper vertical layers
# M6 and M7 have about two thirds of M5's resistance, and the trunk crosses the die along the spine.
proc trunk_layers {nets} {
  set_net_routing -layers M6-M7 [get_nets $nets]
}

# Keep long signal nets on M6 and M7
proc long_net_layers {nets} {
  set_net_routing -layers M6-M7 [get_nets $nets]
}

# Give the long late nets room on the global routes
# Setup repair on the global routes then keeps the tracks beside a long late net free, which takes its coupling off,
# and widens it from M4 up where tracks are left. The buses from the north band to the southern rows ran at about
# 950 ps a mm against 345 for the best wires.
proc top_late_nets {} {
  set_opt_config -wide_late_nets 1
}
