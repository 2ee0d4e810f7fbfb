# Partition constraints for the layout flow

# Core clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en stays free here, so that gated registers are timed and the shift paths get hold repair.
source constraints/book_partition/ports.sdc

# scan_en only changes with the chains shifting under the 10 ns shift clock, so its setup paths get eleven core
# cycles (9.8 ns). Their hold check stays on the launching edge, so the shift paths still get hold repair.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
