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

# A buffer of its own for each output port whose driver also feeds logic inside: sign-off found
# the lane's scan_out[0] and scan_out[1] on the last flop of a chain that also drives its function.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads == 0} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  set port_net [odb::dbNet_create $block port_net_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
puts "flow: [llength $port_buffers] output ports get a buffer of their own"
supply_connections
if {[llength $port_buffers] > 0} {
  set_dont_touch [get_cells $port_buffers]
}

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
