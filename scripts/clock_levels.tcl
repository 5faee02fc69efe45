# Clock insertion of each level and the arrival on both sides of each partition boundary, at one corner

source [file join [file dirname [info script]] hierarchy.tcl]

set corner $::env(CHECK_CORNER)
set mode func
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$check_root/constraints/hje_top.$mode.sdc"}]
if {![need_file constraints $sdc]} {
  finish clock_levels
}

progress "reading $corner views"
read_corner_liberty $corner
if {![read_hierarchy $corner]} {
  finish clock_levels
}
check_annotation
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
open_clock_gates
worst_slack -max

# The limit that sign-off puts on port registers in this kit: 5% of the period, at least 30 ps
set period [get_property [get_clocks clk] period]
set limit [expr {max(0.05 * $period, 30.0)}]

# Clock arrival at a pin, midway between early and late, rising edge
proc arrival {pin} {
  if {[catch {list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]} times]} {
    return ""
  }
  lassign $times early late
  # A pin that no edge reaches reads -INF, which Tcl takes for a number.
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  return [list $count $mean $spread]
}

# Arrivals at the clock pins of the registers of clk, by the instance they stand in
set inside [dict create]
set top_pins {}
set unclocked {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked $name
    continue
  }
  set owner top
  foreach {instance master} $partition_instances {
    if {[string first $instance/ $name] == 0} {
      set owner $instance
    }
  }
  dict lappend inside $owner $time
  dict set register_time $name $time
}
# Registers that no clock reaches at all, which the query by clock leaves out
set unclocked [lsort -unique [concat $unclocked [unclocked_pins]]]
result [expr {[llength $unclocked] == 0}] clocked/$corner "[llength $unclocked] register clock pins without an arrival [lrange $unclocked 0 3]"
if {![dict exists $inside top]} {
  result 0 registers/$corner "no register of the top on clk"
  finish clock_levels
}
lassign [statistics [dict get $inside top]] count top_mean top_spread
puts [format "figure top/%s: %d registers, mean arrival %.1f ps, skew %.1f ps" $corner $count $top_mean $top_spread]

# The top's arrival at a partition's clk pin is taken at the first cells the pin feeds inside it.
proc clock_pin_arrival {instance} {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {[string first $instance/ [get_full_name $pin]] == 0 && [get_property $pin direction] eq "input"} {
      set time [arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  return $times
}

# Registers of a partition and of the top that meet at its pins: the two ends of the worst path
# to every endpoint that a path through the pins reaches
proc boundary_registers {instance} {
  global register_time
  set near {}
  set far {}
  # The clock and scan pins reach every register, so they are left out.
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {![regexp {/(clk|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set ends [find_timing_paths -path_delay max -through $pins -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      set name [file dirname [get_full_name $pin]]/CLK
      if {![dict exists $register_time $name]} {
        continue
      }
      if {[string first $instance/ $name] == 0} {
        dict set near $name [dict get $register_time $name]
      } else {
        dict set far $name [dict get $register_time $name]
      }
    }
  }
  return [list [dict values $near] [dict values $far]]
}

foreach {instance master} $partition_instances {
  set pin_times [clock_pin_arrival $instance]
  if {![llength $pin_times] || ![dict exists $inside $instance]} {
    result 0 insertion/$instance/$corner "no arrival at the clk pin or at the registers of $instance"
    continue
  }
  set pin_time [tcl::mathfunc::min {*}$pin_times]
  lassign [statistics [dict get $inside $instance]] count mean spread
  puts [format "figure %s/%s: top arrival at clk %.1f ps; %d registers, insertion mean %.1f ps, spread %.1f ps" \
          $instance $corner $pin_time $count [expr {$mean - $pin_time}] $spread]

  lassign [boundary_registers $instance] near far
  if {![llength $near] || ![llength $far]} {
    result 0 boundary/$instance/$corner "no registers found on one side of $instance's pins"
    continue
  }
  lassign [statistics $near] near_count near_mean near_spread
  lassign [statistics $far] far_count far_mean far_spread
  set gap [expr {$near_mean - $far_mean}]
  result [expr {abs($gap) <= $limit}] boundary/$instance/$corner \
    [format "inside %d registers at %.1f ps (skew %.1f), outside %d at %.1f ps (skew %.1f), apart %.1f ps, limit %.1f" \
       $near_count $near_mean $near_spread $far_count $far_mean $far_spread $gap $limit]
}

finish clock_levels
