# hje_top ECO: the null-key drop enable in the control registers, to the join unit's new input

# A new register joins the clock leaf and the scan chain of the nearest register of its own
# block that no clock gate drives. It takes the scan input of that register's successor in the
# chain and passes its own output on to it, so the chain grows by one and keeps its order by
# location.
proc eco_level_edits {} {
  global eco_new_cells
  set block [ord::get_db_block]
  foreach name [dict keys $eco_new_cells] {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![regexp {^([^.]+)\.} $name -> unit]} {
      error "eco: new register $name belongs to no block"
    }
    # The generator places the register among all its loads, the join unit's pin too. It is
    # measured instead from the gate that computes its next state, which stands in its block.
    set data_driver ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set data_driver [$iterm getInst]
      }
    }
    if {$data_driver eq ""} {
      error "eco: the data input of $name has no driver"
    }
    lassign [inst_center $data_driver] x y
    set neighbours {}
    foreach other [$block getInsts] {
      if {[string match "$unit.*" [$other getName]] && ![dict exists $eco_new_cells [$other getName]]
          && [string match SDFH* [[$other getMaster] getName]] && [clock_gate_above $other] eq ""} {
        lassign [inst_center $other] other_x other_y
        lappend neighbours [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
      }
    }
    set joined 0
    foreach item [lsort -integer -index 0 $neighbours] {
      set neighbour [lindex $item 1]
      set output [[$neighbour findITerm QN] getNet]
      set successor ""
      foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set successor $iterm
        }
      }
      if {$successor eq ""} {
        continue
      }
      foreach {pin net} [list CLK [[$neighbour findITerm CLK] getNet] SE [[$neighbour findITerm SE] getNet] SI $output] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          eco_touch [$iterm getNet]
          $iterm disconnect
        }
        $iterm connect $net
      }
      $successor disconnect
      $successor connect [[$inst findITerm QN] getNet]

      # Beside its neighbour, so that the leaf and the chain take no long wire; the legalizer
      # then finds the nearest free site.
      $inst setOrient [$neighbour getOrient]
      $inst setLocation {*}[$neighbour getLocation]
      foreach net [list [[$neighbour findITerm CLK] getNet] [[$neighbour findITerm SE] getNet] $output \
                     [[$inst findITerm QN] getNet]] {
        eco_touch $net
      }
      puts "eco: $name on clock leaf [[[$neighbour findITerm CLK] getNet] getName], scan chain after\
        [$neighbour getName], before [[$successor getInst] getName]"
      set joined 1
      break
    }
    if {!$joined} {
      error "eco: no register of $unit with a scan successor for $name"
    }
  }
}

# The clock gate above a register's clock pin, through the tree's buffers, or "" for a leaf of
# the free clock. In the control registers the gated and the free ones stand side by side, and a
# register with no enable of its own must not take a leaf behind u_control.u_gate_access.
proc clock_gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
