include = ["signoff/event_reconstructor.limits.toml", "signoff/event_reconstructor.power.toml"]
design = "designs/event_reconstructor.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/final/event_reconstructor.def"
gds = "build/top/final/event_reconstructor.gds"

# Port budgets beyond the locked limits, as the constraints write them
[[timing.port]]
name = "ring_node_id*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "img_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "trd_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[mode]]
name = "func"
sdc = ["constraints/event_reconstructor/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/event_reconstructor/shift.sdc"]

[[macro]]
name = "book_partition"
lef = "build/book_partition/views/book_partition.lef"
gds = "build/book_partition/final/book_partition.gds"
lib = { slow = "build/book_partition/views/book_partition_SS.lib", typical = "build/book_partition/views/book_partition_TT.lib", fast = "build/book_partition/views/book_partition_FF.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/memory/image_bank/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/memory/queue_store/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/memory/trade_buffer/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/memory/event_fifo/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs taken through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode each reset port passes straight to its registers, around its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.u_node.request"]
reason = "the ring's request enters the core domain through u_register_ring.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.u_registers.acknowledge", "u_register_ring.u_registers.core_ready"]
reason = "the core's acknowledge and ready enter the ring domain through u_register_ring.u_acknowledge_sync and u_register_ring.u_core_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_node.access_write", "u_register_ring.u_node.access_address", "u_register_ring.u_node.access_data"]
reason = "the access is held from the request until the acknowledge, and the core copies it only once the synchronized request qualifies it"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_registers.read_data"]
reason = "the read value is held while the acknowledge is high, and the node takes it only once the synchronized acknowledge qualifies it"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "the node address is a strap that never changes while the chip runs"

# Reserved fields of the image header and the trade print, which the interface says are ignored
[[allow]]
what = "unread_input"
names = [
  "img_data[522]", "img_data[523]", "img_data[524]", "img_data[525]", "img_data[526]", "img_data[527]",
  "img_data[528]", "img_data[529]", "img_data[530]", "img_data[531]", "img_data[532]", "img_data[533]",
  "img_data[534]", "img_data[535]", "img_data[536]", "img_data[537]", "img_data[538]", "img_data[539]",
  "img_data[540]", "img_data[541]", "img_data[542]", "img_data[543]", "img_data[544]", "img_data[545]",
  "img_data[546]", "img_data[547]", "img_data[548]", "img_data[549]", "img_data[550]", "img_data[551]",
  "img_data[552]", "img_data[553]", "img_data[554]", "img_data[555]", "img_data[556]", "img_data[557]",
  "img_data[558]", "img_data[559]", "img_data[560]", "img_data[561]", "img_data[562]", "img_data[563]",
  "img_data[564]", "img_data[565]", "img_data[566]", "img_data[567]", "img_data[568]", "img_data[569]",
  "img_data[570]", "img_data[571]", "img_data[572]", "img_data[573]", "img_data[574]", "img_data[575]",
  "trd_data[11]", "trd_data[12]", "trd_data[13]", "trd_data[14]", "trd_data[15]",
  "trd_data[16]", "trd_data[17]", "trd_data[18]", "trd_data[19]", "trd_data[20]", "trd_data[21]",
  "trd_data[22]", "trd_data[23]", "trd_data[24]", "trd_data[25]", "trd_data[26]", "trd_data[27]",
  "trd_data[28]", "trd_data[29]", "trd_data[30]", "trd_data[31]", "trd_data[96]", "trd_data[97]",
  "trd_data[98]", "trd_data[99]", "trd_data[100]", "trd_data[101]", "trd_data[102]", "trd_data[103]",
  "trd_data[104]", "trd_data[105]", "trd_data[106]", "trd_data[107]", "trd_data[108]", "trd_data[109]",
  "trd_data[110]", "trd_data[111]", "trd_data[112]", "trd_data[113]", "trd_data[114]", "trd_data[115]",
  "trd_data[116]", "trd_data[117]", "trd_data[118]", "trd_data[119]", "trd_data[120]", "trd_data[121]",
  "trd_data[122]", "trd_data[123]", "trd_data[124]", "trd_data[125]", "trd_data[126]", "trd_data[127]",
]
reason = "the interface reserves these bits and the design ignores them"

# Scan data in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in the functional mode scan_en is 0, so no flop captures scan data, and the constraints leave it untimed"
