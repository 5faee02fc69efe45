# Clock tree stage: trees, memories on the register tree, repair with propagated clocks

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/$level/clock.tcl
load_stage_corners 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The tool hook may add options of the router's own to the tree command.
set clock_tree_options {}
run_hook cts_start

# Memory clocks
# A memory pin behind a clock gate stays on the gate, and the gate stands beside the pin with its
# own clock input off the net while the trees are built. A pin without a gate comes off itself.
# Either way the held pin hangs on the nearest leaf of the register tree afterwards.
proc memory_clock_pins {} {
  global clock_macro_pins
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_macro_pins $master]} {
      foreach name [dict get $clock_macro_pins $master] {
        lappend pins [$inst findITerm $name]
      }
    }
  }
  return $pins
}

proc place_beside_pin {inst iterm} {
  global macro_halo
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set halo [expr {round([lindex $macro_halo 0] * $dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $halo - $width}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $inst setLocation $x [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

set held {}
set memory_gates {}
foreach iterm [memory_clock_pins] {
  set gate [net_driver_inst [$iterm getNet]]
  if {$gate ne "" && [is_clock_gate $gate]} {
    place_beside_pin $gate $iterm
    set clock_input [$gate findITerm CLK]
    lappend held $clock_input [[$clock_input getNet] getName]
    $clock_input disconnect
    lappend memory_gates [list $gate $iterm]
    continue
  }
  lappend held $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
if {[llength $memory_gates]} {
  detailed_placement
}

# Partition clock pins off the clock net too: they get a branch of their own after the tree.
set partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set iterm [$inst findITerm clk]
    lappend partition_clock_pins $iterm
    $iterm disconnect
  }
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  {*}$clock_tree_options

# Each held pin joins the leaf net whose driver stands nearest to it. Leaves behind a register
# group's gate are passed over: a memory there would lose the cycles in which that group holds.
proc leaf_nets {clock_net_name} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [behind_clock_gate $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  return ""
}

set leaves [leaf_nets clk]
set memory_leaves {}
foreach {iterm old_name} $held {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    set place [net_driver_location $net]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  if {![is_clock_gate [$iterm getInst]]} {
    dict set memory_leaves [$best getName] $best
  }
  puts [format "flow: %s/%s on leaf %s, %.1f um from its driver" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# A memory's clock pins load a leaf far more than registers do (a register file's two pins are
# 50 fF, against 0.5 fF a register), so we give each leaf that took one a stronger buffer than
# the tree's. With a register file and 11 registers, a BUFx4 leaf reached 148 ps of clock slew at
# TT and a BUFx12f leaf 60.8 ps, against 60. A leaf that took only gates' clock inputs keeps its
# buffer, and a driver that is not a buffer is never swapped.
set clock_memory_leaf_buffer BUFx16f_ASAP7_75t_R
set memory_leaf_master [[ord::get_db] findMaster $clock_memory_leaf_buffer]
foreach net [dict values $memory_leaves] {
  set driver [net_driver_inst $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "leaf [$net getName] of a memory is not driven by a buffer"
  }
  puts "flow: leaf [$net getName] driven by $clock_memory_leaf_buffer in place of [[$driver getMaster] getName]"
  $driver swapMaster $memory_leaf_master
}

# Register groups' gates
# The tree builder can leave a gate of a few registers driving them straight, with no tree, which
# sign-off fails; such a gate gets one buffer for its registers.
set clock_gate_buffer BUFx4_ASAP7_75t_R
set gate_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_clock_gate $inst] || [lsearch -exact [lmap pair $memory_gates {lindex $pair 0}] $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  incr gate_buffers
  lassign [inst_center $inst] x y
  insert_buffer -net [$net getName] -buffer_cell $clock_gate_buffer -buffer_name clock_gate_buffer_$gate_buffers \
    -net_name clknet_gate_$gate_buffers -location [list [microns $x] [microns $y]]
  puts "flow: [$inst getName] drove $registers registers with no tree and gets a buffer"
}
if {$gate_buffers} {
  supply_connections
}

# Constraints again behind the tree, so that port budgets follow the clock arrival
set ::clock_tree_built 1
read_sdc [constraint_file]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memory gates sized
# A memory pin arrives one gate after the net that feeds the gate, and its lateness against the
# registers that launch into the memory comes off the hold slack at every memory input, while
# setup out of the memories can spare it. Each level's clock file sets the lateness allowed, early
# at FF (memory_gate_margin), and what it is measured against (memory_gate_reference):
#   leaf     the registers of the leaf that the gate hangs on, or of the leaves under a net it
#            climbed to, which stand in for the writers where those share the memory's leaves
#   writers  the registers that launch into the memory's data inputs; the gate then starts on
#            the last ungated net above most of them, so that the memory shares their clock path
#            as far as it can and the timer credits the shared part back as reconvergence
# Even the largest gate takes about 22 ps into a pin of 25 fF at FF, so a gate that no master
# brings within the margin climbs the tree one buffer at a time, up to memory_gate_climb buffers,
# where it stands in for those buffers' delay. An early pin costs only hold out of the memory,
# whose clock-to-output is over 100 ps at FF.
set memory_gate_climb 4

# The gate also sets the clock slew at its pin, which sign-off holds to 60 ps at TT. Into a
# register file's 25 fF pin the kit's tables give ICGx3 77 ps, ICGx4 59 ps and ICGx5 50 ps, so the
# masters tried, in order of area, start at ICGx5.
set memory_gate_masters {ICGx5_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}

# Clock pins of the registers that launch into a memory's data inputs
proc memory_writers {pin} {
  set inputs [lmap iterm [memory_data_inputs [$pin getInst]] {sta_pin $iterm}]
  set writers {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock] && [get_property $start arrival_min_rise] < 1e6} {
      lappend writers [sta::sta_to_db_pin $start]
    }
  }
  if {![llength $writers]} {
    error "no register launches into [[$pin getInst] getName]"
  }
  return $writers
}

# The last net above a register's clock pin that no gate drives: the net of its gate's clock
# input, or its own leaf
proc ungated_branch {net} {
  while {[behind_clock_gate $net]} {
    set driver [net_driver_inst $net]
    if {[is_clock_gate $driver]} {
      return [[$driver findITerm CLK] getNet]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc writers_branch {writers} {
  set counts [dict create]
  foreach iterm $writers {
    dict incr counts [ungated_branch [$iterm getNet]]
  }
  set best ""
  dict for {net count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $net
    }
  }
  return $best
}

proc memory_pin_lateness {gate pin writers} {
  global memory_gate_reference
  if {$memory_gate_reference eq "writers"} {
    set sum 0.0
    foreach iterm $writers {
      set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_min_rise]}]
    }
    set early [expr {$sum / [llength $writers]}]
  } else {
    lassign [leaf_arrivals [[$gate findITerm CLK] getNet]] count late early
  }
  return [expr {[get_property [sta_pin $pin] arrival_min_rise] - $early}]
}

proc size_memory_gate {gate pin} {
  global memory_gate_margin memory_gate_masters memory_gate_reference memory_gate_climb
  set clock_input [$gate findITerm CLK]
  set writers {}
  if {$memory_gate_reference eq "writers"} {
    set writers [memory_writers $pin]
    set net [writers_branch $writers]
  } else {
    set net [$clock_input getNet]
  }
  set places [list $net]
  for {set level 0} {$level < $memory_gate_climb} {incr level} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || [is_clock_gate $driver] || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend places $net
  }
  set chosen ""
  set nearest ""
  foreach net $places {
    if {[$clock_input getNet] ne $net} {
      $clock_input disconnect
      $clock_input connect $net
    }
    foreach master_name $memory_gate_masters {
      $gate swapMaster [[ord::get_db] findMaster $master_name]
      set lateness [memory_pin_lateness $gate $pin $writers]
      if {$nearest eq "" || abs($lateness) < abs([lindex $nearest 2])} {
        set nearest [list $net $master_name $lateness]
      }
      if {$lateness <= $memory_gate_margin} {
        set chosen [list $net $master_name $lateness]
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    set chosen $nearest
    puts [format "flow: %s stays %.1f ps behind its %s, beyond the %.1f ps margin" \
            [$gate getName] [lindex $chosen 2] $memory_gate_reference $memory_gate_margin]
  }
  lassign $chosen net master_name lateness
  if {[$clock_input getNet] ne $net} {
    $clock_input disconnect
    $clock_input connect $net
  }
  $gate swapMaster [[ord::get_db] findMaster $master_name]
  set line [format "%s is %s on %s, %d buffers above its first place, %s/%s %+.1f ps against its %s early at FF" \
              [$gate getName] $master_name [$net getName] [lsearch -exact $places $net] \
              [[$pin getInst] getName] [[$pin getMTerm] getName] $lateness $memory_gate_reference]
  puts "flow: $line"
  return $line
}

set memory_gate_lines {}
foreach pair $memory_gates {
  lassign $pair gate pin
  lappend memory_gate_lines [size_memory_gate $gate $pin]
}
if {[llength $memory_gates]} {
  estimate_parasitics -placement
  set channel [open $build_dir/reports/4_cts.memory_gates.rpt w]
  puts $channel [join $memory_gate_lines "\n"]
  close $channel
}

# A partition's tree is lengthened at its root to the insertion delay common to all partitions,
# so that the top can deliver every partition's clock pin early by one figure.
proc clock_root_loads {port_name {kept {}}} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $port_name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $kept} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A delay buffer between a net and some of its loads, placed beside the first load
proc insert_delay {loads name} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [inst_center [[lindex $loads 0] getInst]] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  supply_connections
  estimate_parasitics -placement
  return $buffer
}

set clock_root_trim_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R}
if {[llength $partitions] == 0 && [info exists partition_clock_insertion]} {
  set added 0
  set arrival [lindex [clock_arrival clk] 1]
  while {$arrival < $partition_clock_insertion - $clock_insertion_tolerance} {
    incr added
    if {$added > $clock_delay_buffers_max} {
      error [format "clk insertion delay %.1f ps stays short of %.1f ps" $arrival $partition_clock_insertion]
    }
    set delay [insert_delay [clock_root_loads clk] clock_delay_$added]
    set arrival [lindex [clock_arrival clk] 1]
  }

  # A last buffer that overshoots takes the size that lands nearest the common delay. With one
  # step of about 33 ps at SS, a lane came out 9 ps over it, which the top's balance would carry
  # to every boundary of that lane.
  if {$added > 0 && $arrival > $partition_clock_insertion + $clock_insertion_tolerance} {
    set best [list [[$delay getMaster] getName] $arrival]
    foreach master_name $clock_root_trim_buffers {
      $delay swapMaster [[ord::get_db] findMaster $master_name]
      set trial [lindex [clock_arrival clk] 1]
      if {abs($trial - $partition_clock_insertion) < abs([lindex $best 1] - $partition_clock_insertion)} {
        set best [list $master_name $trial]
      }
    }
    $delay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set arrival [lindex [clock_arrival clk] 1]
  }
  puts [format "flow: %d delay buffers at the clk root, late insertion delay %.1f ps (target %.1f ps)" \
          $added $arrival $partition_clock_insertion]
}

# At a level with partitions, the level's clock file delivers each partition's clock pin and
# balances the deliveries against the register tree.
if {[llength $partition_clock_pins]} {
  deliver_partition_clocks $partition_clock_pins
}

apply_setup_aims
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_setup_aims
repair_held_nets
detailed_placement
check_placement
run_hook cts_end

estimate_parasitics -placement
report_stage 4_cts
report_memory_clocks 4_cts
foreach clock_name $clock_nets {
  report_insertion 4_cts $clock_name
}
save_stage 4_cts 1
