# Scan flops and chains, by odb

# The kit's scan twin of a plain flop, or "" for none
proc scan_master_for {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc name_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin, enable on scan_en, scan input open until stitching
proc swap_scan_flops {} {
  global scan_exclude
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_master_for [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    if {[name_matches_any [$inst getName] $scan_exclude]} {
      lappend kept [$inst getName]
      continue
    }
    set inst [replace_master $inst [$db findMaster $twin]]
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "flow: $swapped flops swapped for scan flops, [llength $kept] kept plain"
  foreach name $kept {
    puts "flow: kept plain $name"
  }
}

# The scan twin has more pins, which swapMaster refuses: make the flop anew under its name.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan twin [$master getName] has no pin $pin"
    }
    $iterm connect $net
  }
  if {$placed} {
    $new setOrient $orientation
    $new setLocation $x $y
    $new setPlacementStatus PLACED
  }
  return $new
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock of a flop, from the clock net's source port through buffers
proc flop_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # A clock gate passes its CLK input; its enables are data.
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops in columns from west to east, up one column and down the next. Hops within a
# column run north and south, where M5 crosses the macros; a hop east or west never spans a macro.
proc snake_order {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set column [expr {int(floor($x / $column_width))}]
    set along [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The clock gate that drives a flop's clock pin, or "" for a flop on the free clock. Stitching
# runs before the tree is built, so a gate drives its flops straight.
proc flop_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Snake order that keeps each gate's flops together. Two neighbours behind different gates part
# on the clock tree near its root, where the timer's early and late derates on the rest of both
# paths cost a scan hop about 20 ps of hold at FF, and on the first gated join unit 4,500 hops
# took hold cells (200 in release 1.0). The free flops and each gate's flops are ordered as before,
# and the groups follow the snake order of their centres.
proc gate_snake_order {flops column_width} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [flop_clock_gate $inst] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [inst_center $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set column [expr {int(floor($x / $column_width))}]
    lappend keyed [list $column [expr {($column % 2) ? -$y : $y}] [snake_order $members $column_width]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[lindex $item 2]
  }
  return $ordered
}

# Cut an ordered list into pieces of equal count
proc split_evenly {items count} {
  set total [llength $items]
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    lappend pieces [lrange $items [expr {($total * $i) / $count}] [expr {($total * ($i + 1)) / $count - 1}]]
  }
  return $pieces
}

# Drive a scan output port from the chain's last flop, dropping the tie and port buffer behind it
proc drive_scan_out {port source_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old_net
  }
  $bterm connect $source_net
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# Stitch chains by location; chains is a dict of clock port to chain indexes
proc stitch_scan_chains {chains column_width} {
  global scan_not_last
  set by_clock [dict create]
  foreach inst [scan_flops] {
    dict lappend by_clock [flop_clock_port $inst] $inst
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains $clock]} {
      error "scan flops on clock '$clock' have no chain: [llength [dict get $by_clock $clock]] flops"
    }
  }
  set report {}
  dict for {clock indexes} $chains {
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on clock $clock for chains $indexes"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ordered [gate_snake_order [dict get $by_clock $clock] [expr {$column_width * $dbu}]]
    foreach index $indexes order [split_evenly $ordered [llength $indexes]] {
      # A synchronizer's first stage never ends a chain: the last flop that may end it moves
      # to the end. Synchronizers often stand side by side, so several may close the order.
      for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
        if {![name_matches_any [[lindex $order $k] getName] $scan_not_last]} {
          break
        }
      }
      if {$k < 0} {
        error "chain $index holds only flops that may not end a chain"
      }
      set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
          [$inst findITerm QN] connect $previous
        }
      }
      drive_scan_out "scan_out\[$index\]" $previous
      lappend report [list $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }
  foreach line $report {
    puts [format "flow: scan chain %2d clock %-8s %5d flops, first %s, last %s" {*}$line]
  }
  return $report
}
