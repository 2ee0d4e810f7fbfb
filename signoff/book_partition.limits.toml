# Partition limits

kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells
cells = 52000

# Share of the 3% static drop at 1.25 times peak power, taken at the workload's power (0.5 x 1.25 = 0.625%)
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at full access rate, added to each macro's own
[power.macro_mw]
fakeram7_128x64 = 1.5
fakeregfile_64x64 = 1.5
fakeregfile_128x64 = 1.5
fakeram7_64x256 = 3.0

# Core clock at 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# One image every two cycles into one partition, measured over a stream that has one and two prints between
# consecutive images (the trade port brings one print a cycle) and same-key images in consecutive slots that find
# records (each image at most two events and two visible records)
[[goal]]
figure = "bench_burst_cycles_per_image"
max = 2.0

# Outline at RTL freeze: 111.456 x 220.86 um (24,616 um2), 2:1 at 53% starting utilization, held by the bounds
[[goal]]
figure = "die_area_um2"
min = 24610
max = 24625
