# Clock edges at every register and memory clock pin of one level, under its shift constraints

set failures 0
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_256x34 fakeram7_256x32}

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
  puts "shift_clocks: $failures failures"
  exit [expr {$failures > 0}]
}

foreach name {CHECK_LEVEL CHECK_NETLISTS CHECK_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 setting "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
set netlists $::env(CHECK_NETLISTS)
set sdc_files $::env(CHECK_SDC)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [concat $netlists $sdc_files] {
  if {![file exists $file]} {
    result 0 input "$file is missing"
  }
}
if {$failures} {
  finish
}

# Slow corner, kit cells and memories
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
if {[catch {link_design $level} message]} {
  result 0 link "$level does not link: $message"
  finish
}

# A cell that the timer has no view of would hide its clock pins.
set unknown {}
foreach cell [get_cells -hierarchical -filter {is_hierarchical == 0} *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unknown [get_full_name $cell]
  }
}
if {[llength $unknown]} {
  result 0 liberty/$level "[llength $unknown] cells without a Liberty view, such as [join [lrange $unknown 0 3] {, }]"
  finish
}

# A name that matches nothing in this netlist would leave a constraint out, with only a warning.
foreach sdc $sdc_files {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    result 0 sdc "$sdc does not read: $message"
    finish
  }
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if {[llength $warnings]} {
    result 0 sdc "$sdc reads with [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}
if {$failures} {
  finish
}

# Register clock pins, and every clock pin of the memories, as a write port is not a register's
# clock to the timer
set pins [all_registers -edge_triggered -clock_pins]
foreach master $macro_masters {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {![llength $cells]} {
    continue
  }
  set clock_names {}
  foreach lib_pin [get_lib_pins -filter {is_clock == 1} */$master/*] {
    lappend clock_names [get_name $lib_pin]
  }
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin lib_pin_name] in $clock_names} {
      lappend pins $pin
    }
  }
}
set pins [lsort -unique $pins]
if {![llength $pins]} {
  result 0 clocked/$level "no register or memory clock pins found"
  finish
}

set unclocked {}
foreach pin $pins {
  # A pin that no edge reaches reads -INF, which Tcl takes for a number.
  if {[catch {get_property $pin arrival_max_rise} time] || ![string is double -strict $time] || abs($time) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
set text "[llength $unclocked] of [llength $pins] register and memory clock pins without a rising clock edge"
if {[llength $unclocked]} {
  append text ", such as [join [lrange [lsort $unclocked] 0 3] {, }]"
}
result [expr {[llength $unclocked] == 0}] clocked/$level $text
finish
