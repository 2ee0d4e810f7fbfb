# Top layout settings

# Netlist
set design_name event_reconstructor
set site_name asap7sc7p5t

# Standard cells
set cell_vts {LVT RVT SLVT}
set cell_lefs {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}
set macro_masters {}
set partition_master book_partition
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Outline
# Partitions stand in two columns about the spine, each column's pin edge facing it. The die snaps to 0.432 um
# across and 2.16 um up, and each partition copy to the origin nearby that puts its pins on the top's tracks.
set north_band 25.0
set south_band 30.0
set spine_width 30.0
set channel_height 10.0
set channel_limit 12.0
set edge_width 3.0
set core_margin 1.08
set partition_halo 1.08

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Ports by edge
# The core clock enters at the middle of the east edge, where its trunk splits towards both bands.
set port_edges {
  right  middle {clk}
  top    all   {rst_n img_* trd_*}
  bottom all   {evt_*}
  right  south {ring_*}
  bottom spine {scan_* test_mode}
}
set port_hor_layers {M4 M6}
# Vertical ports stay on M5, since M7 pins at the north and south edges met the grid's M7 straps there.
set port_ver_layers {M5}
set port_buffer BUFx4_ASAP7_75t_L

# Partition outputs
# Each partition output drives one top buffer of this cell beside its pin, which repair may size, and the buffer
# stands at most this far from the pin, in um: the partition's timing view lumps the top wire at the pin.
set output_buffer BUFx4_ASAP7_75t_L
set output_buffer_reach 5

# Bands of the top's own logic
# Every cell of these units, and the logic that reads or feeds only them, is fenced into its band, so that the
# spine and the channels are left to the repeaters of repair and the clock tree.
# Both synchronizers of the ring reset, the ring domain's and the core domain's, sit with the ring node in the south
# band, beside their port. In the north band the core domain's one sent the ring's request gate twice along the
# spine, and the core reset into the ring missed by 700 ps at SS.
set band_units {
  north {u_image_steer u_trade_steer u_reset_control}
  south {u_event_merge u_register_ring u_reset_control.u_ring_sync u_reset_control.u_ring_core_sync}
}

# Registers fenced by name, ahead of their units, as regular expressions
# The first stage of the northern partitions' status pins stands in the north band, so that the path from a partition
# of the two northern rows to the register file in the south band is cut in two.
set band_cells {
  north {{^u_register_ring\.u_registers\.(image|drop)_stage\\?\[[0-3]\\?\]}}
}

# Test ports that hold still in function
set static_ports {test_mode scan_en}

# Layers of the long nets
# Only M5 to M7 are open along the spine and over the partitions, so wire estimates take their average.
set estimate_layers {M5 M6 M7}

# Scan
# Seven chains take the core clock's flops and one the ring clock's, each within the limit of 1,000 flops.
set scan_chain_count 8
set scan_chain_first 128
set scan_chain_limit 1000
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_patterns {*_sync.stage_*}
# A register that launches an output port takes its scan link through this buffer beside it
set scan_link_buffer BUFx2_ASAP7_75t_R

# Clock tree
# Clock wires are estimated on M5, and the tree's skew is bounded, or the tree builder spends it on timing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 80
# The clock gates of the RTL, each with the SLVT cell that the tree takes
set clock_gate_map {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_step 100.0
set tap_offset 12.0
# Pads of the port registers' leaves, and of each partition row, which drive two partitions' clock pins. Row pads
# of BUFx4 left a 93 ps edge at those pins; BUFx12 gives 41 ps. Leaves within 30 ps of each other at the tree
# ended with 156 port registers more than 5% of the period (44.4 ps) from their mean after routing, so the window
# is 20 ps.
set leaf_pad_buffer BUFx8_ASAP7_75t_L
set row_pad_buffer BUFx12_ASAP7_75t_L
set leaf_window 20.0
set row_window 10.0

# Useful skew of each partition row, north first, in ps at SS
# The image and trade buses cross the die from the north band, so the southern rows capture later, and their
# event buses to the south band are short enough to give that time back.
set row_skew {0 0 30 90}
set clock_wire_layer M5
set clock_routing_layers M4-M7
# Setup margin of the repairs before routing, and of those on the routes
# Detailed routing took 30 to 45 ps from the longest spine paths against global routing, where repair cannot
# win it back, so the repairs before it aim higher.
set setup_margin 30
set routed_setup_margin 10
set hold_margin 5

# Kit hold buffers, which hold repair alone may use
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing and fill
set routing_adjustment 0.25
set long_net_count 300
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Synthesis
# The partitions are hardened, so synthesis builds the top's own logic around black boxes.
set synthesis_blackboxes {book_partition}
set synthesis_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG* FAx1*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# Placement and repair
# Flops and clock gates stay in the first Vt, and scan flops stay scan flops, as in the partition.
set place_density 0.60
set layout_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG* FAx1*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
}
