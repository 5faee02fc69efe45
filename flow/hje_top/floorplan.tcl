# hje_top floorplan: partitions in one row under the strip, router and results pins on the north edge

proc partition_insts {} {
  global partition_order
  set block [ord::get_db_block]
  set insts {}
  foreach name $partition_order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "partition $name is missing"
    }
    lappend insts $inst
  }
  return $insts
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# The die's height follows from the partitions and the strip, its width from the aspect ratio.
proc floorplan_outline {} {
  global strip_height bottom_margin core_margins die_aspect site_width
  set height [lindex [master_size [lindex [partition_insts] 0]] 1]
  set die_height [expr {$bottom_margin + $height + $strip_height}]
  set die_width [snap_up [expr {$die_aspect * $die_height}] $site_width]
  lassign $core_margins left bottom right top
  return [list [list 0 0 $die_width $die_height] \
            [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]]
}

# Partitions at the channel pitch, on a grid of sites and M5 tracks (0.432 um)
proc floorplan_macros {} {
  global bottom_margin channel_width_max partition_x macro_halo macro_channel macro_grid_y memory_anchor
  set die [[ord::get_db_block] getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set insts [partition_insts]
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [master_size $inst] 0]}]
  }
  set channel [expr {($die_width - $total) / ([llength $insts] + 1)}]
  if {$channel > $channel_width_max} {
    error [format "channels of %.2f um exceed %.1f um" $channel $channel_width_max]
  }
  set x $channel
  set partition_x [dict create]
  foreach inst $insts {
    set placed_x [snap_down $x 0.432]
    place_macro -macro_name [$inst getName] -location [list $placed_x $bottom_margin] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set partition_x [$inst getName] [list $placed_x [expr {$placed_x + [lindex [master_size $inst] 0]}]]
    puts [format "flow: partition %s at %.3f %.3f" [$inst getName] $placed_x $bottom_margin]
    set x [expr {$x + [lindex [master_size $inst] 0] + $channel}]
  }
  puts [format "flow: channels %.2f um" $channel]

  # Head and tail memories in the strip, pins facing each other across a channel for their
  # logic, centred over the partition that memory_anchor names
  lassign [dict get $partition_x $memory_anchor] anchor_left anchor_right
  set middle [expr {($anchor_left + $anchor_right) / 2.0}]
  set core [[ord::get_db_block] getCoreArea]
  set heads [sram_inst fakeram7_256x32]
  set tails [sram_inst fakeram7_256x34]
  lassign [master_size $heads] head_width head_height
  set y [snap_down [expr {[microns [$core yMax]] - $head_height}] $macro_grid_y]
  set head_x [snap_down [expr {$middle - $macro_channel / 2.0 - $head_width}] 0.432]
  set tail_x [snap_up [expr {$middle + $macro_channel / 2.0}] 0.432]
  place_macro -macro_name [$heads getName] -location [list $head_x $y] -orientation MY -exact
  place_macro -macro_name [$tails getName] -location [list $tail_x $y] -orientation R0 -exact
  foreach inst [list $heads $tails] {
    $inst setPlacementStatus FIRM
  }
  puts [format "flow: heads at %.3f, tails at %.3f, y %.3f" $head_x $tail_x $y]
}

proc sram_inst {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  error "no instance of $master_name"
}

proc bus_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# The router's pin order, west to east, as the integration notes give it
proc router_byte_lane {i} {
  return [concat [bus_bits rows_tdata [expr {8 * $i}] [expr {8 * $i + 7}]] [list "rows_tkeep\[$i\]"] \
            [bus_bits wr_wdata [expr {8 * $i}] [expr {8 * $i + 7}]] [list "wr_wstrb\[$i\]"]]
}

proc router_control_group {} {
  return [concat {rows_tvalid rows_tready rows_tlast wr_wvalid wr_wready wr_wlast wr_awvalid wr_awready} \
            [bus_bits wr_awid 0 3] [bus_bits wr_awaddr 0 39] [bus_bits wr_awlen 0 7] \
            [bus_bits wr_awsize 0 2] [bus_bits wr_awburst 0 1] {wr_bvalid wr_bready} \
            [bus_bits wr_bid 0 3] [bus_bits wr_bresp 0 1]]
}

# The aggregator's order east of the router
proc results_order {} {
  set pins {}
  for {set i 0} {$i < 32} {incr i} {
    if {$i == 16} {
      lappend pins res_tvalid res_tready res_tlast
    }
    lappend pins {*}[bus_bits res_tdata [expr {8 * $i}] [expr {8 * $i + 7}]] "res_tkeep\[$i\]"
  }
  return $pins
}

# North segments: byte lanes 16j to 16j+15 over lane j, the control group over the channel
# between lanes 1 and 2, and the results over the join unit. Where that channel is narrower than
# the control group needs, with a quarter to spare, the group reaches over the edges of both lanes.
proc north_segments {} {
  global partition_x north_pin_layer
  set pitch [microns [[[ord::get_db_tech] findLayer $north_pin_layer] getPitch]]
  set control [router_control_group]
  set channel_left [lindex [dict get $partition_x u_lane1] 1]
  set channel_right [lindex [dict get $partition_x u_lane2] 0]
  set middle [expr {($channel_left + $channel_right) / 2.0}]
  set half [expr {max($channel_right - $channel_left, 1.25 * 2 * $pitch * [llength $control]) / 2.0}]
  set spans [dict create \
    u_lane0 [dict get $partition_x u_lane0] \
    u_lane1 [list [lindex [dict get $partition_x u_lane1] 0] [expr {min($channel_left, $middle - $half)}]] \
    u_lane2 [list [expr {max($channel_right, $middle + $half)}] [lindex [dict get $partition_x u_lane2] 1]] \
    u_lane3 [dict get $partition_x u_lane3]]
  set segments {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set pins {}
    for {set i [expr {16 * $lane}]} {$i < 16 * $lane + 16} {incr i} {
      lappend pins {*}[router_byte_lane $i]
    }
    lappend segments [dict get $spans u_lane$lane] $pins
    if {$lane == 1} {
      lappend segments [list [expr {min($channel_left, $middle - $half)}] \
                          [expr {max($channel_right, $middle + $half)}]] $control
    }
  }
  lappend segments [dict get $partition_x u_join] [results_order]
  return $segments
}

# Pins spread evenly over a stretch of an edge, each on a track, in the given order
proc place_pin_row {pins layer_name edge from to} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [microns [$layer getPitch]]
  set offset [microns [$layer getOffset]]
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / [llength $pins]}]
  if {$step < 2 * $pitch} {
    error [format "%d pins do not fit %.2f um of the %s edge on %s" [llength $pins] [expr {$to - $from}] $edge $layer_name]
  }
  set previous -1e9
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    if {[llength [get_ports -quiet $pin]] != 1} {
      error "port $pin is missing"
    }
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    if {$track < $previous + 2 * $pitch - 1e-6} {
      set track [expr {$previous + 2 * $pitch}]
    }
    if {$edge eq "top"} {
      place_pin -pin_name $pin -layer $layer_name -location [list $track [microns [$die yMax]]] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer_name -location [list [microns [$die xMin]] $track] -force_to_die_boundary
    }
    set previous $track
    set position [expr {$position + $step}]
  }
}

proc floorplan_pins {} {
  global north_pin_layer west_pin_layer strip_height
  set placed {}
  foreach {span pins} [north_segments] {
    lassign $span from to
    place_pin_row $pins $north_pin_layer top $from $to
    lappend placed {*}$pins
  }

  # West edge, north to south: the ring beside the ring node in the north-west corner, then
  # clocks, resets and scan. A row on the west edge runs south to north, so lists are reversed.
  set die [[ord::get_db_block] getDieArea]
  set top [microns [$die yMax]]
  set ring [concat {ring_in_valid} [bus_bits ring_in_data 0 47] {ring_out_valid} [bus_bits ring_out_data 0 47] \
              {ring_clk ring_rst_n}]
  set misc [concat {clk rst_n scan_en} [bus_bits scan_in 0 24] [bus_bits scan_out 0 24]]
  place_pin_row [lreverse $ring] $west_pin_layer left [expr {$top - $strip_height}] [expr {$top - 2.0}]
  place_pin_row [lreverse $misc] $west_pin_layer left [expr {$top - $strip_height - 30.0}] [expr {$top - $strip_height}]
  lappend placed {*}$ring {*}$misc

  set missing {}
  foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
      lappend missing [get_name $port]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a place: [lrange $missing 0 9]"
  }
  puts "flow: [llength $placed] pins placed in order"
}
