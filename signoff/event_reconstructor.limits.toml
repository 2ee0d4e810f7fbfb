# Top-level limits

kind = "block"
kit = "asap7"

# Twice the planned 14,000 cells of the top's own logic
cells = 28000

# Share of the 3% static drop at 1.25 times peak power, taken at the workload's power (1.9 x 1.25 = 2.375%)
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock at 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

# Register ring at 100 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Image input from the abutting feed handler
[[timing.port]]
name = "img_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Trade prints from across the die
[[timing.port]]
name = "trd_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Event output
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

# One image per cycle at up to four events per image, from the sustained workload
[[goal]]
figure = "bench_images_per_kcycle"
min = 1000

# Image acceptance to first event out, without contention, as the bench's latency run prints it
[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline at RTL freeze: eight 111.456 x 220.86 um partitions in two columns about the spine, 259.2 x 969.84 um
[[goal]]
figure = "die_area_um2"
max = 252000
