# hje_lane floorplan: register files along the south, pins on the north edge

proc floorplan_outline {} {
  global die_height core_margins core_utilization
  return [outline_from_utilization $die_height $core_margins $core_utilization]
}

proc lane_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 8} {
    error "expected 8 register files, found [llength $found]"
  }
  # Slot k of every page half lives in macro k; names sort by slot.
  set ordered {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Two rows of two mirrored pairs. Each pair faces its pins into a channel that holds the
# write multiplexers and page read register of both macros; pairs stand back to back.
proc floorplan_macros {} {
  global macro_row_gap macro_grid_y site_width
  set core [[ord::get_db_block] getCoreArea]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  set bottom [microns [$core yMin]]
  set macros [lane_macros]
  set master [[lindex $macros 0] getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set channel [expr {($right - $left - 4 * $width) / 2.0}]
  set columns [list \
    [list $left MY] \
    [list [snap_down [expr {$left + $width + $channel}] $site_width] R0] \
    [list [expr {[snap_down [expr {$left + $width + $channel}] $site_width] + $width}] MY] \
    [list [expr {$right - $width}] R0]]
  set row_y [list [snap_up $bottom $macro_grid_y] \
                  [snap_up [expr {$bottom + $height + $macro_row_gap}] $macro_grid_y]]
  foreach inst $macros slot {0 1 2 3 4 5 6 7} {
    lassign [lindex $columns [expr {$slot % 4}]] x orientation
    set y [lindex $row_y [expr {$slot / 4}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "flow: slot %d %s at %.3f %.3f %s" $slot [$inst getName] $x $y $orientation]
  }
  puts [format "flow: macro channels %.2f um" $channel]
}

# Keep-outs around the macros are cut from the rows by the tap step (macro_halo).
proc floorplan_keepouts {} {
}

# Every port on the north edge, where the top's wires come down
proc floorplan_pins {} {
  global pin_edge pin_layers
  set names {}
  foreach port [get_ports *] {
    lappend names [get_name $port]
  }
  set_io_pin_constraint -region $pin_edge:* -pin_names $names
  place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
}
