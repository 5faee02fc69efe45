include = "signoff/hje_join.limits.toml"
design = "designs/hje_join.json"

[files]
synth = "build/hje_join/synth.v"
def = "build/hje_join/6_final.def"
gds = "build/hje_join/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hje_join.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_join.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
