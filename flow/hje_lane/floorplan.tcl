# hje_lane floorplan: register files in the south, pins on the north edge

proc floorplan_outline {} {
  global die_height core_margins core_utilization frozen_die_width
  outline_from_utilization $die_height $core_margins $core_utilization
  return [outline_from_width $frozen_die_width $die_height $core_margins]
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

# Mirrored at the core's west edge, the macros' M4 supply stripes end 48 nm short of the pin
# edge, and wherever a vertical M4 track ran just past that end, detailed routing left spacing
# faults at the pins (16 with the track 13 nm clear of it, 24 with it on the end). We move the
# mirrored column east until one track runs 5 nm under the stripes' end and the next through
# the pins, 17 nm inside the edge, which routed without a fault.
proc mirrored_column_x {left width} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternX 0] origin count step
  set inset [expr {round(0.053 * $dbu)}]
  set edge [expr {round(($left + $width) * $dbu)}]
  set track [expr {$origin + int(ceil(double($edge - $inset - $origin) / $step)) * $step}]
  return [expr {double($track + $inset) / $dbu - $width}]
}

# The unmirrored column likewise: one track 17 nm inside its pins and the next 5 nm under the
# stripes' start. With a track 1 nm outside the pins it kept 5 faults.
proc unmirrored_column_x {highest} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternX 0] origin count step
  set inset [expr {round(0.017 * $dbu)}]
  set track [expr {$origin + int(floor(double(round($highest * $dbu) + $inset - $origin) / $step)) * $step}]
  return [expr {double($track - $inset) / $dbu}]
}

# Four rows of one mirrored pair, stacked from the south edge. Both macros of a row face their
# pins into one channel in the middle, which holds their write multiplexers and page read
# register. With two rows of four, the lower row's data to the north had to pass the upper row
# in two 11 um channels, and detailed routing left 1,770 violations there; the single channel
# is about 39 um wide.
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
  set columns [list [list [mirrored_column_x $left $width] MY] \
                 [list [unmirrored_column_x [expr {$right - $width}]] R0]]
  set row_y [list [snap_up $bottom $macro_grid_y]]
  for {set row 1} {$row < 4} {incr row} {
    lappend row_y [snap_up [expr {[lindex $row_y end] + $height + $macro_row_gap}] $macro_grid_y]
  }
  foreach inst $macros slot {0 1 2 3 4 5 6 7} {
    lassign [lindex $columns [expr {$slot % 2}]] x orientation
    set y [lindex $row_y [expr {$slot / 2}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "flow: slot %d %s at %.3f %.3f %s" $slot [$inst getName] $x $y $orientation]
  }
  puts [format "flow: macro channel %.2f um" [expr {$right - $left - 2 * $width}]]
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
