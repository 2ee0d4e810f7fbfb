run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
top_placement,393491b,top,placed,18.4,0,-7.2,,,4460.4,partition buses +44.3 ps at worst; cells fenced by the north share of the registers they reach
top_early,393491b,top,early_placed,,,,,,,SIGNOFF PARTIAL on the placed DEF: lock placement exceptions constrained sdc passed
top_route,393491b,top,clock_tree,-102.9,-70649,1.0,,,5433.1,core clock latency 447 to 872 ps (425 ps spread)
top_route,393491b,top,global_route,-269.9,-627351,2.4,4,,6769.8,judged here: open; setup repair worsened SS from -192.1 ps
top_route,393491b,top,detail_route,,,,,8444,6769.8,markers on M6 M7 V6 at the partitions' M6 pin edges
top_route,b2a52f2,top,final_extracted,-375.0,-1010194,-86.2,,8444,6769.8,GDS merged with the partition layout; sign-off slack and electrical fail
tree_shared_leaves,c5434cb,partition,clock_tree,-101.6,-1896.1,-238.5,,,7091.8,SRAM clock pins on the nearest register leaf nets; bank 4 clocked at 492 ps against 216-260 ps for the registers
tree_own_leaves,c5434cb,partition,clock_tree,-101.6,-1362.4,-61.0,,,7095.2,each SRAM on a leaf buffer of its own; kept
tree_repair_hold10,c5434cb,partition,tree_repair,-1.6,-4.8,10.0,,,7785.0,hold margin 10 ps: 8727 hold buffers
tree_repair_hold5,c5434cb,partition,tree_repair,-1.6,-4.7,6.2,,,7717.5,hold margin 5 ps: 7872 hold buffers; kept
global_route_rvt_gates,c5434cb,partition,global_route,-27.1,-171.5,5.0,0,,7903.6,12 of 16 misses are reset-fed clock gate enables; 457 tracks over the adjusted capacity with free tracks
global_route_slvt_gates,c5434cb,partition,global_route,-6.3,-6.3,5.1,0,,7861.7,SLVT clock gates; one FIFO write-data miss left
detail_route_open_macros,c5434cb,partition,detail_route,-6.3,-6.3,5.1,0,304,7861.7,markers along the event FIFO pin edge and M6 shorts where the image bus crosses it
detail_route_macro_adjustment,bfe60a7,partition,detail_route,-15.3,-75.5,-4.3,0,132,8085.9,M5 and M6 capacity over the SRAMs cut by 0.8; the global-route figures are before detailed routing
detail_route_pin_strip,bfe60a7,partition,detail_route,-9.9,-19.7,2.5,0,2919,8037.0,M4 closed inside each SRAM up to its pins; rejected
final_extracted,bfe60a7,partition,final,25.0,0.0,3.4,0,132,8085.9,flow timing on extracted wires; utilization 62.5%
signoff_slack_1,bfe60a7,partition,signoff,30.0,0.0,1.5,0,132,8085.9,signoff slack and clocks pass; electrical fails on 255 unbuffered ports
final_port_buffers,3a38bba,partition,global_route,-44.8,-589.5,-3.0,0,,8023.5,every port buffered; global-route estimate before detailed routing
final_port_buffers,3a38bba,partition,final,16.8,0.0,2.9,0,146,8023.5,flow timing on extracted wires; utilization 62.3%; markers along the FIFO and bank pin edges
top_closure,91f4b07,top,placed,26.6,0,9.0,,,4201.4,every switching port buffered; partition buses +59.3 ps at worst
top_closure,91f4b07,top,clock_tree,-4.2,-4.2,6.3,,,4629.0,trunk split at the middle of the spine; port registers -12.0/+18.5 ps of their mean at SS; partition rows within 8 ps of target
top_closure,91f4b07,top,global_route,-22.4,-427.4,7.2,1,,5039.7,judged here: repair gains from -102.2 ps once nets into and over the partitions get no crosstalk buffers; insertion 561 ps at SS
top_closure_pin_keepout,fd4f7c1,top,global_route,-31.0,-708.4,7.3,2,10055,,M7 blocked 1 um along the partition pin edges; markers rose; rejected
top_closure,91f4b07,top,detail_route,,,,,8839,5039.7,markers at the partition pin edges where the abstract's M6 obstruction covers the M6 pins
top_closure,91f4b07,top,final_extracted,-57.4,-501.4,6.7,,8839,5039.7,misses on the buses between the north band and partitions 6 and 7
top_between,91f4b07,top,signoff,-63.0,-1386,3.5,,8839,5039.7,electrical and clocks pass; slack fails on the southern buses and the partition view's minimum period of 917.6 ps
signoff_whole,3a38bba,partition,signoff,24.0,0.0,2.1,0,148,8023.5,whole run: fails electrical (1 slew pin) routing ir (2.31%) gatesim clocks (70.8 ps slew) record; drc and lvs judged a stale GDS
final_sram_straps,29a4d02,partition,final,-28.7,-28.7,5.5,0,142,8101.8,SRAM straps every 1.08 um and leaf clusters of 24 sinks; flow timing on extracted wires; utilization 62.6%
signoff_partial_2,29a4d02,partition,signoff,-15.9,-15.9,5.6,0,148,8101.8,clocks pass (slew 31.5 ps); ir 0.78%; slack and 15 slew pins fail at the FIFO; drc 4 M4.S.2 and lvs 11 shorts on the fresh GDS
top_closure_long_nets_60,ba2984a,top,global_route,,,,55,,,8720 nets over 60 um on M6 and M7; M6 overflowed and global routing stopped; rejected
top_closure_long_nets,f25f1a4,top,global_route,11.1,0,7.5,0,,5215.6,judged here: 265 spine nets over 100 um kept on M6 and M7; port registers -12.2/+21.0 ps at SS
top_closure_long_nets,f25f1a4,top,detail_route,,,,,7606,5215.6,markers at the partition pin edges
top_closure_long_nets,f25f1a4,top,final_extracted,-5.5,-5.5,5.9,,7606,5215.6,one miss on a trade credit from partition 6
route_pin_vias_in_pin,1319eb9,partition,detail_route,,,,,143,8101.8,access vias held inside the pins on M4; no change
route_bar_gap_blockages,1319eb9,partition,detail_route,,,,,261,8101.8,M4 obstructions between the FIFO supply bars behind its pins; rejected
route_pin_edge_m5_keepout,1319eb9,partition,detail_route,,,,,7,8101.8,M5 kept off 0.1 um over each SRAM pin edge; the 7 left are bank bottom pins beside the bank below
close_layout,74c6158,partition,global_route,-87.7,-3584.5,18.5,,,8129.2,banks 2.16 um apart; ports spread alternately on M4 and M6; second M6 supply pair
close_layout,74c6158,partition,final,-20.5,-381.4,5.6,,0,8129.2,flow timing on extracted wires; utilization 62.7%
signoff_close,74c6158,partition,signoff,-8.4,-12.4,4.5,,0,8129.2,slack fails at reset to 3 clock gates; 25 slew pins at SS; ir 0.47%; routing drc lvs clocks pass
gatesim_armed,74c6158,partition,signoff,,,,,,,all 24 gate-level runs pass after the RTL checks were armed at reset release
top_closure_all_leaves,f25f1a4,top,signoff,-90.4,-5298,3.9,,1823,4865.0,every leaf of the core clock padded; free registers late against the clock gates they enable; 232 gating checks miss; rejected
top_closure_final,8e1cb29,top,global_route,9.7,0,6.0,1,,5196.0,judged here: 300 longest nets on M6 and M7; partition views with M6 pins 0.32 um apart
top_closure_final,8e1cb29,top,final_extracted,-1.4,-2.0,3.6,,2763,5196.0,flow timing on extracted wires
top_closure_final,8e1cb29,top,signoff,-84.0,-2496,3.1,,2763,5196.0,electrical and clocks pass; core reset into the register ring misses at SS; partition view minimum period 909.4 ps
partition_signoff_whole,74c6158,partition,signoff,-8.4,-12.4,4.5,0,0,8129.2,whole run OPEN: slack electrical record open; drc lvs routing ir power gatesim mutants pass
ci_steps,8e1cb29,both,ci,,,,,,,the CI steps run by hand: 11 passed; the partition's early check failed on the SRAM views that CI did not make; fixed in the next commit
top_signoff_partial,8e1cb29,top,signoff,-84.0,-2496,3.1,,3223,5196.0,ir 1.22%; electrical clocks power pass; structure slack routing lvs fail
top_signoff_fixes,9141315,top,placed,16.5,0,12.2,,,4271.6,SLVT barred in the first setup repair; SLVT 22.5% of 30443 cells
top_signoff_fixes,9141315,top,clock_tree,2.6,0,6.3,,,4718.1,synchronizer stages kept ahead of the leaf pads; SLVT 27.3%
top_signoff_fixes,9141315,top,global_route,10.2,0,5.1,1,,4835.6,judged here: SLVT 18.5%
top_signoff_fixes,9141315,top,signoff,-67.7,-1127,-2.0,,1752,4835.6,scan ports and SLVT pass; reset worst +7.3 ps (was -84.0); north-south buses miss on OpenROAD's extraction
top_signoff_fixes,17ab512,top,final_extracted,1.4,0,5.2,,2804,4856.2,OpenROAD's extraction after one route repair round; the router's extraction reads +1.0 ps
top_signoff_fixes,17ab512,top,signoff,1.9,0,5.2,,2804,4856.2,setup hold electrical clocks structure pass; reset worst +24.0 ps; partition view min period -20.5 ps
top_signoff_fixes,d501abd,top,final_extracted,3.2,0,5.3,,2780,4856.2,Vt swaps keep their wires: 546 nets routed again (was 668); the router's extraction reads +2.7 ps
top_signoff_fixes,d501abd,top,signoff,2.9,0,5.3,,2780,4856.2,structure electrical clocks pass; slack open on the partition view min period -20.5 ps alone; reset worst +20.8 ps
route_repair_one_round,74c6158,partition,signoff,-0.04,-0.04,7.2,,0,8219.8,one round of repair after routing with hold padded; slew mended; rst to a clock gate misses; rejected
route_repair_moved_drivers,74c6158,partition,signoff,-5.5,-5.5,8.4,,0,8399.8,three rounds with clock gate enable drivers moved beside the gates; 3300 hold pads; rejected
route_repair_tree_middle,74c6158,partition,final,-6.6,-20.9,5.4,,47,8248.6,enable gates copied but fed from the middle of the reset tree; setup repair moving cells; rejected
route_repair,acdfa3b,partition,signoff,3.5,0,4.6,,0,8131.6,enable gates copied beside the clock gates from the reset tree's root; slack and electrical pass
top_signoff_fixes_new_views,87584fb,top,global_route,-5.9,-10.8,9.2,1,,5119.8,partition views with M6 opened around its pins; SLVT 14.1%
top_signoff_fixes_new_views,87584fb,top,detail_route,,,,,3809,5119.8,router markers up from 1752 on the old views; most are M6 spacing at the partition pin edges
top_signoff_fixes_new_views,87584fb,top,final_extracted,1.0,0,9.6,,3856,5400.3,two route repair rounds from -105.7 ps on OpenROAD's extraction; 42372 cells; SLVT 12.8%
top_signoff_fixes_new_views,87584fb,top,signoff,11.4,0,9.7,,3856,5400.3,structure electrical clocks and every slack item pass; reset worst +19.9 ps
partition_signoff_pass,c8561c9,partition,signoff,3.3,0,4.6,,0,8131.6,whole run SIGNOFF PASS; ir 0.47%; 31.35 mW; recorded to runs/signoff.csv
top_route_tracks,045d600,top,global_route,8.5,0,7.1,1,,4962.1,frozen RTL; ring core synchronizer and core reset bypass kept in their bands (was -700.9 ps); SLVT 31.6%
top_route_tracks,045d600,top,detail_route,,,,,3713,4962.1,partition copies on the top's tracks; M6 shorts 1053 to 35; 3474 M6 spacing to the abstract's closed obstruction
top_route_tracks,5fd9365,top,global_route,-57.1,-5349,1.7,2,,4714.0,abstract pin windows a track and a half either side; SLVT 31.5%
top_route_tracks,5fd9365,top,detail_route,-86.9,-3840,1.5,,0,4714.0,no router marker
top_route_tracks,5fd9365,top,final_extracted,-4.0,-5.7,9.3,,0,5114.0,two route repair rounds; trade inputs into the launch clock gate miss; 40749 cells; SLVT 29.3%
top_route_tracks,5fd9365,top,signoff,2.9,0,8.4,,0,5114.0,structure electrical clocks slack pass; routing passes once its stale pending row is gone; SLVT 29.3% fails make targets
top_route_few_cells,5fd9365,top,global_route,-52.6,-1022,8.2,1,,5267.4,SLVT pass of the tree and global route repairs cut to few cells at a time; SLVT 7.9%; rejected
top_route_few_cells,5fd9365,top,final_extracted,-24.1,-150.3,9.5,,0,5527.5,42603 cells; SLVT 7.0%; setup misses at SS on the trade inputs; rejected
top_vt_swap,01ea492,top,final_extracted,-4.0,-5.7,9.3,,0,5114.0,1768 SLVT cells with the most slack to LVT after routing; SLVT 29.3% to 25.0%; wires kept
top_signoff_whole,01ea492,top,signoff,2.9,0,8.4,,0,5114.1,whole run SIGNOFF PASS 29 checks; ir 1.27%/1.19%; 273.66 mW
rebuild_clean,a048f13,partition,final_extracted,2.3,0,5.8,,0,8131.6,empty build on a new machine; 54215 cells 62.7%; same figures as c8561c9
rebuild_clean,a048f13,partition,signoff,3.3,0,4.6,,0,8131.6,whole run SIGNOFF PASS 28 checks; same 19 recorded figures
rebuild_clean,a048f13,top,final_extracted,-4.0,-5.7,9.3,,0,5114.0,40749 cells; SLVT 25.0%; same figures as 01ea492
rebuild_clean,a048f13,top,signoff,2.9,0,8.4,,0,5114.1,whole run SIGNOFF PASS 29 checks; ir 1.27%; 273.66 mW; same 20 recorded figures
mutant_tests,9177829,both,mutants,,,,,,,trades and same_key extended; partition 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20; one survivor each shown invisible at the ports
flat_timing,01ea492,both,flat,-29.0,-1731.9,-0.6,,,,partition c8561c9 in 8 copies; judged: FAIL on func SS setup from trd_data[6] into the trade launch clock gate and shift FF hold at scan_out[128]; between registers +5.9 ps setup at SS and +5.8 ps hold at FF; 269 drivers without a load left out
ir_peak,01ea492,top,ir_peak,,,,,,,make ir-peak at 1.25x the workload's power (342.08 mW; copies at the partition run's 31.35 mW): worst VDD 11.72 mV (1.674%) VSS 11.35 mV (1.622%) against the share 2.375%
ir_peak,c8561c9,partition,ir_peak,,,,,,,make ir-peak at 1.25x (39.19 mW; SRAMs at their specified 22.5 mW): worst VDD 4.89 mV (0.699%) VSS 4.83 mV (0.690%) against the share 0.625%; this solver reads 26% over sign-off's
ir_peak,01ea492,both,ir_peak,,,,,,,sum of the levels VDD 16.61 mV (2.373%) VSS 16.18 mV (2.312%) against 3% (21.0 mV): PASS; 5x power and a missing power table refused
ir_peak_1x,01ea492,both,ir_peak,,,,,,,same at 1.0x: top 9.37/9.08 mV and partition 3.91/3.86 mV against sign-off's 8.89/8.34 and 3.10/3.31 mV
clock_levels,01ea492,both,final_extracted,,,,,,,make clock-levels with partition c8561c9; core clock port registers 577.3/437.7/357.7 ps at SS/TT/FF with 34.6 ps spread at SS; partition trees 243.8 ps from the pin with 40.1 ps spread; rows 2 and 3 +26.4 and +73.9 ps after the port registers at SS
top_port_register,33a50de,top,final_extracted,11.7,0,6.7,,0,5673.5,trade port register and port margins in the flow; 41793 cells; SLVT 25.0%; hold at FF
top_port_register,33a50de,top,signoff_partial,41.5,0,6.9,,,5673.5,--only timing equiv size structure placement: 12 checks pass
flat_timing_fixed,33a50de,both,flat,5.9,0,5.8,,,,make flat-timing PASS in every mode and corner; worst input +14.3 ps func SS; worst output hold +16.8 ps shift FF
mutants_partition,5ec5094,partition,mutants,,,,,,,--only bench mutants coverage -j 6: 29 of 30 and 20 of 20; survivor print_lag bit 6; lines and branches 100%
mutants_top,5ec5094,top,mutants,,,,,,,--only bench mutants -j 6: 29 of 30 and 20 of 20 with 2 proved equivalent; survivor rank 1 clock gate scan_en stuck at 1
equiv_print_lag,da0cff8,partition,equivalence,,,,,,,make equiv-mutant-print-lag: print_lag bit 6 inverted equal to the RTL from a reset; bit 7 refused
clock_gates,b6f678d,both,bench_rtl,,,,,,,make clock-gates: twelve runs pass; clock-gates-broken refuses rank 1's gate opened by scan_en
clock_levels_33a50de,33a50de,both,final_extracted,,,,,,,make clock-levels with partition c8561c9; core clock port registers 565.1/430.1/352.2 ps at SS/TT/FF with 37.8 ps spread at SS; top's own flip-flops 556.8 ps and every register 587.2 ps at SS; taps 354.6 and 362.4 ps at SS; partition trees 243.8 ps from the pin with 39.9 ps spread; rows 2 and 3 +30.4 and +79.7 ps after the port registers at SS; ring_clk 70.5 ps
scan_shift_top_33a50de,33a50de,both,scan_shift,,,,,,,make scan-shift-top with partition c8561c9 at 4 threads: PASS; 136 chains holding 92296 scan flops and each matching its stitch record; no mismatch in 29 s; top chains 128 to 134 669 flops inverting; chain 135 133 flops on ring_clk inverting
release_partition,7768bda,partition,signoff_release,3.3,0,4.6,,0,8131.6,clean checkout; SIGNOFF PASS 29 checks under --release; record 21 of 21; ir 0.44%/0.47%; 31.35 mW
release_top_record,7768bda,top,signoff_partial,41.5,0,6.9,,,5673.5,clean checkout; figures written with --record by the checks that give them; power again after the partition's release run (ed56ea2)
release_top,ed56ea2,top,signoff_release,41.5,0,6.9,,0,5673.5,clean checkout; SIGNOFF PASS 30 checks under --release; record 22 of 22; ir 1.32%/1.26%; 277.8 mW; drc 5390 s
release_own_checks,7768bda,both,own_checks,,,,,,,make signoff's own checks on the clean layouts: flat timing scan shift xcheck targets grid-ir clock-levels handoff all pass
ir_peak_release,ed56ea2,both,ir_peak,,,,,,,sums VDD 17.06 mV (2.438%) VSS 16.79 mV (2.398%) against 3%; top 12.17/11.96 mV partition 4.89/4.83 mV
ci_158238b,158238b,both,ci,,,,,,,.ci/run on a clean clone with an empty HOME: 16 steps pass in 17 min 14 s
make_signoff_clean,8a85979,both,make_signoff,41.5,0,4.6,,0,,one make signoff in a new clone with an empty build/: 14 of 14 steps pass in 1 h 29 min; partition SIGNOFF PASS 29 checks record 21 of 21 (+3.3/+4.6 ps); top SIGNOFF PASS 30 checks record 22 of 22 (+41.5/+6.9 ps); flat +5.9/+5.8 ps; ir-peak 2.438%/2.398%
ci_c356762,c356762,both,ci,,,,,,,.ci/run on a clean clone with an empty HOME and a bare environment (PATH FLOW_HOME PYTHON_EXE): 16 steps pass in 12 min 30 s
sram_clock_earlier,3b12e7f,partition,final,10.3,0.0,9.6,,0,7574.9,"working copy after 3b12e7f: SRAM leaf buffers fed from higher in the tree; partition output registers up to 50 ps later at SS, top missed by 70.2 ps on evt_valid; dropped"
top_tree_order_die,3b12e7f,top,final,-261.2,-28972.8,32.5,,0,,"top chains in the tree's order over the whole die; -453.4 ps after the clock tree's repair; dropped"
top_tree_order_chains,3b12e7f,top,final,-15.3,-81.2,27.9,,0,4575.9,"top chains in the tree's order within each chain; sign-off slack -15.2 ps on the partition's img_credit; 3,889 hold buffers"
top_link_multicycle,3b12e7f,top,final,-1.2,-2.3,28.9,,0,4741.6,"as above with far links buffered and eleven cycles on SI in the flow's constraints; sign-off slack -441.3 ps on a link in func SS; 4,083 hold buffers; dropped"
partition_hold_recovery,250a8a3,partition,final,9.2,0.0,9.4,,0,7614.9,"tree-order chains, kit hold buffers, port-launch links buffered, 5 ps kept by the routed repair; 4,032 hold buffers (10 on scan links); SS view minimum period 880.3 ps"
partition_record_1_1,250a8a3,partition,signoff,11.9,,8.5,,0,7614.9,"SIGNOFF PASS with --record, 28 checks; power 31.143 mW; IR 0.44% and 0.50%"
top_location_chains,250a8a3,top,final,5.9,0.0,6.9,,0,5065.2,"chains by location, kit hold buffers; 7,454 hold buffers (3,073 on scan links); sign-off slack check +10.9 and +6.9 ps"
top_record_1_1,250a8a3,top,signoff,10.9,,6.9,,0,5065.3,"SIGNOFF PASS with --record, 29 checks; power 272.39 mW; IR 1.00% and 0.96%"
ci_60717b6,60717b6,both,ci,,,,,,,".ci/run on a clean clone in a bare environment: 16 steps pass in 12 min 52 s"
ir_peak_1_1,250a8a3,both,ir_peak,,,,,,,"sums VDD 14.13 mV (2.019%) VSS 13.97 mV (1.996%) against 3%; top 9.25/9.16 mV, partition 4.88/4.81 mV in the router's solver"
partition_release_1_1,250a8a3,partition,signoff,11.9,,8.5,,0,7614.9,"SIGNOFF PASS with --release, 29 checks, record 21 of 21"
partition_rebuild_1_1,16aa720,partition,final,9.2,0.0,9.4,,0,7614.9,"rebuilt from synthesis in an empty folder: final DEF, netlist and scan records equal to 250a8a3's"
ci_89da315,89da315,both,ci,,,,,,,".ci/run on a clean clone in a bare environment: 16 steps pass in 12 min 32 s"
top_tree_order_halves,dbdd4cb,top,final,5.0,0.0,9.5,,0,5216.3,"top chains in the tree's order within each chain's own flip-flops, one half of the die at a time (one crossing); 36,618 cells; 4,944 hold buffers (103 on scan links); SLVT 25.0%"
top_record_dbdd4cb,dbdd4cb,top,signoff,14.8,,9.3,,0,5216.3,"SIGNOFF PASS with --record, 29 checks; power 274.64 mW; IR 1.04% and 1.00%; drc 2545 s"
own_checks_dbdd4cb,dbdd4cb,both,own_checks,8.6,0,9.3,,,,"with partition 250a8a3: make flat-timing PASS (func SS +8.6, FF hold +9.3 ps); scan-shift-top PASS 136 chains; handoff PASS (top model within 1.5 ps, at most 1.12 ps optimistic); targets PASS"
ir_peak_dbdd4cb,dbdd4cb,both,ir_peak,,,,,,,"sums VDD 14.46 mV (2.066%) VSS 14.40 mV (2.057%) against 3%; top 9.58/9.59 mV, partition 4.88/4.81 mV in the router's solver"
make_signoff_1_1,928799f,both,make_signoff,14.8,0,8.5,,0,,"one make signoff in a new clone with an empty build/: 14 of 14 steps pass in 1 h 16 min; partition SIGNOFF PASS 29 checks record 21 of 21 (+11.9/+8.5 ps); top SIGNOFF PASS 30 checks record 22 of 22 (+14.8/+9.3 ps); layouts equal to 250a8a3 and dbdd4cb; ir-peak 2.066%/2.057%"
ci_9dd9f62,9dd9f62,both,ci,,,,,,,".ci/run on a clean clone in a bare environment: 16 steps pass in 12 min 7 s"
make_signoff_v1_0_tag,ed56ea2,both,make_signoff,41.5,0,4.6,,0,,"make signoff in a new clone at tag v1.0 with empty build/ and HOME after release 1.1: 14 of 14 steps pass in 1 h 16 min; both final DEFs byte for byte those of release 1.0; partition +3.3/+4.6 ps 31.35 mW, top +41.5/+6.9 ps 277.8 mW; ir-peak 2.438%/2.398%"
flat_views_5ee7444,5ee7444,both,flat_timing,8.6,0,9.3,,,,"make flat-timing with the views comparison on layouts dbdd4cb with 250a8a3: flat passes; comparison FAIL at 29 pins (34/29/34/29 checks in func SS/FF and shift SS/FF), worst +10.20 ps hold u_partition_2/img_levels[474] and +11.90 ps setup u_partition_6/img_levels[474] at SS"
views_at_pins_1,scratch,partition,global_route,-85.1,-25754,-27.5,,,,"port nets don't-touch at detailed placement: stopped at global route (TNS -25.8 ns against -2.9 ns, FF hold -27.5 ps); the far buffers came from global placement"
views_at_pins_2,scratch,partition,final,10.1,0,7.6,,,,"layout tool's keep-port-buffers setting: far inputs stayed; +821 cells, +285 hold buffers; dropped"
views_at_pins_3,scratch,partition,tree_repair,,,,,,,"lone buffers moved to pins and marked don't-touch: repair behind the tree dragged 16 away again, up to 107 um"
views_at_pins_4,2224fcf,both,signoff,7.9,0,7.4,,,,"input buffers locked at pins: comparison PASS (at most +0.42 ps); partition sign-off FAIL ir VDD 0.658% VSS 0.780% under clock-tree BUFx12f at row ends beside the bank column"
views_at_pins_6,scratch,partition,signoff,7.0,0,7.6,,33,,"clock buffers over straps, input buffers locked and sized by repair: partition sign-off FAIL ir VSS 0.548% under input buffers at the pin edge, routing 33 markers and lvs 14 shorts left by the routed repair"
views_at_pins_7,35c426c,partition,signoff,-1.8,0,7.1,,0,,"input buffers over the straps nearest their pins, routed repair routes until clean: SIGNOFF FAIL on slack only, setup -1.8 ps at SS rst to u_queue_update.u_stage9_gate ENA; ir 0.450%, 31.12 mW, lvs and routing pass; top not built"
ci_85fd04c,85fd04c,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME after release 1.1: 16 steps pass in 13 min 32 s, two partition layout runs beside it"
views_at_pins_7_rebuild,35c426c,partition,final,-4.1,-5.7,13.1,,0,,"seventh attempt rebuilt on a new machine: the same flow figures, mean insertion 257.0 ps at SS; reset path to u_queue_update.u_stage9_gate: reference register 278.5 ps late (1.1: 264.0), enable setup 38.8 ps rising (1.1: 30.9 falling)"
release_1_1_partition_rebuild_2,85fd04c,partition,final,9.2,0,9.4,,0,7614.9,"release 1.1 partition rebuilt beside it for comparison: mean insertion 243.7 ps at SS; reset path to u_queue_update.u_stage9_gate +16.8 ps"
views_at_pins_7_no_strap_moves,scratch,partition,clock_tree,-161.4,,-47.2,,,,"stage 9 of the seventh attempt with no clock buffer moved over the straps: built mean insertion 251.2 ps at SS against 251.6 ps with the moves; the moves are not the cause"
views_at_pins_7_eco_moves,scratch,partition,eco,-4.1,-5.7,13.1,,0,,"routed repair of the seventh attempt with cell moves allowed: the same -4.1 ps"
views_at_pins_7_eco_few_cells,scratch,partition,eco,-4.3,-6.6,13.2,,0,,"routed repair of the seventh attempt with few cells at a time and cell moves: -4.3 ps"
views_at_pins_8,8fc8d9d,partition,eco,-5.7,-5.7,14.4,,77,,"reset pin centered among the image pins: reset paths to the clock gates +49.1 ps at SS after detailed routing (seventh: -4.1); detailed routing left 51 markers and the routed repair 77 at the south store's north-east corner; flow stopped at its marker check"
views_at_pins_7_gr_rerun,35c426c,partition,global_route,-52.2,-3139.8,14.2,15216,,,"seventh attempt rebuilt to global route for comparison: overflow 15,216 tracks"
views_at_pins_9,4e16e59,partition,final,10.0,0,9.2,16046,0,7725.3,"reset pin moved alone to the middle of the image pins' stretch, every other port as in the seventh: global route overflow 16,046 (eighth 18,742); detailed routing clean in 998 s; routed repair met its target in round 1; 48,925 cells"
views_at_pins_9_partition_record,e715a0a,partition,signoff,23.3,,9.6,,0,7725.3,"SIGNOFF PASS with --record, 28 checks; 31.17 mW; IR 0.37% and 0.33%; 3,779 hold buffers (8 on scan links)"
views_at_pins_9_top_record,0a758f9,top,signoff,11.0,,7.1,,0,4673.6,"top on the ninth partition's views: SIGNOFF PASS with --record, 29 checks; 271.36 mW; IR 0.95% and 0.91%; 4,496 hold buffers (108 on scan links)"
views_at_pins_9_own_checks,0a758f9,both,own_checks,9.7,0,7.1,,,,"make flat-timing: flat PASS, views comparison FAIL at one output, u_partition_6/evt_data[23] hold at SS +0.70 ps against 0.6 (top's first cell 54 um from the pin); inputs at most +0.37 ps; make handoff PASS; make targets PASS; make ir-peak PASS 1.730%/1.764%; scan-shift, xcheck, clock-levels, grid-ir not run"
ci_e2fd950,e2fd950,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 16 steps pass in 13 min 41 s"
views_at_pins_10,4c7ce83,top,final,3.3,0,8.2,,0,4647.9,"ninth attempt's partition; one BUFx4 top buffer beside each of 528 partition output pins on a don't-touch net, 75 brought back after repair moved them; 35,949 cells, SLVT 25.0%; routing clean"
views_at_pins_10_flat,4c7ce83,both,flat_timing,3.0,0,6.7,,,,"make flat-timing PASS: flat func SS setup +3.0 ps, FF hold +6.7 ps; views against flat through 5,552 pins at most +0.34 ps optimistic and 0.62 ps apart in all four sessions (outputs' hold +0.02 ps at SS, was +0.70)"
views_at_pins_10_top_record_levels_fail,dacd5e5,top,signoff,3.5,,6.6,,0,4647.9,"first --record run: 28 checks pass, levels fails because the partition's run stood outside build/signoff, so the top counted no partition power (21.43 mW); record discarded"
views_at_pins_10_top_record,dacd5e5,top,signoff,3.5,,6.6,,0,4647.9,"SIGNOFF PASS with --record, 29 checks; 270.80 mW; IR 0.98% and 0.92%; 3,537 hold buffers (118 on scan links)"
views_at_pins_10_own_checks,dacd5e5,both,own_checks,3.0,0,6.7,,,,"make targets PASS; make ir-peak PASS 1.754%/1.832%; make handoff PASS; scan-shift-partition, scan-shift-top, xcheck, clock-levels, top-grid-ir PASS; top-output-buffers-broken refuses a buffer moved 10 um"
ci_d5fc8a3,d5fc8a3,both,ci,,,,,,,".ci/run on a clean clone of the branch head with an empty HOME: 16 steps pass in 12 min 32 s"
signoff_clean_d14df80,d14df80,both,release,3.5,,6.6,,0,,"make signoff from a clean clone with empty build/ and HOME: 14 of 14 steps in 1 h 35 min; both layouts byte for byte the recorded ones; SIGNOFF PASS --release at partition (29 checks, record 21/21) and top (30 checks, record 22/22); ir-peak 1.754%/1.832%"
ci_f77d915,f77d915,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 16 steps pass in 12 min 26 s, beside the layout stages of the clean make signoff"
eco_cone_copy,b2cb9e7,eco,repair,-281.3,,0.8,,0,,"attempt 1, flow constraints: patched cones copied, 47 cells added and 71 removed; the kept test folded into the stamp carry chain"
eco_gate_cut,b2cb9e7,eco,repair,-209.6,,8.2,,0,,"attempt 2, flow constraints: 13 cells added, the kept test and one AND on the accepted print ahead of 138 ps of hold padding"
eco_select,b2cb9e7,eco,repair,-66.8,-819.2,8.2,,0,4653.2,"attempt 3: a select at each changed register; sign-off setup -7.9 ps on three registers"
eco_select_lone_buffer,b2cb9e7,eco,signoff,3.5,,7.4,,0,4655.8,"attempt 4: signoff run --record SIGNOFF PASS 30 checks, 83 cells added, 6 removed, drc 2608 s; flat timing -3.1 ps, not kept"
eco_select_placed,22611eb,eco,flat,0.2,,6.7,,0,,"attempts 5 to 9 missed flat setup by 3.0, 5.4, 3.7, 1.2 and 39.5 ps; attempt 10 passes make eco-flat-timing"
eco_record,22611eb,eco,signoff,3.5,,6.6,,0,4653.6,"signoff run --record: SIGNOFF PASS 30 checks; 68 cells added, 14 removed, 0 moved, 173 nets rerouted; 270.80 mW; IR 0.98%; drc 2730 s"
eco_own_checks,22611eb,eco,checks,,,,,,,"make eco-flat-timing (+0.2 ps), eco-scan-shift-top (136 chains), eco-xcheck, eco-targets (3546 hold buffers, SLVT 25.0%), eco-clock-levels, eco-handoff, eco-ir-peak (1.755%/1.832%) all pass"
ci_d71bc03,d71bc03,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 18 steps pass in 14 min 46 s, the ECO bench included, beside the ECO record run"
ci_bcb9615,bcb9615,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 18 steps pass in 13 min 13 s, beside the clean make signoff"
signoff_clean_4c6bad4,4c6bad4,both,release,3.5,,6.6,,0,,"make signoff from a clean clone with empty build/ and HOME: 23 of 23 steps in 2 h 22 min; partition, top and ECO'd top byte for byte the recorded ones; SIGNOFF PASS --release at partition (29 checks, record 21/21), top (30, 22/22) and ECO'd top (31, 22/22); ir-peak 1.754%/1.832% and 1.755%/1.832%"
partition_record_395ee03,395ee03,partition,signoff,15.1,,9.3,,0,7820.7,"signoff run --record: SIGNOFF PASS 28 checks in 18 min 54 s; 49,656 cells placed, 38,402 synthesized; 31.32 mW; IR VDD 0.346% VSS 0.337%; coverage 100% lines and branches; mutants 28 of 30 and 20 of 20"
partition_layout_1,859d255,partition,global_route,,,,22643,,,"first read-order design (64-bit masks, held-address decoders, 128-to-1 age read): global route failed with congestion around the trade buffers"
partition_layout_2,859d255,partition,final,10.8,0,9.8,0,0,7820.7,"make partition-layout in 16.5 min: 49,656 cells, no marker"
top_layout_1,859d255,top,final,-11.8,-92.8,5.7,,0,5020.4,"on partition 2: partition evt_valid over the spine to the event merge's slot clock gates"
partition_layout_3,bf9e1bc,partition,final,10.3,0,7.3,,0,,"evt_valid budgeted 200 ps tighter in the flow SDC: detailed route 1704 s; one detoured wire kept 383 ps of slew after five repair rounds; taken back"
partition_layout_4,395ee03,partition,final,10.8,0,9.8,0,0,7820.7,"byte for byte partition_layout_2"
top_layout_2,395ee03,top,final,-45.2,-3626.3,7.8,,0,4902.4,"evt_valid off the merge's slot clock gates: partition 0 stat_print_dropped to drop_pulse[0] in the south band, image bus into partitions 6 and 7 -35.5 ps"
top_layout_3,353e8a9,top,final,-26.2,-1866.8,9.9,,0,4819.7,"setup margin 30 ps before routing: drop_pulse[0] -26.2 ps, trade bus into partitions 6 and 7 -21.0 ps; best attempt"
top_layout_4,353e8a9+,top,clock_tree,,,,,,,"southern row skew 110 ps (uncommitted): stopped at the tree stage's output buffer check, evt_data[0] of partition 3 at 5.0 um"
top_layout_5,353e8a9+,top,final,-600.5,-181303.6,4.3,,,,"southern row skew 110 ps and the status pulse registers left out of the bands (uncommitted): the core reset reached gates along the spine, -600.5 ps to image_steer partition_started; taken back"
ci_d52ad7e,d52ad7e,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 18 steps pass in 18 min 50 s, the ring acknowledge checks included, beside a top layout run"
top_layout_6,4f12278+,top,final,-100.3,-21223.2,26.6,,0,5811.5,"a first status register without reset for each partition (uncommitted), left out of the bands at the middle of its path: its clock pin joined a band tree from the spine, the band registers then spread from 454 to 801 ps, -100.3 ps from evt_ready to the merge's entry gates; taken back"
top_layout_7,4f12278+,top,clock_tree,-111.6,-13505.4,20.2,,,,"as 6 with the spine registers hung on the nearest trunk stage (uncommitted): -111.6 ps after the tree's repair; stopped at detailed route"
top_layout_8,4f12278+,top,final,-37.5,-516.2,5.0,,0,5179.0,"the first status registers of partitions 0 to 3 fenced by name into the north band (5921422, d7c3fdd without the later steps): status paths met; image and trade ports -37.5 ps through hold pads of up to 390 ps at SS"
top_layout_9,4f12278+,top,final,-150.3,-5901.0,10.1,,0,5052.5,"as 8 with every setup repair at 20% of area for 1% of the period (uncommitted): -150.3 ps; not kept"
top_layout_10,4f12278+,top,final,-9.5,-23.5,11.0,,0,5107.8,"as 8 with tracks kept free beside long late nets at global route (f7380eb): trade bus and partition resets met; image and trade ports -9.5 ps through hold pads; the same figures with wires up to twice as wide"
top_layout_11,d7c3fdd,top,final,4.4,0,11.0,,0,5047.8,"as 10 with hold pads that late paths no longer need taken out on the routed layout (279 then 5 pads): flow's SS setup +4.4 ps, FF hold +11.0 ps, 39,193 cells, SLVT 25.0%; the same figures at 4 and at 7 or 8 threads"
top_signoff_d7c3fdd,d7c3fdd,top,signoff,,,,,,,"--record run, stopped during drc when the layout was rebuilt: slack 36 of 36, all else passed to mutants (29 of 30, 19 of 20) but structure (a stale unread-input allowance for trd_data[10], mended in c3e58b8) and clocks (port registers 48.0 ps from the top registers' mean, against 44.4)"
top_layout_12,dbe30d7,top,final,7.4,0,6.5,,0,5047.8,"row pads of BUFx12 (41 ps at the partitions' clock pins, was 93) and a leaf window of 20 ps; the Vt swap reads each slack again; flow's SS +7.4 ps, FF hold +6.5 ps"
top_signoff_dbe30d7,dbe30d7,top,signoff,23.9,,8.6,,0,5148.8,"--record run: SIGNOFF FAIL, 26 passed; clocks (north band port registers 52.6 ps after the mean of the top's registers, 893 of 3472 over 44.4), levels (the partition's run predates the register file's change); goals open (latency); drc passed"
top_layout_13,dbe30d7+,top,final,7.2,0,6.8,,0,,"as 12 with hold pads that no path needs taken out on the routed layout (2,278 of 6,517; uncommitted step of 36b23e8): 4,239 hold buffers"
top_layout_14,dbe30d7+,top,routed,,,,,,,"leaf pads over 16 rounds (uncommitted): port registers still -28.7/+37.5 ps about their mean at global route; stopped"
top_layout_15,dbe30d7+,top,global_route,-90.0,-4916.3,8.3,,,,"a second pass of leaf pads and row pads after the first (uncommitted): port registers -17.6/+15.5 ps, but every register 70 ps later and -90.0 ps after repair at global route; stopped"
top_layout_16,36b23e8,top,final,1.3,0,5.7,,0,4923.7,"the earlier band delayed at its tap until both bands' port registers meet (three trunk buffers on the south tap), rows padded again; spare hold pads out (2,553 of 6,111); one V6 marker routed again: flow's SS +1.3 ps, FF hold +5.7 ps, 36,791 cells, 3,558 hold buffers, port registers 635 to 665 ps against the registers' mean of 632.7"
partition_release_36b23e8,36b23e8,partition,signoff,15.1,,9.3,,0,,"--release on layout 395ee03 after the register file's change: SIGNOFF PASS, 29 passed, record 21 of 21"
top_signoff_36b23e8,36b23e8,top,signoff,19.1,,3.1,,0,4923.8,"--record run on top 16: SIGNOFF OPEN, 28 passed, open: goals (latency 78 cycles); port registers +32.4 ps, IR 0.99% and 0.96%, 275.03 mW, mutants 29 of 30 and 19 of 20"
own_checks_36b23e8,36b23e8,top,own_checks,6.5,,2.6,,,,"flat timing passes (SS setup +6.5 ps, FF hold +2.6 ps) but its views comparison fails (up to +3.18 ps at SS); make handoff fails at the partition's SS model (+3.44 ps); targets, ir-peak (1.806%, 1.820%), clock-levels, scan-shift-top, xcheck and top-grid-ir pass"
ci_1d94fd9,1d94fd9,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 18 steps pass in 15 min 58 s"
partition_layout_5,1cd0105,partition,global_route,,,,26664,,,"mends with the print behind the head written ahead and two prints applied a cycle: wire demand 1.16 million tracks against 1.00, global route failed with congestion up to 142% near (86.6, 141.4) um"
partition_layout_6,ec6fbb0,partition,eco,-122.6,-191.3,25.8,,151,,"one print applied a cycle: 1,650 markers after detailed route; repair rounds -53.2 ps (no marker), -286.3 ps (151 markers), -122.6 ps; stopped"
partition_layout_7,4dba84d~1,partition,clock_tree,,,,,,,"freed entries leave the read set, clock pin buffer: stage 9 stopped at the strap move on a repair buffer at scan_in[10]'s pin"
partition_layout_8,4dba84d,partition,final,10.0,0,10.0,0,0,8036.5,"strap move takes clock buffers only: four repair rounds (-39.6, -20.9, +10.0 ps), no marker; 52,173 cells, 62.3%; views within 0.22 ps of the partition (handoff check) at SS"
top_layout_17,4dba84d,top,final,1.9,0,7.9,,0,5064.7,"on partition layout 8: 35,782 cells, SLVT 25.0%, no marker; flat timing +3.1 ps SS setup, +0.7 ps FF hold, views within 0.38 ps of flat timing"
partition_record_4dba84d,4dba84d,partition,signoff,17.6,,9.9,,0,8036.5,"--record: SIGNOFF PASS, 28 checks; 40,223 synthesized cells; 31.82 mW (over release 1.0's 31.35 mW); IR 0.30% and 0.35%; mutants 28 of 30 and 17 of 20; coverage 576 of 576 lines, 240 of 240 branches"
top_record_4dba84d,4dba84d,top,signoff,8.4,,8.8,,,5064.8,"--record without drc: 27 passed, open on the latency goal; power 280.12 mW (over release 1.0's 277.8 mW); IR 1.02% and 1.01%; port registers +36.2 ps"
partition_layout_9,eb1699a,partition,final,10.0,0,8.4,0,0,8027.6,"clock gates on the directory's valid, age and mark bits and the read set: four repair rounds, no marker; 52,148 cells; 31.04 mW with --only power"
top_layout_18,eb1699a+007a99e,top,final,-4.3,-15.5,10.0,,0,5100.8,"trial on partition layout 9: route repair first stopped at the hold pad trim on an output port (mended in 007a99e); SS setup -4.3 ps after repair; not pursued"
release_clean_96368fa,96368fa,both,signoff,8.4,,8.8,,0,,"clean make signoff in 2 h 53 min: 12 pass, 2 fail (targets on power; top release run on the latency goal alone, 29 passed with drc and record 22 of 22); partition SIGNOFF PASS under the release bars, 29 checks; ir-peak 1.913% and 1.920%"
top_layout_19a,da82282 with an uncommitted swap,top,clock_tree,,,,,,,"clock gates swapped to SLVT before the tree: 160 leaf nets of port registers instead of 234, their mean about 30 ps earlier, and the band delay chased the partition rows for 20 rounds (insertion 1,018 ps); stopped at detailed route"
top_layout_19,0f8cff3,top,final,7.2,0,8.7,,0,4819.7,"on partition layout 9, clock gates swapped to SLVT once the tree is balanced: 35,966 cells, SLVT 23.5%, no marker; flat timing failed FF hold by 4.1 ps at evt_data[96] (output hold reference)"
top_layout_20,6cc2569,top,final,8.2,0,9.5,,0,5012.6,"outputs 50 ps more for hold in the flow: 37,347 cells, SLVT 25.0%, no marker; flat timing +9.5 ps SS setup, +8.4 ps FF hold, views within 0.32 ps of flat timing"
partition_record_eb1699a,6cc2569,partition,signoff,13.8,,3.4,,0,8027.6,"--record on partition layout 9: SIGNOFF PASS, 28 checks; 39,785 synthesized cells, 52,148 placed; 31.04 mW; IR 0.33% and 0.38%; mutants 29 of 30 and 18 of 20; coverage 576 of 576 lines, 242 of 242 branches"
top_record_eb1699a,6cc2569,top,signoff,34.1,,9.5,,,5012.7,"--record without drc on top layout 20: 27 passed, open on the latency goal; power 272.54 mW; IR 1.03% and 1.02%; port registers +42.5 ps; mutants 27 of 30 and 18 of 20; make targets passes"
top_mutants_07d5484,07d5484,top,signoff,,,,,,,"--only mutants on top layout 20 with the four new bench tests: 30 of 30 and 19 of 20 caught (2 more proved equivalent); survivor 99 alone"
release_clean_1eb6626,1eb6626,both,signoff,34.1,,9.5,,0,,"clean make signoff in 1 h 50 min: 13 pass, 1 fails (top release run on the latency goal alone, 29 passed with drc and record 22 of 22); both layouts rebuilt byte for byte; partition SIGNOFF PASS under the release bars, 29 checks, record 21 of 21; every own check passes; ir-peak 1.947% and 1.997%"
ci_1eb6626,1eb6626,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 18 steps pass in 22 min 36 s beside the clean sign-off run"
ci_c81b434,c81b434,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 18 steps pass in 25 min 39 s; mutants on the widened bench: partition 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20 (2 more proved equivalent)"
partition_layout_10a,7654480,partition,detail_route,-93.4,-8628,13.6,,1379,8058.0,"second print mended, 60% placement density: 2,757 tracks over 115% at global route; detailed routing stopped with 1,379 markers near the queue update's arithmetic; stopped"
partition_layout_10b,7654480,partition,final,-18.3,-356.4,20.0,,0,8122.2,"57% density: routed with no marker; the routed repair stalled at read_busy (-18.3 ps) and the queue update's bypass (-15.6 ps)"
partition_layout_10c,3a4dd9c,partition,global_route,-54.5,-1469.1,17.9,,,,"read-busy flag formed ahead of the keep decision, 60%: 2,875 tracks over 115%; stopped for the slot change"
partition_layout_10d,3a4dd9c,partition,global_route,-144.5,-49908.2,9.4,,,,"57%: the event queue's write data behind its hold buffers; stopped"
partition_layout_10e,9a1aee8,partition,global_route,-12.6,-109.2,16.0,,,,"eight print slots, 60%: 2,647 tracks over 115%, one gcell edge short beside the trade directory; stopped once layout 10 closed"
partition_layout_10,fc4373d,partition,final,10.4,0,9.3,0,0,8209.7,"58% density: 2,131 tracks over 115% at global route, no marker, three routed repair rounds; 52,428 cells"
top_layout_21,fc4373d,top,final,13.2,0,4.1,,0,4791.6,"on partition layout 10: 36,392 cells, SLVT 25.0%, no marker; flat timing +10.4 ps SS setup, +9.3 ps FF hold, views within 0.42 ps of flat timing"
partition_record_fc4373d,fc4373d,partition,signoff,21.7,,8.9,,0,8209.7,"--record on partition layout 10: SIGNOFF FAIL on the burst goal alone (2.49 against 2.0), 27 passed; 40,279 synthesized cells, 52,428 placed; 30.83 mW; IR 0.31% and 0.28%; mutants 30 of 30 and 18 of 20; coverage 578 of 578 lines, 244 of 244 branches"
top_record_layout_21,fc4373d,top,signoff,20.3,,-1.5,,,4791.6,"--record without drc on top layout 21: SIGNOFF FAIL, 25 passed; slack (FF hold -1.5 ps from trd_data[40] into a port register), levels (the partition's run FAIL on the burst goal); open on the latency goal; 269.65 mW"
top_layout_22,84d6aef,top,final,3.8,0,5.9,,0,4981.7,"core inputs' hold 10 ps earlier in the flow's constraints, every stage again: 38,192 cells; flat timing +8.2 ps SS setup, +9.3 ps FF hold"
top_record_layout_22,84d6aef,top,signoff,11.7,,10.5,,,4981.7,"--record without drc on top layout 22: SIGNOFF FAIL, 25 passed; clocks (port registers 50.8 ps from their mean at SS, 203 of 3,480 over 44.4 ps), levels; open on the latency goal; 270.42 mW"
top_layout_23,fff38cc,top,final,2.3,0,9.3,,0,4744.4,"the same margin in route repair alone, on layout 21's detailed route: 36,430 cells, SLVT 25.0%, no marker; sign-off --only slack,clocks: SS setup +2.6 ps, FF hold +9.6 ps, port registers 36.9 ps from their mean"
top_record_layout_23,fff38cc,top,signoff,2.6,,9.6,,,4744.5,"--record without drc on top layout 23: SIGNOFF FAIL, 26 passed; levels (the partition's run FAIL on the burst goal); open on the latency goal; 269.47 mW; IR 0.91% and 0.89%; port registers 36.9 ps from their mean at SS; mutants 29 of 30 and 19 of 20 (2 more proved equivalent)"
release_clean_5dc80d9,5dc80d9,both,signoff,2.6,,9.6,,0,,"clean make signoff in 1 h 55 min (clone of 84b0a77 brought to 5dc80d9 before the release runs): 12 pass, 2 fail; partition SIGNOFF FAIL on the listed burst goal alone, 28 passed with drc, record 21 of 21; top SIGNOFF FAIL on the listed latency goal and levels, 28 passed with drc, record 22 of 22; final DEFs equal layouts 10 and 23; every own check passes; ir-peak 1.731% and 1.737%"
ci_5dc80d9,5dc80d9,both,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 17 steps pass in 35 min 21 s beside the clean sign-off run"
ci_84d6aef,84d6aef,both,ci,,,,,,,".ci/run: 17 of 18 steps pass in 29 min 29 s; the proof of the print_lag bit 6 mutant fails, since the mutant now differs from the design"
partition_layout_11a,e9cbe7c,partition,global_route,,,,1,,,"carried records with a 64-entry carried set, 58% density: global route ended with one gcell edge short, 2,707 tracks over 115%, 143% near 82.1, 50.2 um; stopped"
partition_layout_11b,b4847f2,partition,global_route,,,,1,,,"carry decided from the searches' keys, 58%: one gcell edge short, 3,610 tracks over 115%, 144% near 75.2, 47.9 um; stopped"
partition_layout_11c,b4847f2,partition,global_route,,,,1,,,"56%: global route ended with an edge short; stopped"
partition_layout_11d,b4847f2,partition,global_route,-122.9,-64944.7,19.0,0,,,"57%: 141% near 69.5, 49.0 um; SS setup after the global route's repair at the queue update's writes into the north store; stopped"
partition_layout_11e,b4847f2,partition,detail_route,-97.6,-6995.0,12.7,,1444,,"58% with the global route accepting overflow: 1,444 markers at the detailed route's seventh iteration; stopped"
partition_layout_11f,b4847f2,partition,eco,10.8,0,8.1,0,0,,"58% and 45% density over x 64 to 87 um, y 40 to 58 um in global placement: no edge short, no marker, routed repair in four rounds; the final stage refused six inputs reaching hold-repair cells 6.6 to 7.2 um from their pins"
partition_layout_11g,b4847f2,partition,global_route,,,,1,,,"as 11f with a second region over x 80 to 97 um, y 158 to 176 um: an edge short, 156% near 87.8, 167.6 um; stopped"
partition_layout_11,1e548cb,partition,final,11.0,0,8.3,0,0,8256.2,"as 11f with each input's pin net left untouched: inputs within 5.9 um, no marker, routed repair in four rounds; 53,320 cells, 63.2%"
partition_record_layout_11,1e548cb,partition,signoff,16.8,,8.0,,0,8256.2,"--record on partition layout 11: 27 passed with drc; goals failed only on the burst goal's pending row, which the run read before a0334a8 removed it; burst 2 cycles an image; 30.98 mW; IR 0.28% and 0.27%; 40,202 synthesized cells; coverage 589 lines and 239 branches at 100%; mutants 30 of 30 and 18 of 20"
top_layout_24,45eb15c,top,final,4.9,0,2.1,0,0,5151.1,"on partition layout 11, every stage from global placement: 37,759 cells, SLVT 25.0%; FF hold -3.4 ps at trd_ready before the output hold step, +2.1 ps after it; sign-off --only slack,clocks: slack passes (+10.3 ps, +2.7 ps), clocks fails with 99 of 3,480 port registers over 44.4 ps, worst +48.3 ps"
top_layout_25,bd20067,top,final,5.1,0,8.4,0,0,5151.4,"route repair draws the port registers' leaves in (59 drivers a flavor, -28.0..+41.6 ps about every register's mean): 37,754 cells, SLVT 25.2%, no marker; sign-off --only clocks passes"
top_record_layout_25,bd20067,top,signoff,10.4,,3.0,,,5151.4,"--record without drc on top layout 25: SIGNOFF FAIL, 26 passed; levels (the partition's run FAIL on the stale pending row); open on the latency goal; 272.97 mW; IR 0.99% and 0.96%; port registers +41.5 ps about every register's mean at SS, 0 of 3,480 over; mutants 29 of 30 and 20 of 20"
release_clean_f3f7fe6,f3f7fe6,both,signoff,10.4,,3.0,,0,,"clean make signoff in 2 h 24 min (clone of 586387e brought to f3f7fe6 before the top's release run): 13 pass, 1 fails; partition SIGNOFF PASS, 29 passed, record 21 of 21; top SIGNOFF FAIL on the listed latency goal alone, 29 passed with drc and levels, record 22 of 22; final DEFs equal layouts 11 and 25; every own check passes, flat SS +1.4 ps FF +8.3 ps; ir-peak 1.812% and 1.831%"
