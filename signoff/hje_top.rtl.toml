# The partitions before layout: their RTL ports, no views, for an early run
[[macro]]
name = "hje_lane"

[[macro]]
name = "hje_join"
