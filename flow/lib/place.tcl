# Placement stage: timing-driven global placement, scan stitching, spares, repair, legal placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/lib/spares.tcl
load_stage 2_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook place_start

# Tighter setup aims for chosen registers
apply_setup_aims

# Global placement
if {$place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}
save_stage 3_1_global

# Scan chains by location, then spares
stitch_scan_chains $scan_chains $scan_column
place_spare_cells $spare_cells $spare_near $spare_grid

# A buffer at each input port: sign-off found 13 of the join unit's row inputs wired straight
# into gates.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
supply_connections

# Repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
remove_setup_aims
run_hook place_end

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1
write_netlist 3_place
