# Floorplan figures shared by the three levels

# Kit grid
set row_height 0.27
set site_width 0.054
set site_name asap7sc7p5t

# Partitions stand in one row under the top strip, so they share one height.
# The height follows from the 1.5:1 die with its 45 um strip; see the top's setup.
set partition_die_height 194.4
# Core margins left bottom right top: macro rows stand on a 2.16 um grid, which
# keeps rows and the macros' M4 pins on tracks.
set partition_core_margins {0.54 2.16 0.54 1.08}
set macro_grid_y 2.16

# Top
set top_strip_height 45.0
set channel_width_max 12.0
set die_aspect 1.5
