# Views of a level from its final database: abstract, and one corner's parasitics and timing model

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/$level/clock.tcl
set corner $::env(VIEW_CORNER)
set corner_tag [string tolower $corner]

# One corner in the session: with several loaded, every model gets the slow clock-to-output.
# At the top the partitions come in by their own model of the same corner.
foreach lib [kit_liberty_files $corner] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
foreach partition $partitions {
  read_liberty [partition_view $partition $corner_tag.lib]
}
read_db $build_dir/6_final.odb

# Parasitics of this corner
# The kit's extraction rules hold a single model, so every corner takes model 0 and the files
# come out alike; a kit with corner models needs only the index changed here.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$level.$corner_tag.spef

# Constraints without the boundary driving cell, which the model would count into every arc
set ::clock_tree_built 1
set source [open [constraint_file]]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set view_sdc $build_dir/views.$corner_tag.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/$level.$corner_tag.spef
report_memory_clocks 6_final $corner

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner_tag $build_dir/$level.$corner_tag.lib
