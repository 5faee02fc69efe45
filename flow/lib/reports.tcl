# Stage reports

proc report_to_file {file script} {
  set channel [open $file w]
  foreach line [split [uplevel 1 [list capture_output $script]] "\n"] {
    puts $channel $line
  }
  close $channel
}

proc capture_output {script} {
  set temporary [file join $::build_dir reports .capture.[pid]]
  sta::redirect_file_begin $temporary
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  set channel [open $temporary r]
  set text [read $channel]
  close $channel
  file delete $temporary
  if {$failed} {
    error $message
  }
  return $text
}

# Standard cells with taps, no fill, over the core less the macros
proc placement_utilization {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list [expr {100.0 * $cells / ($core_area - $macros)}] $cells $macros $core_area]
}

proc report_floorplan {} {
  lassign [placement_utilization] utilization cells macros core_area
  puts [format "flow: floorplan utilization %.2f %% (cells with taps %.1f um2, macros %.1f um2, core %.1f um2)" \
          $utilization $cells $macros $core_area]
}

proc report_stage {stage} {
  global build_dir
  set file $build_dir/reports/$stage.rpt
  lassign [placement_utilization] utilization cells macros core_area
  set summary [format "utilization %.2f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
                 $utilization $cells $macros $core_area]
  global corners_loaded
  if {[llength $corners_loaded]} {
    set setup [worst_slack -corner slow -max]
    set tns [total_negative_slack -corner slow -max]
    set hold [worst_slack -corner fast -min]
    set hold_tns [total_negative_slack -corner fast -min]
    append summary [format "\nsetup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast)" \
                      $setup $tns $hold $hold_tns]
  } else {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set tns [total_negative_slack -max]
    append summary [format "\nsetup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
  }
  puts "flow: $stage $summary"
  set channel [open $file w]
  puts $channel $summary
  puts $channel [capture_output {
    report_design_area
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }]
  close $channel
  if {[llength [info procs level_reports]]} {
    level_reports $stage
  }
}

# Mean, least and largest clock arrival at the registers and macros of a clock, late at the
# slow corner and early at the fast one
# Hardened partitions count as registers by their timing models, and are left out.
proc clock_arrival {clock_name} {
  global partitions
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $partitions} {
      lappend pins $pin
    }
  }
  set figures {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set sum 0.0
    set least 1e30
    set largest -1e30
    foreach pin $pins {
      set value [get_property $pin $property]
      set sum [expr {$sum + $value}]
      set least [expr {min($least, $value)}]
      set largest [expr {max($largest, $value)}]
    }
    lappend figures [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}] $least $largest
  }
  return [concat [llength $pins] $figures]
}

proc report_insertion {stage clock_name} {
  global build_dir
  lassign [clock_arrival $clock_name] count late_mean late_least late_largest early_mean early_least early_largest
  set line [format "insertion delay of %s: %d sinks, late %.1f ps mean (%.1f to %.1f), early %.1f ps mean (%.1f to %.1f)" \
              $clock_name $count $late_mean $late_least $late_largest $early_mean $early_least $early_largest]
  puts "flow: $stage $line"
  set channel [open $build_dir/reports/$stage.$clock_name.insertion.rpt w]
  puts $channel $line
  close $channel
  return $late_mean
}

# Memory clock pins against their leaves, and hold cells at the memories' inputs
# Late is the slow corner's latest arrival and early the fast corner's earliest; in a session of
# one corner both are that corner's.
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean arrival at the registers of a leaf; on a net that feeds leaves, at those of the leaves
proc leaf_arrivals {net} {
  set registers [leaf_registers $net]
  if {![llength $registers]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend registers {*}[leaf_registers [[$inst findITerm Y] getNet]]
      }
    }
  }
  if {![llength $registers]} {
    return {}
  }
  set late 0.0
  set early 0.0
  foreach iterm $registers {
    set pin [sta_pin $iterm]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $registers]
  return [list $count [expr {$late / $count}] [expr {$early / $count}]]
}

proc leaf_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      lappend found $iterm
    }
  }
  return $found
}

proc memory_leaf {iterm} {
  set driver [net_driver_inst [$iterm getNet]]
  if {$driver ne "" && [is_clock_gate $driver]} {
    return [list $driver [[$driver findITerm CLK] getNet]]
  }
  return [list "" [$iterm getNet]]
}

proc memory_data_inputs {inst} {
  global clock_macro_pins
  set clocks [dict get $clock_macro_pins [[$inst getMaster] getName]]
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $clocks && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc memory_hold_cells {inst} {
  set count 0
  foreach iterm [memory_data_inputs $inst] {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [net_driver_inst $net]
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      if {[string match hold* [$driver getName]]} {
        incr count
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $count
}

proc report_memory_clocks {stage {corner ""}} {
  global build_dir clock_macro_pins
  set lines {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_macro_pins $master]} {
      continue
    }
    foreach name [dict get $clock_macro_pins $master] {
      set iterm [$inst findITerm $name]
      lassign [memory_leaf $iterm] gate leaf
      set pin [sta_pin $iterm]
      set what [expr {$gate eq "" ? "no gate" : "gate [[$gate getMaster] getName]"}]
      set leaf_figures [leaf_arrivals $leaf]
      if {![llength $leaf_figures]} {
        lappend lines [format "%s/%s: %s, on %s, which has no registers; pin late %.1f ps, early %.1f ps" \
                         [$inst getName] $name $what [$leaf getName] \
                         [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        continue
      }
      lassign $leaf_figures count late early
      lappend lines [format "%s/%s: %s, leaf %s (%d registers), pin %+.1f ps late and %+.1f ps early against the leaf, slew %.1f ps" \
                       [$inst getName] $name $what [$leaf getName] $count \
                       [expr {[get_property $pin arrival_max_rise] - $late}] [expr {[get_property $pin arrival_min_rise] - $early}] \
                       [get_property $pin slew_max]]
    }
    set hold_cells [memory_hold_cells $inst]
    set total [expr {$total + $hold_cells}]
    set worst 1e30
    foreach iterm [memory_data_inputs $inst] {
      set worst [expr {min($worst, [get_property [sta_pin $iterm] slack_min])}]
    }
    lappend lines [format "%s: %d hold cells at its inputs, worst hold slack there %.1f ps" [$inst getName] $hold_cells $worst]
  }
  lappend lines "hold cells at memory inputs: $total"
  set suffix [expr {$corner eq "" ? "" : ".[string tolower $corner]"}]
  set channel [open $build_dir/reports/$stage.memory_clock$suffix.rpt w]
  foreach line $lines {
    puts "flow: $stage$suffix $line"
    puts $channel $line
  }
  close $channel
}
