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

# Boundary registers at the partition pins
# Each side of a partition boundary has a register, and the top's wire gets 200 ps of the period.
# The placer pulled the top's capture registers towards their far loads, so that a lane's output
# crossed 300 um of strip before its register. We move each register that a partition pin drives,
# through at most three single-load gates (buffers, inverters, a load enable), with those gates, to
# above that pin, clear of the 2.16 um band where the pins' wires leave; legalization spreads them.
# The top's registers that drive partition pins stay where the placer put them: moved to the join
# unit's pins, its row registers got 300 um of wire from the lanes' registers in one cycle.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Cells from a load pin forward to a register's D pin, or empty
proc cone_to_register {load depth} {
  set inst [$load getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  if {[is_register $inst]} {
    return [expr {[[$load getMTerm] getName] eq "D" ? [list $inst] : {}}]
  }
  set outputs [output_iterm $inst]
  if {$depth == 0 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    return {}
  }
  set sinks [dict create]
  foreach iterm [[[lindex $outputs 0] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set sinks [$iterm getInst] $iterm
    }
  }
  if {[dict size $sinks] != 1 || [llength [[[lindex $outputs 0] getNet] getBTerms]] > 0} {
    return {}
  }
  set rest [cone_to_register [lindex [dict values $sinks] 0] [expr {$depth - 1}]]
  return [expr {[llength $rest] > 0 ? [concat [list $inst] $rest] : {}}]
}

proc move_above_pin {insts iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + round(2.43 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach inst $insts {
    $inst setLocation $x $y
  }
}

set boundary_moved 0
foreach partition [[ord::get_db_block] getInsts] {
  if {![[$partition getMaster] isBlock] || [lsearch -exact $macro_masters [[$partition getMaster] getName]] >= 0} {
    continue
  }
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $pin && [$load isInputSignal]} {
          set cone [cone_to_register $load 3]
          if {[llength $cone] > 0} {
            move_above_pin $cone $pin
            incr boundary_moved
          }
        }
      }
    }
  }
}
puts "flow: $boundary_moved boundary registers moved to their partition pins"

# Scan chains by location, then spares
stitch_scan_chains $scan_chains $scan_column
place_spare_cells $spare_cells $spare_near $spare_grid

# A buffer at each input port: sign-off found 13 of the join unit's row inputs wired straight
# into gates.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# A buffer of its own for each output port whose driver also feeds logic inside, or is a
# partition's pin: sign-off found the lane's scan_out[0] and scan_out[1] on the last flop of a
# chain that also drives its function, and the top's scan_out[9] on lane 2's pin alone.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set partition_port_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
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
  if {$driver eq "NULL"} {
    continue
  }
  # A partition's pin wired straight to a port also counts as logic at the port
  set from_partition [expr {[lsearch -exact $partitions [[[$driver getInst] getMaster] getName]] >= 0}]
  if {$loads == 0 && !$from_partition} {
    continue
  }
  # The port keeps its net, whose name the netlist writes as the port's own; the driver and the
  # inside loads move to a new net that feeds the buffer.
  set name [string map {[ _ ] _} [$bterm getName]]
  set master $port_buffer_master
  if {$from_partition} {
    set master $partition_port_buffer_master
  }
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  set feed_net [odb::dbNet_create $block port_feed_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed_net
  }
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  # At the port, so that the buffer drives the port's short wire and repair can buffer the feed.
  # At the top, a partition's pin keeps its buffer beside it, since a trial with those buffers at
  # the ports lost 50 ps on the long scan_out wires at the tree stage, and a BUFx12f drives the
  # wire: a BUFx4 there left scan_out[23] at 0.41 ns of slew at SS against 0.32.
  set box [$bterm getBBox]
  if {$from_partition} {
    set box [$driver getBBox]
  }
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
