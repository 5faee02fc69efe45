include = "signoff/hje_lane.limits.toml"
name = "hje_lane-b"
design = "designs/hje_lane_b.json"

[files]
synth = "build/rev_b/hje_lane/synth.v"
def = "build/rev_b/hje_lane/6_final.def"
gds = "build/rev_b/hje_lane/6_final.gds"

# Revision B is revision A's final layout with one functional change. The clock tree, every
# placed cell, the macros among them, the pins and the outline stay, bar the cells listed.
[frozen]
start = "build/hje_lane/6_final.def"
keep = ["clock_tree", "placement", "pins", "outline"]
except = ["spare_*", "_23384_"]
reason = "the spares that the change takes into use, which the repair may size, with their tie cells, and the gates that the change leaves without loads, as the ECO stage's edits list them"

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/hje_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rev_b/macros/fakeregfile_128x64.v"]

# Memories of the other levels, which the top-level bench simulates around this partition
[[macro]]
name = "fakeram7_256x32"
model = ["build/rev_b/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/rev_b/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/rev_b/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Boundary budgets of the partition: the top's wire (200 ps) and the far side's half of the
# rest of the period, (909 - 27 - 200) / 2 = 341 ps, count as outside delay: 541 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.541]
output_ns = [0.0, 0.541]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift mode: the same shares of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.086]
output_ns = [0.0, 5.086]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Power goal of release 1.1, as revision A's
[[goal]]
figure = "power_mw"
max = 30
