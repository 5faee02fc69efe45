# Flow check of a placed database: constraints, endpoints, macros and supply connections

source [file join [file dirname [info script]] .. flow lib setup.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [constraint_file]}]
set failures 0
set listed 10

proc result {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check-flow: $failures failures"
    exit 1
  }
  puts "check-flow: every check passed"
  exit 0
}

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    result 0 inputs "$file is missing"
    finish
  }
}
read_views_for_db
read_db $database
set block [ord::get_db_block]

# Constraints
# Every warning of the timer about a name it can't find means a constraint that matches nothing.
set failed [catch {with_output_to_variable sdc_text { read_sdc $sdc }} message]
if {$failed} {
  result 0 sdc "reading $sdc stopped: $message"
  finish
}
set missing 0
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {not found|matches nothing|no such} $line]} {
    result 0 sdc [string trim $line]
    incr missing
  } elseif {[string trim $line] ne ""} {
    puts "NOTE sdc: [string trim $line]"
  }
}
if {$missing == 0} {
  result 1 sdc "every name in $sdc was found"
}

# Endpoints
with_output_to_variable endpoint_text { check_setup -verbose -unconstrained_endpoints }
set endpoint_lines [split [string trim $endpoint_text] "\n"]
if {[string trim $endpoint_text] eq ""} {
  result 1 endpoints "no unconstrained endpoint"
} elseif {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} [lindex $endpoint_lines 0] -> count]} {
  set names [lmap line [lrange $endpoint_lines 1 $listed] {string trim $line}]
  result 0 endpoints "$count unconstrained: [join $names {, }]"
} else {
  result 0 endpoints "unparsed timer output: [lindex $endpoint_lines 0]"
}

# Macros and hardened partitions
# A FIRM or LOCKED macro stays where the floorplan put it; PLACED lets any later step move it.
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0 && [llength $macro_masters] + [llength $partitions] > 0} {
  result 0 macros "no macro in the database, expected {$macro_masters $partitions}"
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    result 0 macro_status "$name is $status"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    result 0 macro_core [format "%s at (%.3f %.3f %.3f %.3f) is not inside the core" $name \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    incr macro_faults
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      result 0 macro_grid [format "%s edge at %.4f um is off the %.4f um grid" $name \
        [microns $value] [microns $grid]]
      incr macro_faults
      break
    }
  }
}
foreach first $macros {
  set box [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set other [$second getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      result 0 macro_overlap "[$first getName] overlaps [$second getName]"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  result 1 macros "[llength $macros] macros inside the core, on the grid, apart and fixed"
}

# Supply pins
set open_pins {}
set wrong_pins {}
set pin_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr pin_count
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend open_pins $pin
    } elseif {[$net getSigType] ne $kind} {
      lappend wrong_pins "$pin on [$net getName]"
    }
  }
}
if {[llength $open_pins]} {
  result 0 supply_pins "[llength $open_pins] supply pins without a net: [join [lrange $open_pins 0 $listed-1] {, }]"
}
if {[llength $wrong_pins]} {
  result 0 supply_pins "[llength $wrong_pins] supply pins on a net of the other kind: [join [lrange $wrong_pins 0 $listed-1] {, }]"
}
if {[llength $open_pins] + [llength $wrong_pins] == 0} {
  result 1 supply_pins "$pin_count supply pins, each on a net of its kind"
}

# Supply grid
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    result 0 grid "no net $net_name"
    continue
  }
  set failed [catch {with_output_to_variable grid_text { check_power_grid -net $net_name }} message]
  set faults [lsearch -all -inline -regexp [split $grid_text "\n"] {WARNING|ERROR}]
  if {$failed || [llength $faults]} {
    set first [string trim [lindex [concat $faults [list $message]] 0]]
    result 0 grid "$net_name fails the grid check: $first"
  } else {
    result 1 grid "$net_name: every shape is connected"
  }
}

finish
