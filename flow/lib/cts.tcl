# Clock tree stage: trees, memories on the register tree, repair with propagated clocks

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/$level/clock.tcl
load_stage_corners 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The tool hook may add options of the router's own to the tree command.
set clock_tree_options {}
run_hook cts_start

# Memory clock pins off the clock nets while the trees are built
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

set held {}
foreach iterm [memory_clock_pins] {
  lappend held $iterm [[$iterm getNet] getName]
  $iterm disconnect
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

# Each memory clock pin joins the leaf net whose driver stands nearest to it
proc leaf_nets {clock_net_name} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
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
  dict set memory_leaves [$best getName] $best
  puts [format "flow: %s/%s on leaf %s, %.1f um from its driver" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# A memory's clock pins load a leaf far more than registers do (a register file's two pins are
# 50 fF, against 0.5 fF a register), so we give each leaf that took one a stronger buffer than
# the tree's. With a register file and 11 registers, a BUFx4 leaf reached 148 ps of clock slew at
# TT and a BUFx12f leaf 60.8 ps, against 60.
set clock_memory_leaf_buffer BUFx16f_ASAP7_75t_R
set memory_leaf_master [[ord::get_db] findMaster $clock_memory_leaf_buffer]
foreach net [dict values $memory_leaves] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      puts "flow: leaf [$net getName] driven by $clock_memory_leaf_buffer in place of [[$driver getMaster] getName]"
      $driver swapMaster $memory_leaf_master
    }
  }
}

# Constraints again behind the tree, so that port budgets follow the clock arrival
set ::clock_tree_built 1
read_sdc [constraint_file]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

if {[llength $partitions] == 0 && [info exists partition_clock_insertion]} {
  set added 0
  set arrival [lindex [clock_arrival clk] 1]
  while {$arrival < $partition_clock_insertion - $clock_insertion_tolerance} {
    incr added
    if {$added > $clock_delay_buffers_max} {
      error [format "clk insertion delay %.1f ps stays short of %.1f ps" $arrival $partition_clock_insertion]
    }
    insert_delay [clock_root_loads clk] clock_delay_$added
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
foreach clock_name $clock_nets {
  report_insertion 4_cts $clock_name
}
save_stage 4_cts 1
