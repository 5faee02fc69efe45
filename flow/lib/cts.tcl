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
  puts [format "flow: %s/%s on leaf %s, %.1f um from its driver" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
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

# At the top, each partition's clock pin hangs on a buffer of its own, fed from the clock port.
# The register tree is lengthened at its root, and each branch ahead of its buffer, until the
# top's registers arrive later than every partition pin by that partition's insertion delay, as
# its final run recorded it. Registers on both sides of a boundary then see the same mean arrival.
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc recorded_insertion {master} {
  global build_root partition_clock_insertion
  set file $build_root/$master/reports/6_final.clk.insertion.rpt
  if {![file exists $file]} {
    puts "flow: no recorded insertion delay of $master, taking $partition_clock_insertion ps"
    return $partition_clock_insertion
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {late ([0-9.]+) ps mean} $text -> value]} {
    error "no insertion delay in $file"
  }
  return $value
}

if {[llength $partition_clock_pins]} {
  set block [ord::get_db_block]
  set port_net [$block findNet clk]
  set branches {}
  set index 0
  foreach iterm $partition_clock_pins {
    incr index
    set name clock_partition_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_partition_buffer] $name]
    set output [odb::dbNet_create $block clknet_partition_$index]
    $output setSigType CLOCK
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x [expr {$y + $clock_partition_buffer_offset}]
    $buffer setPlacementStatus PLACED
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin connect $port_net
        set branch_input $buffer_pin
      } elseif {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $output
      }
    }
    $iterm connect $output
    lappend branches [list $iterm $branch_input [recorded_insertion [[[$iterm getInst] getMaster] getName]]]
  }
  supply_connections
  detailed_placement
  estimate_parasitics -placement

  # Root first: the registers must arrive late enough for the latest branch
  set kept [lmap branch $branches {[[lindex $branch 1] getInst] getName}]
  set added 0
  while 1 {
    set register_arrival [lindex [clock_arrival clk] 1]
    set needed 0.0
    foreach branch $branches {
      lassign $branch pin input insertion
      set needed [expr {max($needed, [pin_arrival $pin] + $insertion)}]
    }
    if {$register_arrival >= $needed - $clock_insertion_tolerance} {
      break
    }
    incr added
    if {$added > $clock_delay_buffers_max} {
      error [format "top registers at %.1f ps stay short of %.1f ps" $register_arrival $needed]
    }
    insert_delay [clock_root_loads clk $kept] clock_delay_$added
  }

  # Then each branch, up to the registers' arrival less its partition's insertion delay
  set lines {}
  foreach branch $branches {
    lassign $branch pin input insertion
    set count 0
    while {[pin_arrival $pin] < $register_arrival - $insertion - $clock_insertion_tolerance} {
      incr count
      if {$count > $clock_delay_buffers_max} {
        error "branch of [[$pin getInst] getName] stays early"
      }
      set delay [insert_delay [list $input] clock_branch_[[$pin getInst] getName]_$count]
      foreach term [$delay getITerms] {
        if {[$term isInputSignal]} {
          set input $term
        }
      }
    }
    lappend lines [format "%s: clock pin at %.1f ps, insertion delay %.1f ps, registers inside at %.1f ps, %d branch buffers" \
                     [[$pin getInst] getName] [pin_arrival $pin] $insertion [expr {[pin_arrival $pin] + $insertion}] $count]
  }
  lappend lines [format "top registers at %.1f ps, %d delay buffers at the register tree's root" $register_arrival $added]
  set channel [open $build_dir/reports/4_cts.partition_clock.rpt w]
  foreach line $lines {
    puts "flow: $line"
    puts $channel $line
  }
  close $channel
}

apply_setup_aims
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
remove_setup_aims
run_hook cts_end

estimate_parasitics -placement
report_stage 4_cts
foreach clock_name $clock_nets {
  report_insertion 4_cts $clock_name
}
save_stage 4_cts 1
