# Partition views for the top from the final database: abstract and one corner's timing model

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)

# One corner in the session: with several loaded, every model gets the slow clock-to-output.
foreach lib [kit_liberty_files $corner] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $build_dir/6_final.odb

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
set view_sdc $build_dir/views.[string tolower $corner].sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_[string tolower $corner] \
  $build_dir/$level.[string tolower $corner].lib
