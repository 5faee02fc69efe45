# hje_join floorplan: four mirrored bank pairs in two rows, crossbars north and between the rows

proc floorplan_outline {} {
  global die_height core_margins core_utilization frozen_die_width
  outline_from_utilization $die_height $core_margins $core_utilization
  return [outline_from_width $frozen_die_width $die_height $core_margins]
}

proc join_banks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 8} {
    error "expected 8 table banks, found [llength $found]"
  }
  set ordered {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Each pair faces its pins into a channel that holds the pair's two bank slices, and the
# pairs stand back to back. No logic sits between macro backs, because the only layer over a
# macro is M5, which runs north and south: such a corridor could reach the channels only around
# the macros.
proc floorplan_macros {} {
  global macro_row_gap macro_grid_y site_width west_channel
  set core [[ord::get_db_block] getCoreArea]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  set bottom [microns [$core yMin]]
  set banks [join_banks]
  set master [[lindex $banks 0] getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set channel [expr {($right - $left - 4 * $width) / 2.0}]
  set middle [snap_down [expr {$left + 2 * $width + $channel}] $site_width]
  set columns [list \
    [list $left MY] \
    [list [expr {$middle - $width}] R0] \
    [list $middle MY] \
    [list [expr {$right - $width}] R0]]
  set west_channel [list [expr {$left + $width}] [expr {$middle - $width}]]
  set row_y [list [snap_up $bottom $macro_grid_y] \
                  [snap_up [expr {$bottom + $height + $macro_row_gap}] $macro_grid_y]]
  foreach inst $banks bank {0 1 2 3 4 5 6 7} {
    lassign [lindex $columns [expr {$bank % 4}]] x orientation
    set y [lindex $row_y [expr {$bank / 4}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "flow: bank %d %s at %.3f %.3f %s" $bank [$inst getName] $x $y $orientation]
  }
  puts [format "flow: bank channels %.2f um" $channel]
}

# Every port on the north edge, with a free place above the west channel's compare logic
proc floorplan_pins {} {
  global pin_edge pin_layers west_channel reserved_pin_width
  set names {}
  foreach port [get_ports *] {
    lappend names [get_name $port]
  }
  set middle [expr {([lindex $west_channel 0] + [lindex $west_channel 1]) / 2.0}]
  set reserved [format "%s:%.2f-%.2f" $pin_edge [expr {$middle - $reserved_pin_width / 2.0}] \
                  [expr {$middle + $reserved_pin_width / 2.0}]]
  set_io_pin_constraint -region $pin_edge:* -pin_names $names
  place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks \
    -exclude $reserved
  puts "flow: north edge kept free at $reserved"
}
