# Registers that sample a reset synchronizer's output as data, in the top's netlist.
#
# Each synchronizer's output falls asynchronously with its reset input, so a register that takes it
# as data can see a fall close to a clock edge at that edge or at the next, independently of every
# other register that takes it. The rule (Autonoe-HJE specification, Resets): the registers that
# take it are exactly those listed below, each with the reason why its own view of the first edge
# is safe. In particular the write port and the ring node each have exactly one register whose
# decision at the first edge outlasts the next edge. Any other register reached fails, and so does
# a listed register that is not reached, since the first-edge behaviour depends on it.
#
# The trace runs from the synchronizer's output pin through every combinational cell to the data,
# enable and select pins of registers, clock gates, memories and hardened blocks.
# Inputs: CHECK_NETLISTS (the top's netlist first), CHECK_TOP and FLOW_HOME.

set failures 0
set macro_masters {fakeram7_256x34 fakeram7_256x32}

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
  puts "reset_fanout: $failures failures"
  exit [expr {$failures > 0}]
}

# Synchronizer output register, then for each register reached: a name pattern and its reason.
set rules {
  u_reset.u_rst_sync.stage2 {
    u_reset.stretch_count
      "the stretch counts from the edge at which it sees the reset; a later view ends the core's reset one edge later"
    u_reset.core_rst_n
      "the core's reset starts at the first or second edge; the write port stops at the first through its W valid register either way"
    u_reset.reset_held
      "the long-reset register counts from its own view; a later view ends a long reset's drain one edge later"
    u_reset.port_drain
      "the drain register is set at the first or second edge; the port's W valid register stops the port at the first either way"
    u_reset.port_in_reset
      "it leaves the port's reset only with the synchronizer high, so a later view keeps the port reset one edge longer"
    u_write_port.wr_wvalid
      "the one register of the write port that takes the first edge: it alone decides whether a W beat is loaded there"
    u_steering.rows_tready
      "the rows port's ready and its internal copy may disagree at the first edge; either way the beat is one of the abandoned job"
    u_steering.rows_load
      "the internal copy of rows_tready; see rows_tready"
    u_result_buffer.res_tvalid
      "the one register of the results port that takes the reset there"
  }
  u_ring_node.u_rst_sync.stage2 {
    u_ring_node.request_toggle
      "the one register of the ring node that decides whether a request starts an access"
    u_ring_node.waiting
      "cleared again at the next edge, which samples the reset too"
    u_ring_node.answer_ready
      "cleared again at the next edge, which samples the reset too"
    u_ring_node.ring_out_valid
      "cleared again at the next edge, which samples the reset too"
  }
}

foreach name {CHECK_NETLISTS CHECK_TOP FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 setting "$name is not set"
    finish
  }
}
set netlists $::env(CHECK_NETLISTS)
set top $::env(CHECK_TOP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file $netlists {
  if {![file exists $file]} {
    result 0 input "$file is missing"
  }
}
if {$failures} {
  finish
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    if {![llength $found]} {
      result 0 liberty "no $group $vt view at SS in $lib_dir"
      finish
    }
    read_liberty [lindex $found 0]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    result 0 netlist "$netlist does not read: $message"
    finish
  }
}
if {[catch {link_design $top} message]} {
  result 0 link "$top does not link: $message"
  finish
}

# Every leaf cell is a register, a clock gate, a memory, a hardened block or combinational.
set endpoint_cells [dict create]
foreach cell [all_registers -cells] {
  dict set endpoint_cells [get_full_name $cell] register
}
foreach cell [get_cells -hierarchical -filter {is_hierarchical == 0} *] {
  set name [get_full_name $cell]
  if {[dict exists $endpoint_cells $name]} {
    continue
  }
  set lib_cell [get_property $cell liberty_cell]
  set master [get_property $cell ref_name]
  if {$lib_cell eq "NULL"} {
    dict set endpoint_cells $name block
  } elseif {[string match ICG* $master]} {
    dict set endpoint_cells $name "clock gate"
  } elseif {$master in $macro_masters} {
    dict set endpoint_cells $name memory
  }
}

# A register's name without the synthesis suffix, the escape and the bit index
proc register_name {cell_name} {
  regsub {\$.*$} $cell_name {} name
  regsub {^\\} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Trace from one output pin; returns {endpoint name, pin name} pairs.
proc trace_from {start_pin} {
  global endpoint_cells
  set reached {}
  set seen [dict create]
  set queue [list $start_pin]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name]} {
        continue
      }
      dict set seen $load_name 1
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      if {[dict exists $endpoint_cells $cell_name]} {
        lappend reached [list $cell_name [get_property $load lib_pin_name] [dict get $endpoint_cells $cell_name]]
        continue
      }
      foreach out [get_pins -quiet -of_objects $cell -filter {direction == output}] {
        lappend queue $out
      }
    }
    # Output ports of the top end the trace too.
    foreach port [get_ports -quiet -of_objects $net -filter {direction == output}] {
      lappend reached [list [get_full_name $port] port port]
    }
  }
  return $reached
}

foreach {sync patterns} $rules {
  set cells [get_cells -quiet -hierarchical "$sync\$*"]
  if {[llength $cells] != 1} {
    result 0 synchronizer/$sync "[llength $cells] cells named $sync in $top, one expected"
    continue
  }
  set out [get_pins -of_objects $cells -filter {direction == output}]
  if {[llength $out] != 1} {
    result 0 synchronizer/$sync "[llength $out] output pins, one expected"
    continue
  }
  set reached [trace_from $out]
  set allowed [dict create]
  foreach {pattern reason} $patterns {
    dict set allowed $pattern $reason
  }
  set found [dict create]
  set stray {}
  foreach item [lsort -unique $reached] {
    lassign $item cell_name pin kind
    set name [register_name $cell_name]
    puts "  $sync reaches $kind $cell_name, pin $pin"
    if {[dict exists $allowed $name] && $kind eq "register"} {
      dict lappend found $name $cell_name
    } else {
      lappend stray "$kind $name ($pin)"
    }
  }
  foreach {pattern reason} $patterns {
    if {[dict exists $found $pattern]} {
      set count [llength [lsort -unique [dict get $found $pattern]]]
      result 1 $sync/$pattern "reached ($count bits): $reason"
    } else {
      result 0 $sync/$pattern "not reached, but the first-edge behaviour depends on it"
    }
  }
  set stray [lsort -unique $stray]
  if {[llength $stray]} {
    result 0 $sync/others "[llength $stray] registers or pins outside the list take the synchronizer's output: [join $stray {, }]"
  } else {
    result 1 $sync/others "no register outside the list takes the synchronizer's output"
  }
}
finish
