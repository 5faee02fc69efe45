# The partitions as hardened blocks, with the views that their own runs write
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
