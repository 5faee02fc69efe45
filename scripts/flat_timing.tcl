# Flat timing across the three levels: setup at the slow corner or hold at the fast one, in one mode

source [file join [file dirname [info script]] hierarchy.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set path_count [expr {[info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : 5}]
# We take setup at the slow corner and hold at the fast one, one corner a session, as sign-off does.
set corner_checks {SS max FF min}
if {![dict exists $corner_checks $corner]} {
  result 0 corner "$corner is neither SS nor FF"
  finish flat_timing
}
set delay [dict get $corner_checks $corner]
set check_name [expr {$delay eq "max" ? "setup" : "hold"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$check_root/constraints/hje_top.$mode.sdc"}]
if {![need_file constraints $sdc]} {
  finish flat_timing
}

progress "reading $corner views"
read_corner_liberty $corner
if {![read_hierarchy $corner]} {
  finish flat_timing
}
progress "netlists and parasitics read"
check_annotation

# Constraints behind the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
progress "[open_clock_gates] clock gates held open"
set unclocked [unclocked_pins]
result [expr {[llength $unclocked] == 0}] clocked/$mode/$corner \
  "[llength $unclocked] register and memory clock pins without a rising edge [lrange $unclocked 0 3]"

# Whole design
set worst [worst_slack -$delay]
progress "timed"
result [expr {$worst >= 0}] $check_name/$mode/$corner [format "worst slack %.1f ps" $worst]
report_checks -path_delay $delay -group_path_count $path_count -format end

# Paths across each partition's boundary, either way
proc boundary_pins {instance direction} {
  return [get_pins -quiet -filter "direction == $direction" $instance/*]
}

foreach {instance master} $partition_instances {
  foreach {way direction} {into input out_of output} {
    set pins [boundary_pins $instance $direction]
    if {![llength $pins]} {
      result 0 boundary/$instance "no $direction pins found on $instance"
      continue
    }
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
    if {![llength $ends]} {
      result 0 boundary/$instance/$way "no constrained path $way $instance"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    result [expr {$slack >= 0}] $check_name/$mode/$corner/$way/$instance \
      [format "worst slack %.1f ps, %s to %s" $slack $from $to]
    progress "paths $way $instance found"
    report_checks -path_delay $delay -through $pins -format full_clock_expanded -fields {fanout cap slew}
  }
}

finish flat_timing
