# Clock tree stage: trees, memories on the register tree, repair with propagated clocks

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/$level/clock.tcl
load_stage 3_place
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
save_stage 4_cts 1
