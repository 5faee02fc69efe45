# hje_lane settings by stage

# Design
set macro_masters {fakeregfile_128x64}
set partitions {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL* ICG*}

# Floorplan
# The outline was derived at RTL freeze from that netlist at the starting utilization, and is
# frozen since: the top's floorplan and the partitions' pins are built around it. The flow still
# prints the width that the starting utilization would give the current netlist.
set core_utilization 46.0
set frozen_die_width 53.622
set die_height $partition_die_height
set core_margins $partition_core_margins
set macro_halo {1.08 0.54}
set macro_row_gap 2.16
set pin_edge top
set pin_layers {M3 M5}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M5

# Power grid
set pdn_rail_layers {M1 M2}
set pdn_strap_layer M5
set pdn_strap_width 0.12
set pdn_strap_pitch 3.84
set pdn_strap_offset 1.2

# Scan
set scan_exclude {}
set scan_not_last {}
set scan_chains {clk {0 1 2 3}}
set scan_column 5.4

# Spare cells: master count, and the instances they stay near
# The kit has no multiplexer cell: AO22 and AO222 serve as 2- and 3-input selects.
set spare_cells {
  AO22x1_ASAP7_75t_R 8
  AO222x2_ASAP7_75t_R 4
  AO21x1_ASAP7_75t_R 8
  NAND2x1_ASAP7_75t_R 8
  NOR2x1_ASAP7_75t_R 8
  INVx2_ASAP7_75t_R 8
}
set spare_near {u_fill.*}
set spare_grid {2 4}

# Placement
set place_density 0.62
set place_routability 1
set setup_margin 0.0
set hold_margin 10.0

# Setup aims of placement and repair alone, as register pattern and setup uncertainty (ps).
# The fill-count loop keeps 100 ps of setup slack at SS for the later page-half change, so it
# is placed and repaired against the clock's 27 ps plus 100 ps.
set setup_aims {u_fill.* 127}

# Reports
set loop_registers {u_fill.*}
set loop_slack_target 100.0
