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
# the strip above that pin, clear of the 2.16 um band where the pins' wires leave.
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

# A cone goes to the nearest bin of the strip above its pin that still has room. Moved to a
# single point above each pin, the cones of a lane's 594 output pins were legalized into the 8 um
# above the lane at full density, where global route found its worst crowding and the hold repair
# found no room for its buffers. The bins are 2.16 x 1.08 um and take cells up to
# boundary_density of their free area, counting the cells that stay.
set boundary_density 0.5
set boundary_bin {2.16 1.08}
set boundary_reach 40.0

proc bin_index {x y} {
  global bin_origin bin_size
  return [list [expr {int(floor(($x - [lindex $bin_origin 0]) / [lindex $bin_size 0]))}] \
            [expr {int(floor(($y - [lindex $bin_origin 1]) / [lindex $bin_size 1]))}]]
}

# First bin along the steps from a cone's home bin with room for its area, which it then takes
proc take_bin {room_name home_i home_j area steps} {
  upvar $room_name room
  foreach step $steps {
    lassign $step distance di dj
    set key [expr {$home_i + $di}],[expr {$home_j + $dj}]
    if {[dict exists $room $key] && [dict get $room $key] >= $area} {
      dict set room $key [expr {[dict get $room $key] - $area}]
      return $step
    }
  }
  return {}
}

proc spread_boundary_cones {cones} {
  global bin_origin bin_size boundary_density boundary_bin boundary_reach macro_masters
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bin_origin [list [$core xMin] [$core yMin]]
  set bin_size [list [expr {round([lindex $boundary_bin 0] * $dbu)}] [expr {round([lindex $boundary_bin 1] * $dbu)}]]
  lassign $bin_size bin_width bin_height
  set columns [expr {[$core dx] / $bin_width}]
  set rows [expr {[$core dy] / $bin_height}]
  set bin_area [expr {double($bin_width) * $bin_height}]

  # Cells of the cones, each in its first cone only
  set moving [dict create]
  set kept {}
  foreach cone $cones {
    lassign $cone point cells pin_name
    set own {}
    foreach inst $cells {
      if {![dict exists $moving $inst]} {
        dict set moving $inst 1
        lappend own $inst
      }
    }
    if {[llength $own] > 0} {
      lappend kept [list $point $own $pin_name [string map {\\ {}} [[lindex $cells end] getName]]]
    }
  }

  # Room of each bin: none over blocks and memories with their halo, or in the band above a
  # partition where its pins' wires leave; elsewhere the share left by the cells that stay
  set room [dict create]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      dict set room $i,$j [expr {$boundary_density * $bin_area}]
    }
  }
  set halo_x [expr {round(1.08 * $dbu)}]
  set halo_y [expr {round(0.54 * $dbu)}]
  set pin_band [expr {round(2.16 * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set top_extra [expr {[lsearch -exact $macro_masters [$master getName]] < 0 ? $pin_band : $halo_y}]
      lassign [bin_index [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}]] i0 j0
      lassign [bin_index [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $top_extra - 1}]] i1 j1
      for {set i [expr {max($i0, 0)}]} {$i <= min($i1, $columns - 1)} {incr i} {
        for {set j [expr {max($j0, 0)}]} {$j <= min($j1, $rows - 1)} {incr j} {
          dict set room $i,$j 0.0
        }
      }
    } elseif {![dict exists $moving $inst]} {
      lassign [bin_index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] i j
      if {[dict exists $room $i,$j]} {
        dict set room $i,$j [expr {[dict get $room $i,$j] - double([$box dx]) * [$box dy]}]
      }
    }
  }

  # Bin steps in order of distance, then each cone in order of its pin along the edge
  set reach_x [expr {int($boundary_reach * $dbu / $bin_width)}]
  set reach_y [expr {int($boundary_reach * $dbu / $bin_height)}]
  set steps {}
  for {set di -$reach_x} {$di <= $reach_x} {incr di} {
    for {set dj -$reach_y} {$dj <= $reach_y} {incr dj} {
      set distance [expr {abs($di) * $bin_width + abs($dj) * $bin_height}]
      if {$distance <= $boundary_reach * $dbu} {
        lappend steps [list $distance $di $dj]
      }
    }
  }
  set steps [lsort -integer -index 0 $steps]
  set placed 0
  set displacement 0.0
  set homeless {}
  foreach cone [lsort -integer -index {0 0} $kept] {
    lassign $cone point cells pin_name register
    lassign $point x y
    set area 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    lassign [bin_index $x $y] home_i home_j
    set step [take_bin room $home_i $home_j $area $steps]
    if {[llength $step] == 0} {
      lappend homeless [list $cone $area $home_i $home_j]
      continue
    }
    place_cone $cells $x $home_i $home_j $step
    incr placed
    set displacement [expr {$displacement + [lindex $step 0]}]
  }
  puts [format "flow: %d of %d boundary cones spread over bins at %.0f%% within %.0f um, %.2f um from their pins on average" \
          $placed [llength $kept] [expr {100 * $boundary_density}] $boundary_reach \
          [expr {$placed ? $displacement / $placed / $dbu : 0}]]

  # A cone without a bin in reach takes the nearest bin with room at any distance. This runs after
  # every other cone has its bin, so that it pushes no cone out of that cone's reach. Left where
  # global placement put it, its register could sit at its far loads, hundreds of um from the pin.
  if {[llength $homeless] == 0} {
    return
  }
  set far_steps {}
  for {set di -$columns} {$di <= $columns} {incr di} {
    for {set dj -$rows} {$dj <= $rows} {incr dj} {
      set distance [expr {abs($di) * $bin_width + abs($dj) * $bin_height}]
      if {$distance > $boundary_reach * $dbu} {
        lappend far_steps [list $distance $di $dj]
      }
    }
  }
  set far_steps [lsort -integer -index 0 $far_steps]
  set farthest 0
  foreach entry $homeless {
    lassign $entry cone area home_i home_j
    lassign $cone point cells pin_name register
    set step [take_bin room $home_i $home_j $area $far_steps]
    if {[llength $step] == 0} {
      puts "flow: boundary cone of $pin_name (register $register) has no bin with room anywhere and stays where global placement put it"
      continue
    }
    place_cone $cells [lindex $point 0] $home_i $home_j $step
    set farthest [expr {max($farthest, [lindex $step 0])}]
    puts [format "flow: boundary cone of %s (register %s) has no bin within %.0f um and goes to a bin %.2f um from its pin" \
            $pin_name $register $boundary_reach [expr {double([lindex $step 0]) / $dbu}]]
  }
  puts [format "flow: %d boundary cones placed beyond the reach, the farthest %.2f um from its pin" \
          [llength $homeless] [expr {double($farthest) / $dbu}]]
}

# Cells of a cone to the bin one step from its home bin, as near the pin's x as the bin allows
proc place_cone {cells x home_i home_j step} {
  global bin_origin bin_size
  lassign $step distance di dj
  lassign $bin_size bin_width bin_height
  set left [expr {[lindex $bin_origin 0] + ($home_i + $di) * $bin_width}]
  set bottom [expr {[lindex $bin_origin 1] + ($home_j + $dj) * $bin_height}]
  set cell_x [expr {min(max($x, $left), $left + $bin_width - 1)}]
  foreach inst $cells {
    $inst setLocation $cell_x $bottom
  }
}

set boundary_moved 0
set boundary_cones {}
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
      set box [$pin getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                   [expr {[$box yMax] + round(2.43 * [[ord::get_db_tech] getDbUnitsPerMicron])}]]
      foreach load [$net getITerms] {
        if {$load ne $pin && [$load isInputSignal]} {
          set cone [cone_to_register $load 3]
          if {[llength $cone] > 0} {
            lappend boundary_cones [list $point $cone [$partition getName]/[[$pin getMTerm] getName]]
            incr boundary_moved
          }
        }
      }
    }
  }
}
if {[llength $boundary_cones] > 0} {
  spread_boundary_cones $boundary_cones
}
puts "flow: $boundary_moved boundary registers moved to their partition pins"

# Scan chains by location, then spares
stitch_scan_chains $scan_chains $scan_column
place_spare_cells $spare_cells $spare_near $spare_grid

# A buffer at each input port: sign-off found 13 of the join unit's row inputs wired straight
# into gates.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports passes over inputs that the constraints hold constant, and the functional
# constraints hold scan_en at 0, while in shift mode it runs free to the clock gates. It gets its
# buffer here, at the port, and the buffer's output net takes every load.
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable ne "NULL"} {
  set net [$scan_enable getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_buffer_scan_en]
  set feed_net [odb::dbNet_create $block port_feed_scan_en]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed_net
  set box [$scan_enable getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells port_buffer_scan_en]
}

# A buffer of its own for each output port whose driver also feeds logic inside, or is a
# partition's pin: sign-off found the lane's scan_out[0] and scan_out[1] on the last flop of a
# chain that also drives its function, and the top's scan_out[9] on lane 2's pin alone.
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
