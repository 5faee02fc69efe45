# hje_join settings by stage

# Design
set macro_masters {fakeram_256x128}
set partitions {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL* ICG*}

# Floorplan
# The outline was derived at RTL freeze from that netlist at the starting utilization, and is
# frozen since: the top's floorplan and the partitions' pins are built around it. The flow still
# prints the width that the starting utilization would give the current netlist.
set core_utilization 48.0
set frozen_die_width 120.798
set die_height $partition_die_height
set core_margins $partition_core_margins
set macro_halo {1.08 0.54}
# The gap between the two macro rows is a second logic band. Only M5, which runs north and
# south, crosses a macro, so logic that joins the west and east channels needs a band to sit
# in. The placed design's global route overflowed 13,800 edges over the lower macros with a
# 2.16 um gap and 6,700 with 8.64 um; with 17.28 um it overflowed 1 to 418 as the netlist
# and the height changed, and with 19.44 um 0 to 4. At the 211.68 um partition height the
# unit is 7 um narrower, and with 19.44 um two edges above the lower west bank stayed over
# capacity, so the band takes 6.48 um of the extra height.
set macro_row_gap 25.92
# Free north-edge place above the west channel for the null-key enable input of a later change
set reserved_pin_width 1.0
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
  AO22x1_ASAP7_75t_R 6
  AO21x1_ASAP7_75t_R 6
  NAND2x1_ASAP7_75t_R 8
  NOR2x1_ASAP7_75t_R 8
  XNOR2x1_ASAP7_75t_R 4
  INVx2_ASAP7_75t_R 8
}
set spare_near {gen_bank*}
set spare_grid {3 4}

# Placement
set place_density 0.62
set place_routability 1
set setup_margin 0.0
set hold_margin 10.0

# Setup aims of placement and repair alone, as register pattern and setup uncertainty (ps)
set setup_aims {}
