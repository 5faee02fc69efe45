# hje_join ECO: the null-key drop in the bank slices, on the new input job_null_key_drop

set null_key_port job_null_key_drop

# The new input takes the north-edge place that the floorplan kept free above the west channel,
# between the first and second column of banks, on the layer and in the size of the other pins.
proc eco_level_edits {} {
  global null_key_port pin_layers
  set block [ord::get_db_block]
  set bterm [$block findBTerm $null_key_port]
  if {$bterm eq "NULL"} {
    error "eco: port $null_key_port is missing from the edits"
  }

  set columns {}
  foreach inst [join_banks] {
    lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  set columns [lsort -integer -unique $columns]
  set middle [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]

  set layer [[ord::get_db_tech] findLayer [lindex $pin_layers 0]]
  set template ""
  foreach other [$block getBTerms] {
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set template $box
        }
      }
    }
  }
  if {$template eq ""} {
    error "eco: no pin on [$layer getName] to take the size from"
  }
  set width [$template getDX]
  set height [$template getDY]
  set grid [$block findTrackGrid $layer]
  set x ""
  foreach track [$grid getGridX] {
    if {$x eq "" || abs($track - $middle) < abs($x - $middle)} {
      set x $track
    }
  }
  set top [[$block getDieArea] yMax]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $width / 2}] [expr {$top - $height}] \
    [expr {$x - $width / 2 + $width}] $top
  $bpin setPlacementStatus PLACED
  puts [format "eco: pin %s on %s at x %.3f um" $null_key_port [$layer getName] [microns $x]]

  # Revision B's own constraints time the new input
  read_sdc constraints/hje_join_b.func.sdc
}

proc join_banks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 8} {
    error "expected 8 table banks, found [llength $found]"
  }
  return $found
}

# The new input reaches a gate in every bank slice, up to 220 um from its pin, within about
# 230 ps at SS. Its buffers are laid on estimated wires before the route, so that the route
# takes them in one pass; revision A's cells are held meanwhile.
proc eco_level_placed {} {
  global setup_margin eco_new_cells null_key_port flow_root
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![eco_is_new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  # Estimated wires read 20 to 30 ps faster here than the global route does, so the new input is
  # taken 30 ps later for this repair. That allowance must not go on every endpoint: about 1,100
  # endpoints of revision A's gated unit read within 42 ps of it on estimated wires, and a repair
  # aimed at all of them added 273 cells, some on revision A's own paths such as the result
  # outputs, which the route of the change could not close.
  estimate_parasitics -placement
  uplevel #0 [list source $flow_root/constraints/hje_join_b.func.sdc]
  set_input_delay {*}[at_mean_arrival clk] -max [expr {$::null_key_boundary + 30}] [get_ports $null_key_port]
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  read_sdc $flow_root/constraints/hje_join_b.func.sdc
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # New buffers join the change, and the nets of every new cell are laid again
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set eco_new_cells [$inst getName] 1
      incr added
    }
  }
  foreach name [dict keys $eco_new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        eco_touch [$iterm getNet]
      }
    }
  }
  puts "eco: $added buffers on the placed change, setup WNS [format %.1f [worst_slack -max]] ps on estimated wires"
  place_new_cells
}
