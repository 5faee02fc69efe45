# Floorplan figures shared by the three levels

# Kit grid
set row_height 0.27
set site_width 0.054
set site_name asap7sc7p5t

# Partitions stand in one row under the top strip, so they share one height. From the first
# synthesis, a lane's core is about 11,270 um2 and the join unit's 22,550 um2 at their
# utilizations. Four lanes, the join unit and six channels of 10 um then fill a 1.5:1 die
# with its 45 um strip when the partitions are 213.84 um tall (99 macro rows of 2.16 um):
# die about 391 x 261 um, lanes about 54.6 um and the join unit 108 um wide.
set partition_die_height 213.84
# Core margins left bottom right top: macro rows stand on a 2.16 um grid, which
# keeps rows and the macros' M4 pins on tracks.
set partition_core_margins {0.54 2.16 0.54 1.08}
set macro_grid_y 2.16

# Top
set top_strip_height 45.0
set channel_width_max 12.0
set die_aspect 1.5
