# Partition views for the top: abstract LEF and slow-corner timing model of the placed block

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
estimate_parasitics -placement
write_timing_model -library_name ${level}_ss $build_dir/$level.ss.lib
