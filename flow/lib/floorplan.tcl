# Floorplan stage: outline, tracks, macros, pins, keep-outs, taps and scan flops

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/$level/floorplan.tcl

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Cell area as it will stand after the scan swap
proc standard_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set scan_twin [scan_master_for [$master getName]]
    if {$scan_twin ne ""} {
      set master [$db findMaster $scan_twin]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Core width for the target utilization at a given core height.
# Taps are counted as one per tap distance in every row plus one at each end.
proc core_width_for_utilization {core_height utilization} {
  global row_height site_width tap_master tap_distance
  set tap [[ord::get_db] findMaster $tap_master]
  set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
  set rows [expr {round($core_height / $row_height)}]
  set cells [standard_cell_area]
  set macros [macro_area]
  set width [expr {($cells / ($utilization / 100.0) + $macros) / $core_height}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {$rows * (ceil($width / (2.0 * $tap_distance)) + 2)}]
    set width [expr {(($cells + $taps * $tap_area) / ($utilization / 100.0) + $macros) / $core_height}]
  }
  puts [format "flow: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cells $macros $width $core_height]
  return [snap_up $width $site_width]
}

proc outline_from_utilization {die_height margins utilization} {
  global row_height site_width
  lassign $margins left bottom right top
  set core_height [snap_down [expr {$die_height - $bottom - $top}] $row_height]
  set core_width [core_width_for_utilization $core_height $utilization]
  set die_width [expr {$left + $core_width + $right}]
  return [list [list 0 0 $die_width $die_height] \
            [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]]
}

# Outline of a frozen die width: the core takes the width between the side margins
proc outline_from_width {die_width die_height margins} {
  global row_height
  lassign $margins left bottom right top
  set core_height [snap_down [expr {$die_height - $bottom - $top}] $row_height]
  return [list [list 0 0 $die_width $die_height] \
            [list $left $bottom [expr {$die_width - $right}] [expr {$bottom + $core_height}]]]
}

# Netlist
read_views
read_verilog $netlist
link_design $level
read_timing_setup

# Outline and rows
lassign [floorplan_outline] die_area core_area
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts "flow: die {$die_area} core {$core_area}"

# Macros and pins
floorplan_macros
if {[llength [info procs floorplan_regions]]} {
  floorplan_regions
}
floorplan_pins

# Taps
# The tap step also cuts the rows around macros and partitions (macro_halo), so the levels
# need no keep-out step of their own.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Scan flops
swap_scan_flops
run_hook floorplan

report_floorplan
save_stage 1_floorplan 1
