# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR FILE_LIST [THREADS]

lassign $argv level out_dir file_list threads
if {$threads eq ""} { set threads 4 }
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads
file mkdir $out_dir

# Slow corner cells, RVT first
# The first library sets the units (ps, fF). LVT and SLVT follow as faster twins.
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $libs

# Macros, typical view only
set macros {
    hje_lane {fakeregfile_128x64}
    hje_join {fakeram_256x128}
    hje_top  {fakeram7_256x34 fakeram7_256x32}
}
foreach macro [dict get $macros $level] {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Cells we never want
# The kit's sub-unit sizes stay barred as in its platform. Every register must be a DFFHQN, which
# the scan flow swaps for its SDFH twin: DFFHQx4 and the negative-edge flops have no such twin.
# The reset synchronizer alone maps to DFFASRHQNx1, the kit's only flop with an asynchronous reset.
# Clock gates come only from the RTL's wrapper, whose instance names the clock tree stage, the scan
# check and the change generator look for, so the gates stay barred here and synthesis infers none
# of its own. The instantiated ones are kept below (OUT-012 names them).
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
    lappend barred {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Sign-off follows the RTL's registers by name, so none may be merged, dropped or inverted.
# A choice whose arms agree keeps that value under an unknown select where the gates would lose
# it, so that a four-state simulation of the netlist knows what the RTL knows after reset.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

# Sources
# The top takes the partitions as black boxes: they are hardened apart.
set boxes {
    hje_lane {}
    hje_join {}
    hje_top  {hje_lane hje_join}
}
set resets {
    hje_lane {rst_n}
    hje_join {rst_n}
    hje_top  {rst_n ring_rst_n}
}
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file
set options [list -top $level]
foreach box [dict get $boxes $level] {
    lappend options -blackbox $box
}
read_rtl {*}$options $sources
set_reset_inputs [dict get $resets $level]

# Instantiated clock gates
# An always-enabled gate would go without dont_touch. Each one must reach the netlist under its own
# name, in every revision.
set clock_gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*} *]
set clock_gate_names [lsort [lmap cell $clock_gates {get_full_name $cell}]]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# Functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
# A later revision's own constraints, such as a new input's budget, come after
if {[info exists ::env(SYNTH_EXTRA_SDC)]} {
    foreach sdc $::env(SYNTH_EXTRA_SDC) {
        read_sdc -read_dir /opt/signoff $sdc
    }
}

# Fill-count loop
# The lane's fill-count lookup and update must keep 100 ps of setup slack for the planned change
# to it, so we build every path into the loop's registers 100 ps short of the period.
if {$level eq "hje_lane"} {
    set_path_margin 100 -to [get_cells u_fill.*]
}

synthesize -effort high -stages $out_dir/stages

set kept_gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*} *]
set kept_gate_names [lsort [lmap cell $kept_gates {get_full_name $cell}]]
if {$kept_gate_names ne $clock_gate_names} {
    error "clock gates of the RTL ([llength $clock_gate_names]) and of the netlist ([llength $kept_gate_names]) differ"
}
set gate_list [open $out_dir/synth_clock_gates.txt w]
foreach cell $kept_gates {
    puts $gate_list "[get_full_name $cell] [get_property $cell ref_name]"
}
close $gate_list

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 -format end > $out_dir/synth_paths.txt
report_checks -path_count 5 > $out_dir/synth_worst.txt
report_estimate > $out_dir/synth_estimate.txt
report_self_check > $out_dir/synth_self_check.txt

# Cell counts by kind and threshold
set counts [dict create all 0 logic 0 buffer 0 tie 0 register 0 clock_gate 0 macro 0 box 0 R 0 L 0 SL 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        dict incr counts box
        continue
    }
    set area [expr {$area + $cell_area}]
    dict incr counts all
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $cell_area}]
        dict incr counts macro
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr counts $vt }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffer
    } elseif {[string match TIE* $master]} {
        dict incr counts tie
    } else {
        dict incr counts logic
    }
    if {[string match DFF* $master]} { dict incr counts register }
    if {[string match ICG* $master]} { dict incr counts clock_gate }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set summary [open $out_dir/synth_summary.txt w]
puts $summary "level $level"
dict for {name value} $counts {
    puts $summary "cells_$name $value"
}
puts $summary [format "slvt_share %.3f" [expr {$standard ? double([dict get $counts SL]) / $standard : 0}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary "worst_slack_ps [worst_slack -max]"
puts $summary "total_negative_slack_ps [total_negative_slack -max]"
close $summary

# Worst setup slack by unit, over register and macro inputs and output ports
set worst [dict create]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells * -filter "is_macro == true"] -filter "direction == input"] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack >= 1e29} continue
    set name [get_full_name $pin]
    set unit [expr {[regexp {^(u_[A-Za-z0-9_]+|gen_[A-Za-z0-9_]+\[[0-9]+\]\.u_[A-Za-z0-9_]+)\.} $name -> found] ? $found : "(top)"}]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $name]
    }
}
set units [open $out_dir/synth_units.txt w]
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack name
    puts $units [format "%-32s %9.1f  %s" $unit $slack $name]
}
close $units

# Netlist and its constraints, last, so that make sees no netlist of a run that failed
file copy -force constraints/$level.func.sdc $out_dir/synth.sdc
write_netlist $out_dir/synth.v
