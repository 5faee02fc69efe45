# Lane reports: slack of the fill-count loop

# The fill-count lookup and update must keep its margin for the later page-half change.
proc level_reports {stage} {
  global build_dir loop_registers loop_slack_target
  set registers [get_cells -quiet $loop_registers]
  if {[llength $registers] == 0} {
    error "no fill-count registers match {$loop_registers}"
  }
  set pins [get_pins -of_objects $registers -filter "direction == input"]
  set paths [find_timing_paths -from $registers -to $pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path in the fill-count loop"
  }
  set slack [get_property [lindex $paths 0] slack]
  set line [format "fill-count loop: %d registers, worst slack %.1f ps (target %.1f ps or more)" \
              [llength $registers] $slack $loop_slack_target]
  puts "flow: $stage $line"
  set channel [open $build_dir/reports/$stage.loop.rpt w]
  puts $channel $line
  puts $channel [capture_output {
    report_checks -from $registers -to $pins -path_delay max -fields {slew cap fanout} -digits 1
  }]
  close $channel
}
