include = "signoff/hje_lane.limits.toml"
design = "designs/hje_lane.json"

[files]
synth = "build/hje_lane/synth.v"
def = "build/hje_lane/6_final.def"
gds = "build/hje_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hje_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
