# Shared set-up of every layout stage

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(FLOW_LEVEL)
set build_dir [file normalize $::env(FLOW_BUILD)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

source $flow_root/flow/lib/plan.tcl
source $flow_root/flow/lib/reports.tcl
source $flow_root/flow/$level/setup.tcl
if {[file exists $flow_root/flow/$level/reports.tcl]} {
  source $flow_root/flow/$level/reports.tcl
}

set_thread_count $threads

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}

proc kit_cell_lefs {} {
  global platform_dir vt_tags
  set files {}
  foreach tag $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

proc kit_liberty_files {corner} {
  global platform_dir vt_names
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
      # The kit carries a second, newer fast view of SIMPLE RVT; we keep the set of 2021.
      lappend files [lindex [lsort $found] 0]
    }
  }
  return $files
}

# Design views: kit cells, macros, and hardened partitions of this level
proc read_views {} {
  global tech_lef platform_dir macro_masters partitions build_root
  read_lef $tech_lef
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach partition $partitions {
    read_lef [partition_view $partition lef]
  }
  foreach lib [kit_liberty_files SS] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  foreach partition $partitions {
    read_liberty [partition_view $partition ss.lib]
  }
}

proc partition_view {partition kind} {
  global build_root
  set file $build_root/$partition/$partition.$kind
  if {![file exists $file]} {
    error "partition view $file is missing; build the partition first"
  }
  return $file
}

proc constraint_file {} {
  global flow_root level
  if {[info exists ::env(FLOW_SDC)]} {
    set file $::env(FLOW_SDC)
  } else {
    set file $flow_root/constraints/$level.func.sdc
  }
  if {![file exists $file]} {
    error "constraints $file are missing"
  }
  return $file
}

proc read_timing_setup {} {
  global platform_dir dont_use_cells
  read_sdc [constraint_file]
  source $platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the drop analysis of a grid that
  # uses them; we take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use_cells
}

# Stage databases
proc load_stage {name} {
  global build_dir
  read_views_for_db
  read_db $build_dir/$name.odb
  read_timing_setup
}

proc read_views_for_db {} {
  global platform_dir macro_masters partitions
  foreach lib [kit_liberty_files SS] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  foreach partition $partitions {
    read_liberty [partition_view $partition ss.lib]
  }
}

# Slow and fast corners for the clock tree and later stages: setup is judged at the slow one
# and hold at the fast one.
set corner_tags {slow SS fast FF}
set corners_loaded {}

proc read_corner_views {} {
  global platform_dir macro_masters partitions corner_tags corners_loaded
  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    foreach lib [kit_liberty_files $tag] {
      read_liberty -corner $corner $lib
    }
    # The kit has only a typical view of each macro, derated in the SDC at both corners.
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
    foreach partition $partitions {
      read_liberty -corner $corner [partition_view $partition [string tolower $tag].lib]
    }
  }
  set corners_loaded [dict keys $corner_tags]
}

proc load_stage_corners {name} {
  global build_dir
  read_corner_views
  read_db $build_dir/$name.odb
  read_timing_setup
}

proc save_stage {name {def 0}} {
  global build_dir
  write_db $build_dir/$name.odb
  if {$def} {
    write_def $build_dir/$name.def
  }
}

# Netlist of a stage without taps, fill and other cells that have no function
proc write_netlist {name} {
  global build_dir
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build_dir/$name.v
}

# Tool-specific lines of a stage live in the tool folder; the make include names it.
proc run_hook {stage} {
  global flow_root
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set file [file join $flow_root $::env(FLOW_HOOKS) $stage.tcl]
  if {[file exists $file]} {
    puts "flow: hook $file"
    uplevel #0 [list source $file]
  }
}

set build_root [file dirname $build_dir]
file mkdir $build_dir $build_dir/reports

# Netlist of this level, from synthesis
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
} else {
  set netlist $build_dir/synth.v
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc supply_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Slew repair on the nets that the functional constants hide. Our constraints hold scan_en at
# 0, so timing repair can shrink its buffer tree unseen, while sign-off judges its slew too: after
# the tree stage the top's scan_en tree reached 0.38 ns at SS against 0.32. In a partition we lift
# the constant for one design repair and then set it again as every level's functional
# constraints do. At the top a trial of that lost 50 ps of setup at the tree stage and 30 ps of
# hold at global route, so there we give every buffer and inverter of the enable's tree at least
# eight times the unit drive (four served until the clock gates' test enables joined the loads),
# and repair the tree's own nets alone, with every other net held, so that no leaf keeps a load
# far from the rest.
proc repair_held_nets {} {
  global partitions
  set held [get_ports -quiet scan_en]
  if {[llength $held] == 0} {
    repair_design
    return
  }
  if {[llength $partitions]} {
    set tree [strengthen_tree scan_en 8]
    set others {}
    foreach net [[ord::get_db_block] getNets] {
      if {![dict exists $tree [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend others $net
      }
    }
    unset_case_analysis $held
    repair_design
    set_case_analysis 0 $held
    foreach net $others {
      $net setDoNotTouch 0
    }
    return
  }
  unset_case_analysis $held
  repair_design
  set_case_analysis 0 $held
}

# Raises the buffers and inverters of a port's tree to a least drive, and returns the tree's nets
proc strengthen_tree {port_name least} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set tree {}
  set swapped 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      dict set tree [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)x(p?[0-9]+)[a-z]*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size flavor]} {
          continue
        }
        # Fractional drives (INVxp67, INVxp33) are weaker than x1. The port's own buffer is kept
        # as the place stage made it.
        if {![$inst isDoNotTouch] && ([string index $size 0] eq "p" || $size < $least)} {
          $inst swapMaster [[ord::get_db] findMaster ${kind}x${least}_ASAP7_75t_$flavor]
          incr swapped
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  puts "flow: $swapped cells of the $port_name tree raised to x$least"
  return $tree
}

# Tighter setup aims for chosen registers, for placement and repair only
proc setup_aim_pins {} {
  global setup_aims
  set pins {}
  foreach {pattern uncertainty} $setup_aims {
    lappend pins [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"] $uncertainty
  }
  return $pins
}

proc apply_setup_aims {} {
  foreach {pins uncertainty} [setup_aim_pins] {
    set_clock_uncertainty -setup $uncertainty $pins
  }
}

proc remove_setup_aims {} {
  foreach {pins uncertainty} [setup_aim_pins] {
    unset_clock_uncertainty -setup $pins
  }
}

# Clock gates and the clock path
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc net_driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]}]
}

# Whether a clock net lies behind a clock gate, through buffers and inverters
proc behind_clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      return 0
    }
    if {[is_clock_gate $driver]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
