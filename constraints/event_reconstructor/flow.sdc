# Top constraints for the layout flow

set core_period 888.9
set ring_period 10000
source constraints/event_reconstructor/clocks.sdc

# scan_en and test_mode stay free here, so that gated registers are timed and the shift paths get hold repair.
source constraints/event_reconstructor/ports.sdc

# Tighten the core ports for the whole block's clock
# Timed as one unit, the block counts its port budgets from the mean clock of every register, the partitions'
# included, which arrives about 30 ps later than the mean of the top's own registers. The flow closes the ports
# against that later reference: inputs get 40 ps less for setup and outputs 50 ps more for hold. At FF the hold
# check takes the late arrival of the later reference, whose partition registers' long trees carry more derate:
# with 30 ps, one layout that met the flow's output hold by 8.7 ps missed it by 4.1 ps in flat timing.
set_input_delay {*}$core_outside -max 395 [get_ports {img_valid img_data*}]
set_input_delay {*}$core_outside -max 485 [get_ports {trd_valid trd_data*}]
set_input_delay {*}$core_outside -max 440 [get_ports evt_ready]
set_output_delay {*}$core_outside -min -50 [get_ports {img_ready trd_ready evt_valid evt_data*}]
set_output_delay {*}$core_outside -min -50 $core_scan_out

# scan_en only changes with the chains shifting under the 10 ns shift clock, and test_mode only between tests, so
# their setup paths get eleven core cycles (9.8 ns). Their hold check stays on the launching edge, so the shift paths still get hold repair.
set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]

# Into the ring clock's registers the test controls would fall under the crossing bound, which the sign-off modes
# never meet with them free, so those paths are left untimed here.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]

# The chains shift only under the 10 ns shift clock, so scan data to and from the ports gets the same eleven cycles.
set_multicycle_path -setup 11 -from [get_ports scan_in*]
set_multicycle_path -hold 10 -from [get_ports scan_in*]
set_multicycle_path -setup 11 -to [get_ports scan_out*]
set_multicycle_path -hold 10 -to [get_ports scan_out*]

# The reset ports reach the registers straight only in test mode, which shifts at 10 ns, so only the first
# synchronizer stages keep the core cycle here.
set_max_delay -ignore_clock_latency 9800 -from [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 888.9 -from [get_ports rst_n] -to [get_pins {u_reset_control.u_core_sync.stage_first*/D}]
set_max_delay -ignore_clock_latency 888.9 -from [get_ports ring_rst_n] -to [get_pins {u_reset_control.u_ring_sync.stage_first*/D}]
