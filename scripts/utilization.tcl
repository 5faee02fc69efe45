# Utilization of each partition on its floorplan and final layout, channels and die aspect of the top

set build $::env(CHECK_BUILD)
set final_stage [expr {[info exists ::env(CHECK_FINAL_STAGE)] ? $::env(CHECK_FINAL_STAGE) : "6_final"}]
set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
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

# Starting utilization of each partition in the specification's floorplan, and how far the measure may stray
set targets {hje_lane 46.0 hje_join 48.0}
set utilization_tolerance 1.0
set channel_max 12.0
set aspect_target 1.5
set aspect_tolerance 0.02
set partition_masters {hje_lane hje_join}
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_256x34 fakeram7_256x32}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# One layout at a time in the session
proc load_def {file} {
  if {![file exists $file]} {
    return 0
  }
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  read_def $file
  return 1
}

read_lef $kit_lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $kit_lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $kit_lef/$master.lef
}
set have_views 1
foreach partition $partition_masters {
  set lef $build/$partition/$partition.lef
  if {[file exists $lef]} {
    read_lef $lef
  } else {
    result 0 views "$lef is missing"
    set have_views 0
  }
}

# Standard cells with taps, fill and decap left out, over the core less the macros
proc utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list [expr {100.0 * $cells / ($core_area - $macros)}] $cells $core_area $macros]
}

# Partitions: the floorplan against its target, the final layout as built
dict for {level target} $targets {
  set file $build/$level/1_floorplan.def
  if {![load_def $file]} {
    result 0 utilization/$level/floorplan "$file is missing"
  } else {
    lassign [utilization] percent cells core macros
    result [expr {abs($percent - $target) <= $utilization_tolerance}] utilization/$level/floorplan \
      [format "%.2f %% (cells and taps %.1f um2, core %.1f um2, macros %.1f um2), target %.1f +- %.1f" \
         $percent $cells $core $macros $target $utilization_tolerance]
  }
  set file $build/$level/$final_stage.def
  if {![load_def $file]} {
    result 0 utilization/$level/final "$file is missing"
  } else {
    lassign [utilization] percent cells core macros
    result [expr {$percent < 100.0}] utilization/$level/final \
      [format "%.2f %% (cells and taps %.1f um2, core %.1f um2, macros %.1f um2), %+.2f points from the starting target" \
         $percent $cells $core $macros [expr {$percent - $target}]]
  }
}

# Top: channels west to east between the die edges and the partitions, and the die's aspect
foreach stage [list 1_floorplan $final_stage] {
  set file $build/hje_top/$stage.def
  if {!$have_views || ![load_def $file]} {
    result 0 top/$stage "$file or a partition view is missing"
    continue
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  result [expr {[llength $partitions] == 5}] partitions/$stage "[llength $partitions] partitions, 5 in the floorplan"
  set previous [$die xMin]
  set widest 0.0
  foreach item [lsort -integer -index 0 $partitions] {
    set box [[lindex $item 1] getBBox]
    set gap [microns [expr {[$box xMin] - $previous}]]
    set widest [expr {max($widest, $gap)}]
    result [expr {$gap >= 0 && $gap <= $channel_max}] channel/$stage/[[lindex $item 1] getName] \
      [format "%.2f um west of it, at most %.1f" $gap $channel_max]
    set previous [$box xMax]
  }
  set gap [microns [expr {[$die xMax] - $previous}]]
  result [expr {$gap >= 0 && $gap <= $channel_max}] channel/$stage/east_edge [format "%.2f um, at most %.1f" $gap $channel_max]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] aspect/$stage \
    [format "die %.2f x %.2f um, %.3f:1, target %.1f:1" [microns [$die dx]] [microns [$die dy]] $aspect $aspect_target]
  lassign [utilization] percent cells core macros
  puts [format "figure top/%s: utilization %.2f %% of the core outside the partitions and memories" $stage $percent]
}

puts "utilization: $failures failures"
exit [expr {$failures > 0}]
