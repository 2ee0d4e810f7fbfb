include = "signoff/book_partition.limits.toml"
design = "designs/book_partition.json"

[files]
synth = "build/book_partition/1_synth.v"
def = "build/book_partition/final/book_partition.def"
gds = "build/book_partition/final/book_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/book_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/book_partition/shift.sdc"]

# Port budgets of the spine, from the mean clock arrival
# Inputs come at least 40 ps and at most 500 ps after the top's clock edge, and outputs may take 500 ps; each port is
# driven by a BUFx4 and loaded with 3 fF, as in the constraints.
[[timing.port]]
name = "*"
input_ns = [0.04, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops, and the sixteen chains are stitched by location after global placement and restitched along the clock tree once it is built"

# Power of the functional mode, fed over the M6 supply pins
# The partition has no bumps: the top feeds its M6 straps over the block pins, so no sources are named.
[power]
mode = "func"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# SRAM views without their power groups
# The kit's views charge about 3 mW for each clock pin, so the copies made by flow/power/strip_sram_power.py,
# whose timing is unchanged, stand in for them, and power.macro_mw adds each SRAM's specified figure.
[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/top/sram_power/fakeram7_128x64.lib", typical = "build/top/sram_power/fakeram7_128x64.lib", fast = "build/top/sram_power/fakeram7_128x64.lib" }
model = ["rtl/memory/image_bank/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/top/sram_power/fakeram7_64x256.lib", typical = "build/top/sram_power/fakeram7_64x256.lib", fast = "build/top/sram_power/fakeram7_64x256.lib" }
model = ["rtl/memory/queue_store/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/top/sram_power/fakeregfile_64x64.lib", typical = "build/top/sram_power/fakeregfile_64x64.lib", fast = "build/top/sram_power/fakeregfile_64x64.lib" }
model = ["rtl/memory/trade_buffer/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/top/sram_power/fakeregfile_128x64.lib", typical = "build/top/sram_power/fakeregfile_128x64.lib", fast = "build/top/sram_power/fakeregfile_128x64.lib" }
model = ["rtl/memory/event_fifo/fakeregfile_128x64.sv"]
