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
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  append summary [format "\nsetup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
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
