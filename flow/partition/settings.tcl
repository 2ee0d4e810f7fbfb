# Partition layout settings

# Outline
# frozen_core holds the core's width and height, those of the released outline (die 111.456 x 220.86 um with the
# margin below), so that every synthesis result gets the same outline, pins and views. Empty, the core is sized from
# the synthesized netlist at the starting utilization and aspect below.
set design_name book_partition
set core_utilization 0.53
set core_aspect 2.0
set frozen_core {109.296 218.7}
set die_margin 1.08
set site_name asap7sc7p5t

# Standard cells and macros
set cell_vts {LVT RVT SLVT}
set cell_lefs {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}
set macro_masters {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macro placement
# The channels beside the SRAM pin edges take the hold buffers of their inputs, about five each.
set macro_halo 1.08
set bank_channel 19.98
# The image banks' M4 obstruction covers the whole bank, and the wire into a bank's lowest pin, 0.048 um above its
# edge, came within the 0.072 um wide-metal spacing of the bank below. A gap of one row step keeps rows and M4
# tracks in step.
set bank_gap 2.16
# A via dropped onto an SRAM pin from M5 lands its M4 patch within the spacing of the supply bars behind the pins,
# so an M5 blockage this deep over each pin edge makes the router enter the pins on M4 from the channel.
set pin_edge_keepout 0.1
set spine_channel 15.12
set macro_orients {R0 MY}

# Port buffers
# An input's first cell may stand at most this far from its pin, in um. The timing view holds the wire in between as a
# lumped load at the pin, which a top driver reads slower than the routed wire: in release 1.1 six inputs kept a buffer
# of global placement's repair 32 to 46 um from the pin, and eight scan inputs one of the scan repair up to 118 um,
# with up to 24 fF of wire, and the top read hold on the view up to 10 ps more optimistic than flat.
# With the pins 4 um past the last M5 straps, each input buffer stands over those straps, about 5 um from its pin.
set port_buffer_reach 6
# An input's net may reach this far, in um: hold repair on the routed layout may put a hold buffer between the pin and
# its locked buffer, beside it (img_side's stood 6.1 um from the pin in the ninth attempt).
set port_net_limit 6.5
# Inputs start with this buffer, and repair sizes it where timing needs more. The default, BUFx3 in SLVT, drew more
# current at the pin edge, where the rails are longest.
set input_port_buffer BUFx2_ASAP7_75t_R
# Locked at its pin, a buffer is not sized by repair any more. The reset reaches every clock gate's enable and is the
# partition's worst path, and the image's valid flag fans out as widely: they take the cells that release 1.1's repair
# gave them.
set input_port_cells {rst BUFx12f_ASAP7_75t_SL img_valid BUFx6f_ASAP7_75t_SL}

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layers {M4 M6}
set pin_edge right
# Ports alternate between M4 and M6 along their stretch, and an M6 port stands off the reserved bands by this
# many tracks, so that the top can drop a V6 cut on it with a free track on each side.
set pin_band_clearance 2

# Ports by edge stretch, as shares of the height from the south
set pin_regions {
  trd_* {0.70 1.00}
  img_* {0.30 0.70}
  evt_* {0.00 0.30}
}
# Ports moved to the middle of one interface's stretch, once every port is spread. The reset opens every clock gate,
# and the gates stand from 38 to 191 um up the partition; at the north end of the edge, where the pin placer had put
# it, its path to the farthest gates ran up to 200 um and was the partition's worst setup path. Spread with the image
# ports instead, it shifted every port of two stretches, and the placement that followed did not route.
set centered_ports {rst}
set centered_stretch img_*

# Power grid
# M5 straps cost 8 of 112 tracks in each 5.4 um and M6 straps 24 of 170 in each 10.88 um. With the reservation
# below, the partition keeps 89 of every 170 M6 tracks (52%).
set grid_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7}
set grid_m6 {-width 0.288 -spacing 0.096 -pitch 10.88 -offset 0.544}
# A second M6 pair in each 10.88 um, between the reserved bands, halves the M5 run from the SRAM bars to M6. With
# one pair, sign-off read 0.74% and 0.78% of drop at the trade buffers against the partition's 0.5%; the pair
# costs 12 of the 170 M6 tracks.
set grid_m6_second {-width 0.288 -spacing 0.096 -pitch 10.88 -offset 9.0}
# The SRAMs draw their current through M5 straps between the M6 straps, 10.88 um apart. At a 4.32 um pitch a
# regfile got two pairs and sign-off read 2.2% of drop at the trade buffers, so the SRAM straps stand 1.08 um apart.
set grid_macro_m5 {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54}

# M6 reservation for the top
# One band of 57 tracks in every 10.88 um of M6 (a third) stays free for the top's buses. The bands stop short
# of the spine edge, where the pins are reached.
set reserve_layer M6
set reserve_tracks 57
set reserve_pitch 10.88
set reserve_offset 3.84
set reserve_edge_gap 3.0

# Scan
set scan_chain_count 16
set scan_chain_limit 1000
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_patterns {*synchronizer* *u_sync*}

# Synthesis
# DFFHQx4 has no scan twin, and the scan flops and clock gates come in by script or by the RTL.
# Full and half adder cells are barred because they built slow carry chains at this clock.
set synthesis_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG* FAx1*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# Placement and repair
# Flops and clock gates stay in the first Vt, and scan flops stay scan flops.
set place_density 0.58
set layout_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG* FAx1*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
}

# Buffer of the scan link from a register that launches an output port
set scan_link_buffer BUFx2_ASAP7_75t_R

# Kit hold buffers, which hold repair alone may use
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Timing corners, by name and process
set corners {slow SS fast FF}
set view_corners {SS TT FF}

# Clock tree
# Clock wires are estimated on M5, where the tree runs, in place of the platform's mean of all layers. The SRAM
# clock pins leave the clock net while the tree is built and join the register tree after.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# A clock buffer may stand at most this far from the M5 straps of both supplies in its row, in um: half the strap pitch,
# the most that a cell inside a row ever sees. Buffers at the ends of rows beside the bank column stood up to 4.6 um
# away and read the partition's worst IR drop.
set clock_strap_reach 2.7
set clock_max_skew 30
# Smaller and tighter leaf clusters keep the clock slew at every register under sign-off's 60 ps at TT, which a
# 31-sink leaf behind the stage 7 gate broke by 11 ps.
set clock_cluster_size 24
set clock_cluster_diameter 25
set clock_gate_map {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}
set clock_routing_layers M4-M6

# Repair margins in ps
set setup_margin 10
set hold_margin 5
# The timing views time the routed partition with the functional constraints alone, which read up to 3.2 ps less
# setup than the flow's, and the top takes the views' minimum period. The routed repair goes on until this much is
# in hand.
set eco_setup_target 5
# Share of each slew limit kept free at global route for the growth of the routed wires
set slew_margin 10

# Buffer that splits a routed wire whose detour breaks its slew limit
set slew_split_buffer BUFx4_ASAP7_75t_R

# Routing and fill
set routing_adjustment 0.25
set macro_route_layers {M5 M6}
set macro_route_adjustment 0.8
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
