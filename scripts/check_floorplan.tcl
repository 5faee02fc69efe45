# Floorplan and scan targets of one level, on its floorplan and placed DEFs and the flow's settings

set level $::env(CHECK_LEVEL)
set build $::env(CHECK_BUILD)
set settings_file $::env(CHECK_SETTINGS)
set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
set failures 0

proc result {ok item text} {
  global failures target
  set listed [expr {[dict exists $target open] && [dict exists [dict get $target open] $item]}]
  if {$listed} {
    set reason [dict get $target open $item]
    if {$ok} {
      puts "FAIL $item: $text, but it is listed as open ($reason)"
      incr failures
    } else {
      puts "OPEN $item: $text (listed: $reason)"
    }
  } elseif {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# Targets of the plan's floorplan section
set targets {
  hje_lane {
    utilization 46.0 macros {fakeregfile_128x64 8} macro_orientations {R0 MY}
    open {utilization {the outline is frozen at the RTL freeze, where the floorplan had 45.66%, and release 1.1's clock gates took the hold multiplexers out of the netlist}}
    max_signal_layer M5 max_supply_layer M5 pin_edges {top} pin_layers {M3 M5}
    chains {clk {0 1 2 3}}
  }
  hje_join {
    utilization 48.0 macros {fakeram_256x128 8} macro_orientations {R0 MY MX R180}
    open {utilization {the outline is frozen at the RTL freeze, where the floorplan had 47.81%, and release 1.1's clock gates took the hold multiplexers out of the netlist}}
    max_signal_layer M5 max_supply_layer M5 pin_edges {top} pin_layers {M3 M5}
    chains {clk {0 1 2 3}}
  }
  hje_top {
    macros {fakeram7_256x34 1 fakeram7_256x32 1 hje_lane 4 hje_join 1} macro_orientations {R0 MY MX R180}
    max_signal_layer M7 max_supply_layer M9 pin_edges {top left} pin_layers {M6 M7}
    chains {clk {20 21 22 23} ring_clk {24}} aspect 1.5 channel_max 12.0
  }
}
set target [dict get $targets $level]
set utilization_tolerance 1.0
set keepout_min_x 0.5
set keepout_min_y 0.27

# Flow settings
set settings [interp create]
$settings eval [list source [file join [file dirname [info script]] .. flow lib plan.tcl]]
$settings eval [list source $settings_file]
proc setting {name} {
  global settings
  if {![$settings eval [list info exists $name]]} {
    result 0 settings "$name is not set"
    return ""
  }
  return [$settings eval [list set $name]]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

proc load_def {file} {
  global kit_lef
  if {![file exists $file]} {
    result 0 inputs "$file is missing"
    exit 1
  }
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  read_def $file
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

read_lef $kit_lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $kit_lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(CHECK_MACRO_LEFS) {
  if {![file exists $lef]} {
    result 0 inputs "$lef is missing"
    exit 1
  }
  read_lef $lef
}

# The top's edges in the router's, the aggregator's and the ring's order (integration notes)
proc bits {name low high} {
  set list {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend list "$name\[$i\]"
  }
  return $list
}

proc expected_north_order {} {
  set order {}
  for {set i 0} {$i < 64} {incr i} {
    if {$i == 32} {
      lappend order rows_tvalid rows_tready rows_tlast wr_wvalid wr_wready wr_wlast wr_awvalid wr_awready
      lappend order {*}[bits wr_awid 0 3] {*}[bits wr_awaddr 0 39] {*}[bits wr_awlen 0 7]
      lappend order {*}[bits wr_awsize 0 2] {*}[bits wr_awburst 0 1] wr_bvalid wr_bready
      lappend order {*}[bits wr_bid 0 3] {*}[bits wr_bresp 0 1]
    }
    lappend order {*}[bits rows_tdata [expr {8 * $i}] [expr {8 * $i + 7}]] "rows_tkeep\[$i\]"
    lappend order {*}[bits wr_wdata [expr {8 * $i}] [expr {8 * $i + 7}]] "wr_wstrb\[$i\]"
  }
  for {set i 0} {$i < 32} {incr i} {
    if {$i == 16} {
      lappend order res_tvalid res_tready res_tlast
    }
    lappend order {*}[bits res_tdata [expr {8 * $i}] [expr {8 * $i + 7}]] "res_tkeep\[$i\]"
  }
  return $order
}

proc top_pin_order {side_of} {
  set north {}
  set west {}
  dict for {name place} $side_of {
    lassign $place side x y layer
    if {$side eq "top"} {
      lappend north [list $x $name]
    } elseif {$side eq "left"} {
      lappend west [list $y $name]
    }
  }
  set placed {}
  foreach item [lsort -integer -index 0 $north] {
    lappend placed [lindex $item 1]
  }
  set expected [expected_north_order]
  set first_difference -1
  for {set i 0} {$i < max([llength $placed], [llength $expected])} {incr i} {
    if {[lindex $placed $i] ne [lindex $expected $i]} {
      set first_difference $i
      break
    }
  }
  result [expr {$first_difference < 0}] north_pin_order \
    "[llength $placed] north pins, [llength $expected] in the router's and aggregator's order, first difference at [expr {$first_difference < 0 ? "none" : "$first_difference: [lindex $placed $first_difference] for [lindex $expected $first_difference]"}]"
  set ring_pins [concat ring_in_valid [bits ring_in_data 0 47] ring_out_valid [bits ring_out_data 0 47] ring_clk ring_rst_n]
  set ring_low 1e12
  set others_high -1e12
  foreach item $west {
    lassign $item y name
    if {$name in $ring_pins} {
      set ring_low [expr {min($ring_low, $y)}]
    } else {
      set others_high [expr {max($others_high, $y)}]
    }
  }
  set west_names {}
  foreach item $west {
    lappend west_names [lindex $item 1]
  }
  set ring_on_west 1
  foreach pin $ring_pins {
    if {$pin ni $west_names} {
      set ring_on_west 0
    }
  }
  result [expr {$ring_on_west && $ring_low > $others_high}] west_ring \
    "ring pins on the west edge north of clocks, resets and scan"
}

# Settings against targets
set max_layer [setting max_routing_layer]
result [expr {[layer_number $max_layer] <= [layer_number [dict get $target max_signal_layer]]}] \
  routing_layers "signals up to $max_layer, target [dict get $target max_signal_layer]"
if {[dict exists $target min_signal_layer]} {
  set min_layer [setting min_routing_layer]
  result [expr {[layer_number $min_layer] >= [layer_number [dict get $target min_signal_layer]]}] \
    routing_layers "signals from $min_layer, target [dict get $target min_signal_layer] and above"
}
foreach layer [setting pin_layers] {
  result [expr {$layer in [dict get $target pin_layers]}] pin_layers "pin layer $layer, target [dict get $target pin_layers]"
}
if {[dict exists $target utilization]} {
  result [expr {abs([setting core_utilization] - [dict get $target utilization]) < 0.01}] \
    utilization_setting "core_utilization [setting core_utilization], target [dict get $target utilization]"
}
set chains_setting [setting scan_chains]
result [expr {$chains_setting eq [dict get $target chains]}] chain_setting \
  "scan_chains {$chains_setting}, target {[dict get $target chains]}"

# Utilization on the floorplan, scan flops in
load_def $build/1_floorplan.def
set block [ord::get_db_block]
set cells 0.0
set macros 0.0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![$master isFiller]} {
    set cells [expr {$cells + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cells / ($core_area - $macros)}]
if {[dict exists $target utilization]} {
  result [expr {abs($utilization - [dict get $target utilization]) <= $utilization_tolerance}] utilization \
    [format "%.2f %% on the floorplan (cells and taps %.1f um2, core %.1f um2, macros %.1f um2), target %.1f +- %.1f" \
       $utilization $cells $core_area $macros [dict get $target utilization] $utilization_tolerance]
}
set excluded [setting scan_exclude]
set unscanned {}
foreach name $plain_flops {
  set allowed 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend unscanned $name
  }
}
result [expr {[llength $unscanned] == 0}] scan_swap \
  "[llength $unscanned] plain flops outside the scan exclusions [lrange $unscanned 0 4]"

# Placed design
load_def $build/3_place.def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Macros: masters, counts, orientation, inside the core, no overlap
set counts [dict create]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr counts [[$inst getMaster] getName]
    lappend blocks $inst
  }
}
dict for {master count} [dict get $target macros] {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  result [expr {$found == $count}] macro_masters "$found of $master, target $count"
}
dict for {master count} $counts {
  result [dict exists [dict get $target macros] $master] macro_masters "$count of $master"
}
foreach inst $blocks {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  result [expr {$orientation in [dict get $target macro_orientations]}] macro_orientation \
    "[$inst getName] $orientation"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $inside macro_inside "[$inst getName] within the core"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed \
    "[$inst getName] [$inst getPlacementStatus]"
}
for {set i 0} {$i < [llength $blocks]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set a [[lindex $blocks $i] getBBox]
    set b [[lindex $blocks $j] getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    if {$overlap} {
      result 0 macro_overlap "[[lindex $blocks $i] getName] and [[lindex $blocks $j] getName]"
    }
  }
}

# Macro pins face the logic: the pin edge of a kit memory never lies on the core boundary
foreach inst $blocks {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set facing [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
  set edge [expr {$facing eq "west" ? [$box xMin] : [$box xMax]}]
  set on_boundary [expr {$edge == [$core xMin] || $edge == [$core xMax]}]
  result [expr {!$on_boundary}] macro_pins_face_logic "[$inst getName] pins face $facing"
}

# Keep-outs: no standard cell within the keep-out of a macro
set halo [setting macro_halo]
lassign $halo halo_x halo_y
result [expr {$halo_x >= $keepout_min_x && $halo_y >= $keepout_min_y}] keepout_setting \
  "macro_halo {$halo}, at least $keepout_min_x x $keepout_min_y"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set intruders 0
foreach inst $blocks {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu) + 1}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu) - 1}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu) + 1}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu) - 1}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keepouts "$intruders standard cells inside the macros' keep-outs"

# Pins: sides and layers
set edge_tolerance 10
set wrong_side {}
set wrong_layer {}
set side_of [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {abs([$box yMax] - [$die yMax]) <= $edge_tolerance} {
        set side top
      } elseif {abs([$box xMin] - [$die xMin]) <= $edge_tolerance} {
        set side left
      } elseif {abs([$box yMin] - [$die yMin]) <= $edge_tolerance} {
        set side bottom
      } elseif {abs([$box xMax] - [$die xMax]) <= $edge_tolerance} {
        set side right
      } else {
        set side inside
      }
      dict set side_of [$bterm getName] [list $side [$box xMin] [$box yMin] $layer]
      if {$side ni [dict get $target pin_edges]} {
        lappend wrong_side "[$bterm getName]:$side"
      }
      if {$layer ni [dict get $target pin_layers]} {
        lappend wrong_layer "[$bterm getName]:$layer"
      }
    }
  }
}
result [expr {[llength $wrong_side] == 0}] pin_sides \
  "[llength $wrong_side] pins off the [dict get $target pin_edges] edges [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] pin_layers \
  "[llength $wrong_layer] pins off layers [dict get $target pin_layers] [lrange $wrong_layer 0 4]"
if {$level eq "hje_top"} {
  top_pin_order $side_of
}

# Routing layers of the supply grid
set max_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set max_supply [expr {max($max_supply, [$layer getRoutingLevel])}]
      }
    }
  }
}
result [expr {$max_supply > 0 && $max_supply <= [layer_number [dict get $target max_supply_layer]]}] supply_layers \
  "supply grid up to M$max_supply, target [dict get $target max_supply_layer]"

# Partition channels and die aspect at the top
if {[dict exists $target channel_max]} {
  set partitions {}
  foreach inst $blocks {
    if {[string match hje_* [[$inst getMaster] getName]]} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set previous [$die xMin]
  foreach item $partitions {
    set box [[lindex $item 1] getBBox]
    set gap [microns [expr {[$box xMin] - $previous}]]
    result [expr {$gap <= [dict get $target channel_max]}] channels \
      [format "%.2f um west of %s, at most %.1f" $gap [[lindex $item 1] getName] [dict get $target channel_max]]
    set previous [$box xMax]
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($aspect - [dict get $target aspect]) <= 0.02 * [dict get $target aspect]}] aspect \
    [format "die %.2f x %.2f um, aspect %.3f, target %.2f" [microns [$die dx]] [microns [$die dy]] $aspect [dict get $target aspect]]
}

# Scan chains: trace each from scan_in through SI and QN to scan_out
proc driver_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Follow a scan net through buffers and inverters the flow may have added
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list net [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth > 16} {
    return 0
  }
  foreach item [scan_successors $net] {
    if {[lindex $item 0] eq "net" && [reaches_port [lindex $item 1] $port [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set on_chains 0
set not_last [setting scan_not_last]
dict for {clock indexes} [dict get $target chains] {
  foreach index $indexes {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      result 0 scan_chain "chain $index has no scan_in port"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set broken ""
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set next_flops {}
      foreach item [scan_successors $net] {
        lassign $item kind object
        if {$kind eq "flop"} {
          lappend next_flops $object
        } else {
          lappend pending $object
        }
      }
      if {[llength $next_flops] > 1} {
        set broken "fans out to [llength $next_flops] scan inputs"
        break
      }
      if {[llength $next_flops] == 1} {
        set last [lindex $next_flops 0]
        incr length
        set clock [driver_clock_port $last]
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        set pending [list [[$last findITerm QN] getNet]]
        if {[lindex $pending 0] eq "NULL"} {
          set broken "[$last getName] has no scan output net"
          break
        }
      }
    }
    if {$last eq "" && $broken eq ""} {
      set broken "no flops"
    }
    if {$broken eq "" && ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$index\]"]} {
      set broken "does not reach scan_out\[$index\]"
    }
    set on_chains [expr {$on_chains + $length}]
    result [expr {$broken eq ""}] scan_chain "chain $index: $length flops $broken"
    result [expr {$clocks eq [list $clock]}] scan_clock "chain $index clocks {$clocks}, target $clock"
    if {$last ne ""} {
      set ends_on_first_stage 0
      foreach pattern $not_last {
        if {[string match $pattern [$last getName]]} {
          set ends_on_first_stage 1
        }
      }
      result [expr {!$ends_on_first_stage}] scan_chain_end "chain $index ends on [$last getName]"
    }
  }
}
result [expr {$on_chains == $scan_total}] scan_coverage "$on_chains of $scan_total scan flops on the chains"

puts "check_floorplan $level: $failures failures"
exit [expr {$failures > 0}]
