# Flat view of the three levels in one timer session, shared by the flat timing and clock level checks

set check_root [file normalize [file join [file dirname [info script]] ..]]
set check_build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$check_root/build"}]
set check_signoff [expr {[info exists ::env(CHECK_SIGNOFF)] ? $::env(CHECK_SIGNOFF) : "$check_build/signoff"}]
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
  global check_build check_signoff
  set variable CHECK_NETLIST_$level
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  set exported $check_signoff/$level/layout/final.v
  if {[file exists $exported]} {
    return $exported
  }
  return $check_build/$level/6_final.v
}

proc level_spef {level corner} {
  global check_signoff
  return $check_signoff/$level/parasitics/$corner.spef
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

# Nets without parasitics, from the timer's own annotation report
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
    result 0 parasitics "unparsed annotation report: [string range $text 0 200]"
    return
  }
  result [expr {$missing == 0}] parasitics "$missing drivers without parasitics"
}
