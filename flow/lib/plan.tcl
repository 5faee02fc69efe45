# Floorplan figures shared by the three levels

# Kit grid
set row_height 0.27
set site_width 0.054
set site_name asap7sc7p5t

# Partitions stand in one row under the top strip, so they share one height. From synthesis
# with the deeper input buffers, a lane's core is about 10,900 um2 and the join unit's 22,900 um2
# at their utilizations. At 198.72 um the partitions left channels of 3.9 um in the 1.5:1 die,
# narrower than the router interface's control pins above the channel between lanes 1 and 2
# (73 pins, 9.3 um on M7). At 211.68 um (98 macro rows of 2.16 um) the die is about 389 x 259 um,
# lanes about 53 um and the join unit 111 um wide, with channels of about 10.6 um.
set partition_die_height 211.68
# Core margins left bottom right top: macro rows stand on a 2.16 um grid, which
# keeps rows and the macros' M4 pins on tracks.
set partition_core_margins {0.54 2.16 0.54 1.08}
set macro_grid_y 2.16

# Top
set top_strip_height 45.0
set channel_width_max 12.0
set die_aspect 1.5

# Clock insertion delay common to the partitions, late at the slow corner with placement
# estimates. The join unit's tree, twelve levels over 8,400 sinks, sets it (504 ps), and the
# lane's tree (about 425 ps) is lengthened at its root to match.
set partition_clock_insertion 505.0
set clock_insertion_tolerance 5.0
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_delay_buffers_max 16
