# Flat view of the three levels in one timer session, shared by the flat timing and clock level checks

set check_root [file normalize [file join [file dirname [info script]] ..]]
set check_build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$check_root/build"}]
set check_signoff [expr {[info exists ::env(CHECK_SIGNOFF)] ? $::env(CHECK_SIGNOFF) : "$check_build/signoff"}]
# Suffix of the sign-off runs' names for a revision other than the first, such as -b
set check_revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set levels {hje_top hje_lane hje_join}
set partition_instances {u_lane0 hje_lane u_lane1 hje_lane u_lane2 hje_lane u_lane3 hje_lane u_join hje_join}
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_256x34 fakeram7_256x32}
set failures 0

proc result {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc progress {text} {
  puts "[clock format [clock seconds] -format %T] $text"
}

proc finish {name} {
  global failures
  puts "$name: $failures failures"
  exit [expr {$failures > 0}]
}

proc need_file {item file} {
  if {![file exists $file]} {
    result 0 $item "$file is missing"
    return 0
  }
  return 1
}

# A level's final netlist: sign-off's export of the routed layout, else the flow's own
proc level_netlist {level} {
  global check_build check_signoff check_revision
  set variable CHECK_NETLIST_$level
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  set exported $check_signoff/$level$check_revision/layout/final.v
  if {[file exists $exported]} {
    return $exported
  }
  return $check_build/$level/6_final.v
}

proc level_spef {level corner} {
  global check_signoff check_revision
  return $check_signoff/$level$check_revision/parasitics/$corner.spef
}

# Kit cells of one corner, the same files as the flow takes, then the memories' only views
proc read_corner_liberty {corner} {
  global platform_dir macro_masters
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {![llength $found]} {
        result 0 liberty "no $group $vt view at $corner in $lib_dir"
        finish [file rootname [file tail [info script]]]
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# Netlists of every level, linked at the top, with each level's parasitics on every copy
proc read_hierarchy {corner {parasitics 1}} {
  global levels partition_instances
  set ok 1
  foreach level $levels {
    set netlist [level_netlist $level]
    set ok [expr {[need_file netlist/$level $netlist] && $ok}]
    if {$parasitics} {
      set ok [expr {[need_file parasitics/$level [level_spef $level $corner]] && $ok}]
    }
  }
  if {!$ok} {
    return 0
  }
  foreach level $levels {
    read_verilog [level_netlist $level]
  }
  if {[catch {link_design hje_top} message]} {
    result 0 link "hje_top does not link: $message"
    return 0
  }
  foreach {instance master} $partition_instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $master} {
      result 0 link "$instance is not an instance of $master"
      set ok 0
    }
  }
  if {!$ok || !$parasitics} {
    return $ok
  }
  read_spef [level_spef hje_top $corner]
  foreach {instance master} $partition_instances {
    read_spef -path $instance [level_spef $master $corner]
  }
  return 1
}

# Drivers of loaded nets without parasitics. The timer also lists drivers whose net has no load
# (unused inputs, spare cells), which extraction leaves out, so those are counted apart.
proc has_load {name} {
  if {[catch {net_has_load $name} loaded]} {
    # We count a driver that the netlist queries can't follow as loaded.
    return 1
  }
  return $loaded
}

proc net_has_load {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return 1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  # A partition's port net leaves through the partition's pin of the same name.
  if {[get_pins -quiet [get_full_name $net]] ne ""} {
    return 1
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] ne $name && [get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set counts {}
  set section ""
  set listed {unannotated {} partial {}}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend listed $section $name
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [llength [dict get $listed $section]] != [dict get $counts $section]} {
      result 0 parasitics "unparsed annotation report: [string range $text 0 200]"
      return
    }
    set missing {}
    foreach name [dict get $listed $section] {
      if {[has_load $name]} {
        lappend missing $name
      }
    }
    set left [expr {[dict get $counts $section] - [llength $missing]}]
    result [expr {[llength $missing] == 0}] parasitics/$section \
      [string map {"  " " "} "[llength $missing] drivers of loaded nets [lrange $missing 0 3] without parasitics, $left of unloaded nets left out"]
  }
}

# Clock gates
# The timer passes no rising edge through the kit's clock gate while its test enable is held at 1,
# as shift mode holds scan_en, so the registers and memories behind a gate would go untimed. The
# gate's delay does not depend on its enables, so we hold each gate's test enable at 0 at its pin,
# which in functional mode is what the constraints hold there anyway.
proc open_clock_gates {} {
  set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*} *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter {name == SE}]
  }
  return [llength $gates]
}

# Register and memory clock pins with no rising clock edge
proc unclocked_pins {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # A pin that no edge reaches reads -INF, which Tcl takes for a number.
    if {[catch {get_property $pin arrival_max_rise} time] || ![string is double -strict $time] || abs($time) > 1e20} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}
