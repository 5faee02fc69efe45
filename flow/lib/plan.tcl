# Floorplan figures shared by the three levels

# Kit grid
set row_height 0.27
set site_width 0.054
set site_name asap7sc7p5t

# Partitions stand in one row under the top strip, so they share one height. From synthesis,
# a lane's core is about 9,130 um2 (32 partitions) and the join unit's 21,620 um2 at their
# utilizations. Four lanes, the join unit and six channels of at most 12 um fill a 1.5:1 die
# with its 45.36 um strip when the partitions are 198.72 um tall (92 macro rows of 2.16 um):
# die about 369 x 246 um, lanes about 48 um and the join unit 112 um wide.
set partition_die_height 198.72
# Core margins left bottom right top: macro rows stand on a 2.16 um grid, which
# keeps rows and the macros' M4 pins on tracks.
set partition_core_margins {0.54 2.16 0.54 1.08}
set macro_grid_y 2.16

# Top
set top_strip_height 45.0
set channel_width_max 12.0
set die_aspect 1.5
