include = ["signoff/hje_top.limits.toml", "signoff/hje_top.$partitions.toml"]
design = "designs/hje_top.json"

# The partitions as built (views), or as RTL alone for an early run before they are routed
[vars]
partitions = "built"

[files]
synth = "build/hje_top/synth.v"
def = "build/hje_top/6_final.def"
gds = "build/hje_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hje_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Ports the interface fixes or ignores
[[allow]]
what = "constant_output"
names = [
  "wr_awaddr[0]", "wr_awaddr[1]", "wr_awaddr[2]", "wr_awaddr[3]", "wr_awaddr[4]",
  "wr_awaddr[5]", "wr_awlen", "wr_awsize", "wr_awburst", "wr_wlast"
]
reason = "every write is one 64-byte INCR beat at a 64-byte aligned address, so the low address bits, length, size, burst type and last flag are fixed by the interface"

[[allow]]
what = "unread_input"
names = [
  "rows_tkeep[1]", "rows_tkeep[2]", "rows_tkeep[3]", "rows_tkeep[4]", "rows_tkeep[5]",
  "rows_tkeep[6]", "rows_tkeep[7]", "rows_tkeep[9]", "rows_tkeep[10]", "rows_tkeep[11]",
  "rows_tkeep[12]", "rows_tkeep[13]", "rows_tkeep[14]", "rows_tkeep[15]", "rows_tkeep[17]",
  "rows_tkeep[18]", "rows_tkeep[19]", "rows_tkeep[20]", "rows_tkeep[21]", "rows_tkeep[22]",
  "rows_tkeep[23]", "rows_tkeep[25]", "rows_tkeep[26]", "rows_tkeep[27]", "rows_tkeep[28]",
  "rows_tkeep[29]", "rows_tkeep[30]", "rows_tkeep[31]", "rows_tkeep[33]", "rows_tkeep[34]",
  "rows_tkeep[35]", "rows_tkeep[36]", "rows_tkeep[37]", "rows_tkeep[38]", "rows_tkeep[39]",
  "rows_tkeep[41]", "rows_tkeep[42]", "rows_tkeep[43]", "rows_tkeep[44]", "rows_tkeep[45]",
  "rows_tkeep[46]", "rows_tkeep[47]", "rows_tkeep[49]", "rows_tkeep[50]", "rows_tkeep[51]",
  "rows_tkeep[52]", "rows_tkeep[53]", "rows_tkeep[54]", "rows_tkeep[55]", "rows_tkeep[57]",
  "rows_tkeep[58]", "rows_tkeep[59]", "rows_tkeep[60]", "rows_tkeep[61]", "rows_tkeep[62]",
  "rows_tkeep[63]", "wr_bid"
]
reason = "a row is present when bit 8i of rows_tkeep is 1 and the other seven bits of its byte are ignored, and every write response counts whatever its wr_bid, as the interface specifies"

# Register ring handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_bridge.acknowledge_toggle", "u_reset.clk_in_reset", "u_ring_node.clk_reset_held"]
reason = "the request and acknowledge toggles, the clk domain's reset view and the ring node's returned copy of it, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "request fields held stable from before the request toggle changes until its acknowledge returns, and taken on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.answer_error", "u_ring_bridge.answer_data"]
reason = "answer held stable from before the acknowledge toggle changes until the next request, and taken once the synchronized acknowledge matches the request toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each taken through the reset synchronizer of its own domain"

# Scan ports in functional mode: the tester's 30% share of the clk period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.273]
output_ns = [0.0, 0.273]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Shift mode: every port keeps its functional budget at the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Power goals of release 1.1 (clock gating): every level together at most 183 mW at TT on the
# workload (373.24 mW in release 1.0), and the top's own cells' clock, register and logic power at
# most 20 mW (23.70 mW)
[[goal]]
figure = "power_mw"
max = 183

[[goal]]
figure = "own_cells_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 20
