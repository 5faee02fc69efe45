# hje_top clock trees

# Trees on clk and ring_clk. The head and tail memories hang on the nearest leaf of the clk
# register tree. The partitions' clk pins are left out of the tree and get a delivery of their
# own, below.
set clock_nets {clk ring_clk}
set clock_macro_pins {fakeram7_256x34 {clk} fakeram7_256x32 {clk}}

# Tree cells, and the layer whose values the estimate takes for clock wires: the platform's
# clock wire estimate has 2.7 times M5's resistance, and the tree is routed on M5.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 30

# Memory gates
# Release 1.0 clocked the head and tail memories within 1 ps of the registers that write them,
# early at FF, and held +13.5 ps at their inputs, so each gate is measured against its writers
# and allowed no lateness.
set memory_gate_reference writers
set memory_gate_margin 0.0

# Memory leaves
# Each memory clock pin moves from the register leaf that the tree stage hung it on to a buffer of
# its own, fed from that leaf's parent net. The leaf that took both memories' pins (25 fF each)
# with 20 registers reached 64.1 ps of clock slew at TT on its BUFx16f, against 60, as the lane's
# did before its memory leaves took fewer registers.
set clock_memory_buffer BUFx12f_ASAP7_75t_R

# Partition clock delivery
# The clock port drives only a head buffer beside it. From there a trunk of repeaters runs east
# just above the partitions' north edge, with a repeater at each partition's clock pin, and each
# partition pin hangs on a branch buffer fed by the trunk segment that reaches it. The register
# tree's root joins the segment that passes nearest to it. Branch buffers hung straight on the
# port had put 330 um of wire on its net, and the edge reached them at 0.44 ns at SS against the
# 0.32 ns limit. A partition pitch is 65 um (101 um to the join unit), so no trunk segment needs
# a further repeater below 120 um.
set clock_trunk_buffer BUFx12f_ASAP7_75t_R
set clock_trunk_spacing 120.0
set clock_trunk_offset 1.5

# The branch buffer is the cell that the partitions' constraints take as the driver of their
# clk port, so the insertion delay that a partition's final run recorded counts from this
# buffer's input, where the delivery is balanced.
set clock_partition_buffer BUFx4_ASAP7_75t_R

# This stage balances on placement estimates and on the partitions' recorded insertion delays.
# On the first routed top with this trunk, the project's flat clock-level check read every
# partition's boundary registers 28 to 59 ps (49 on average) after the top's at SS, where this
# stage had put them within 9 ps: the routed register tree ran 7 to 27 ps faster than its
# estimate at the partitions' pins, and the flat reading of a partition from its branch input is
# about 17 ps longer than its recorded delay. We therefore aim the partitions' registers this far
# (ps, late at SS) ahead of the top's, and the check then read -9 to +25 ps at SS, TT and FF.
set clock_partition_lead 45.0

# A branch whose last delay buffer overshoots takes, of these cells or none, the one that lands
# nearest its aim.
set clock_trim_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc pin_slew {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal pin of that direction"
}

# A clock buffer at x y (database units) on an input net, driving a new net of its own
proc clock_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [signal_pin $buffer 0] connect $input_net
  [signal_pin $buffer 1] connect $output
  return $buffer
}

# Takes a delay buffer out again, its loads back on its input net
proc remove_delay {buffer} {
  set input [signal_pin $buffer 0]
  set output [signal_pin $buffer 1]
  set input_net [$input getNet]
  set output_net [$output getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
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

# Clock pins of the top's registers that meet a partition at its pins, the two ends of the
# worst path to each endpoint through them. The clock and scan pins reach every register, so they
# are left out.
proc boundary_clock_pins {instance_name} {
  set pins {}
  foreach pin [get_pins $instance_name/*] {
    if {![regexp {/(clk|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set found [dict create]
  foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 1000000 -endpoint_path_count 1] {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      set clock_pin [get_pins -quiet [file dirname [get_full_name $end]]/CLK]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  if {![dict size $found]} {
    error "no register of the top meets $instance_name at its pins"
  }
  return [dict keys $found]
}

proc mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

proc compare_x {a b} {
  return [expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}]
}

proc separate_memory_leaves {} {
  global clock_macro_pins clock_memory_buffer
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_macro_pins $master]} {
      continue
    }
    foreach pin_name [dict get $clock_macro_pins $master] {
      set iterm [$inst findITerm $pin_name]
      set leaf [$iterm getNet]
      set driver [net_driver_inst $leaf]
      if {$driver eq ""} {
        error "[$inst getName]/$pin_name has no leaf driver"
      }
      # A gated memory keeps its gate, whose own clock input is a light load on the leaf.
      if {[is_clock_gate $driver]} {
        continue
      }
      lassign [inst_center $driver] x y
      set buffer [clock_buffer $clock_memory_buffer clock_memory_[incr index] $x $y [[signal_pin $driver 0] getNet]]
      $iterm disconnect
      $iterm connect [[signal_pin $buffer 1] getNet]
      puts "flow: [$inst getName]/$pin_name moved from [$leaf getName] to [$buffer getName]"
    }
  }
}

# Trunk, branches and balance. Each partition is balanced against the top's registers that meet
# it at its pins rather than all of them, since the routed register tree spreads its registers
# over about 80 ps. The register tree is lengthened at its root until no partition's registers,
# by the insertion delay that its final run recorded, need to arrive earlier than its branch
# brings them, and each branch then ahead of its buffer until they arrive clock_partition_lead
# ahead of the top's registers at its pins.
proc deliver_partition_clocks {partition_pins} {
  global clock_trunk_buffer clock_trunk_spacing clock_trunk_offset clock_partition_buffer
  global clock_trim_buffers clock_insertion_tolerance clock_delay_buffers_max clock_partition_lead build_dir
  separate_memory_leaves
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_net [$block findNet clk]
  set core [$block getCoreArea]

  # Loads of the port once the tree is built: the register tree's root
  set tree_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_loads $iterm
    }
  }

  # Head buffer beside the port, on the trunk's row
  set pins [lsort -command compare_x $partition_pins]
  set pin_y 0
  foreach iterm $pins {
    set pin_y [expr {max($pin_y, [lindex [$iterm getAvgXY] 2])}]
  }
  set trunk_y [expr {$pin_y + $clock_trunk_offset * $dbu}]
  set port_box [[$block findBTerm clk] getBBox]
  set x [expr {max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin])}]
  set index 0
  set buffer [clock_buffer $clock_trunk_buffer clock_trunk_$index $x $trunk_y $port_net]
  set trunk [list $buffer]
  set segment [[signal_pin $buffer 1] getNet]
  set segment_from $x

  # Repeaters east along the trunk, and a branch buffer at each partition pin
  set spans {}
  set branches {}
  foreach iterm $pins {
    set pin_x [lindex [$iterm getAvgXY] 1]
    set gap [expr {$pin_x - $segment_from}]
    set extra [expr {int(ceil($gap / ($clock_trunk_spacing * $dbu))) - 1}]
    for {set step 1} {$step <= $extra} {incr step} {
      set x [expr {$segment_from + $gap * $step / ($extra + 1)}]
      set buffer [clock_buffer $clock_trunk_buffer clock_trunk_[incr index] $x $trunk_y $segment]
      lappend spans [list $segment $segment_from $x]
      lappend trunk $buffer
      set segment [[signal_pin $buffer 1] getNet]
      set segment_from $x
    }
    set name [[$iterm getInst] getName]
    set branch [clock_buffer $clock_partition_buffer clock_partition_$name $pin_x $trunk_y $segment]
    $iterm connect [[signal_pin $branch 1] getNet]
    lappend branches [list $iterm [signal_pin $branch 0] [recorded_insertion [[[$iterm getInst] getMaster] getName]]]
    lappend trunk $branch
    if {$iterm ne [lindex $pins end]} {
      set buffer [clock_buffer $clock_trunk_buffer clock_trunk_[incr index] $pin_x $trunk_y $segment]
      lappend spans [list $segment $segment_from $pin_x]
      lappend trunk $buffer
      set segment [[signal_pin $buffer 1] getNet]
      set segment_from $pin_x
    } else {
      lappend spans [list $segment $segment_from $pin_x]
    }
  }

  # The register tree's root on the segment nearest to it
  lassign [inst_center [[lindex $tree_loads 0] getInst]] root_x root_y
  set best ""
  set best_distance 1e18
  foreach span $spans {
    lassign $span net from to
    set distance [expr {max($from - $root_x, 0, $root_x - $to)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $best
  }
  set root_net [$best getName]
  supply_connections
  detailed_placement
  estimate_parasitics -placement

  # Root first: no partition may need its registers earlier than its branch brings them
  set boundary [dict create]
  foreach branch $branches {
    set name [[[lindex $branch 0] getInst] getName]
    dict set boundary $name [boundary_clock_pins $name]
  }
  set kept [lmap inst $trunk {$inst getName}]
  set added 0
  while 1 {
    set short 0.0
    foreach branch $branches {
      lassign $branch pin measure insertion
      set aim [expr {[mean_arrival [dict get $boundary [[$pin getInst] getName]]] - $clock_partition_lead}]
      set short [expr {max($short, [pin_arrival $measure] + $insertion - $aim)}]
    }
    if {$short <= $clock_insertion_tolerance} {
      break
    }
    incr added
    if {$added > $clock_delay_buffers_max} {
      error [format "top registers stay %.1f ps short of the partitions" $short]
    }
    insert_delay [clock_root_loads $root_net $kept] clock_delay_$added
  }

  # Then each branch ahead of its buffer, trimmed at its last step
  set lines {}
  foreach branch $branches {
    lassign $branch pin measure insertion
    set name [[$pin getInst] getName]
    set registers [dict get $boundary $name]
    set aim [expr {[mean_arrival $registers] - $clock_partition_lead - $insertion}]
    set front $measure
    set error [expr {$aim - [pin_arrival $measure]}]
    set count 0
    while {$error > $clock_insertion_tolerance} {
      incr count
      if {$count > $clock_delay_buffers_max} {
        error "branch of $name stays early"
      }
      set delay [insert_delay [list $front] clock_branch_${name}_$count]
      set later [expr {$aim - [pin_arrival $measure]}]
      if {$later < -$clock_insertion_tolerance} {
        set best_master ""
        set best_error $error
        foreach master_name $clock_trim_buffers {
          $delay swapMaster [[ord::get_db] findMaster $master_name]
          estimate_parasitics -placement
          set trial [expr {$aim - [pin_arrival $measure]}]
          if {abs($trial) < abs($best_error)} {
            set best_master $master_name
            set best_error $trial
          }
        }
        if {$best_master eq ""} {
          remove_delay $delay
          incr count -1
        } else {
          $delay swapMaster [[ord::get_db] findMaster $best_master]
          estimate_parasitics -placement
        }
        break
      }
      set front [signal_pin $delay 0]
      set error $later
    }
    lappend lines [format "%s: branch input at %.1f ps (slew %.1f), insertion delay %.1f ps, registers inside at %.1f ps, %d top registers at its pins at %.1f ps, %d branch buffers" \
                     $name [pin_arrival $measure] [pin_slew $measure] $insertion [expr {[pin_arrival $measure] + $insertion}] \
                     [llength $registers] [mean_arrival $registers] $count]
  }
  lappend lines [format "top registers at %.1f ps, %d delay buffers at the register tree's root on %s" \
                   [lindex [clock_arrival clk] 1] $added $root_net]
  foreach inst $trunk {
    set input [signal_pin $inst 0]
    lappend lines [format "%s (%s) input at %.1f ps, slew %.1f ps" [$inst getName] [[$inst getMaster] getName] \
                     [pin_arrival $input] [pin_slew $input]]
  }
  set channel [open $build_dir/reports/4_cts.partition_clock.rpt w]
  foreach line $lines {
    puts "flow: $line"
    puts $channel $line
  }
  close $channel
}
