include = "signoff/hje_top.limits.toml"
design = "designs/hje_top.json"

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

[[macro]]
name = "hje_lane"
lef = "build/hje_lane/hje_lane.lef"
gds = "build/hje_lane/6_final.gds"
lib = { slow = "build/hje_lane/hje_lane.ss.lib", typical = "build/hje_lane/hje_lane.tt.lib", fast = "build/hje_lane/hje_lane.ff.lib" }

[[macro]]
name = "hje_join"
lef = "build/hje_join/hje_join.lef"
gds = "build/hje_join/6_final.gds"
lib = { slow = "build/hje_join/hje_join.ss.lib", typical = "build/hje_join/hje_join.tt.lib", fast = "build/hje_join/hje_join.ff.lib" }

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
