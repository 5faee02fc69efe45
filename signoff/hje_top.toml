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
