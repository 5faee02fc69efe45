# ECO stage: the edits of a functional change on revision A's final database, then placement of
# the new cells, incremental routing, repair, fill and the final views

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/$level/clock.tcl
source $flow_root/flow/$level/eco.tcl
set ::clock_tree_built 1
read_corner_views
if {[file extension $::env(ECO_START)] eq ".def"} {
  read_lef $tech_lef
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach partition $partitions {
    read_lef [partition_view $partition lef]
  }
  read_def $::env(ECO_START)
  # Settings that the database would have kept from the floorplan on
  run_hook floorplan
} else {
  read_db $::env(ECO_START)
}
read_timing_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
report_stage 6_eco_start

# Edit commands of the generated file
# Every net whose pins change is kept, so that its old wires can be taken off before routing.
set eco_touched [dict create]
set eco_new_cells [dict create]
set eco_spares_used {}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is missing"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is missing"
  }
  return $inst
}

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL"} {
    dict set eco_touched [$net getName] 1
  }
}

proc eco_add_port {name direction} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  eco_touch $net
  puts "eco: new port $name"
}

proc eco_add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  eco_touch [odb::dbNet_create $block $name]
}

proc eco_add_cell {name master_name x y} {
  global dbu eco_new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: master $master_name is missing"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict set eco_new_cells $name 1
}

# A spare gives up its tie: the inputs are taken off the tie net, and the tie goes once it holds
# no input.
proc eco_use_spare {name} {
  global eco_spares_used
  set inst [eco_find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    set held 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        set held 1
      }
    }
    if {!$held} {
      foreach other [$net getITerms] {
        set tie [$other getInst]
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  lappend eco_spares_used $name
  # A spare in use is sized and placed as a new cell
  global eco_new_cells
  dict set eco_new_cells $name 1
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [eco_find_net $net_name]
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_remove_cell {name} {
  set inst [eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      eco_touch $net
    }
  }
  odb::dbInst_destroy $inst
}

# Fillers out, and the router told of the edits to come
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -start_incremental

# Edits
source $::env(ECO_EDITS)
if {[llength [info procs eco_level_edits]]} {
  eco_level_edits
}

# Nets left without any pin go; their wires would stay in the layout.
set removed_nets 0
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset eco_touched $name
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "eco: [expr {[dict size $eco_new_cells] - [llength $eco_spares_used]}] new cells, [llength $eco_spares_used] spares taken, \
  [dict size $eco_touched] nets changed, $removed_nets nets removed"

# Legal places for the new cells alone
# Every other cell is locked for the legalizer and set free again after it, so that only the new
# cells move and the frozen placement holds.
proc lock_old_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![eco_is_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc free_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

proc place_new_cells {} {
  set locked [lock_old_cells]
  detailed_placement
  free_cells $locked
  check_placement
}

proc eco_is_new {name} {
  global eco_new_cells
  return [dict exists $eco_new_cells $name]
}

place_new_cells
supply_connections

# A level's own steps on the placed change, such as buffering a new input
if {[llength [info procs eco_level_placed]]} {
  eco_level_placed
}

# Detailed route, and again where it leaves violations
# The router can stop on crowded places that the change only passes near, on nets that it did
# not touch. A further call goes on from its own wires and can open such a knot.
# Where that fails too, the wires of the nets named in the violations and of the nets of the cells
# next to them are taken off and laid again from their guides, so that the router can move them
# apart.
proc route_clean {report} {
  file delete $report
  detailed_route -output_drc $report -verbose 1
  for {set round 1} {$round <= 2} {incr round} {
    if {![violation_count $report]} {
      return
    }
    puts "eco: route round $round, the router goes on from its wires"
    file delete $report
    detailed_route -output_drc $report -verbose 1
    if {![violation_count $report]} {
      return
    }
    set nets [violation_nets $report]
    set named [llength $nets]
    set nets [lsort -unique [concat $nets [neighbour_nets $report 1.5]]]
    puts "eco: route round $round, wires of $named nets in violations and [expr {[llength $nets] - $named}] nets beside them laid again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete $report
    detailed_route -output_drc $report -verbose 1
  }
  set left [violation_count $report]
  if {$left} {
    puts "eco: $left violations are left after the route"
  }
}

proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Signal nets of the cells within margin (um) of a violation
proc neighbour_nets {report margin} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                                  [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {expr {round($value * $dbu)}}]
    }
  }
  close $file
  set nets {}
  if {![llength $boxes]} {
    return $nets
  }
  foreach inst [$block getInsts] {
    # A macro's pins are not moved for a violation at its edge
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
          lappend nets $net
        }
      }
      break
    }
  }
  return [lsort -unique $nets]
}

proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets $net
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

# Wires of the changed nets go, and the router lays them again
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco.congestion.rpt
route_clean $build_dir/reports/6_eco.drc.rpt

# Last violations, on extracted parasitics
# Cells of revision A are held for the repair, so that it sizes and buffers the change alone and
# new buffers alone take new places; revision A's cells neither move nor change.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
foreach corner $corners_loaded {
  read_spef -corner $corner $build_dir/6_eco.spef
}
report_stage 6_eco_routed
global_route -start_incremental
set locked [lock_old_cells]
set held {}
foreach inst [$block getInsts] {
  if {![eco_is_new [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
# Hold repair pads every narrow end as well, hundreds of cells on a partition, so it runs only
# where hold fails.
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# What is left, with revision A's cells kept in their footprints: new loads and wires of the
# change slow some of their paths, which only a faster threshold of their own cells mends.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -match_cell_footprint
detailed_placement
free_cells $locked
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco.congestion.rpt
route_clean $build_dir/reports/6_eco.drc.rpt
check_antennas -report_file $build_dir/reports/6_eco.antenna.rpt

# Fill, supply connections and the final views
set filler_cells {}
foreach tag {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
supply_connections
check_placement

save_stage 6_final 1
write_netlist 6_final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners_loaded {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
foreach clock_name $clock_nets {
  report_insertion 6_final $clock_name
}
