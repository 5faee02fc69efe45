# Partition views for the top: abstract LEF and slow-corner timing model of the block with its tree

source [file join [file dirname [info script]] setup.tcl]

# A model written before the tree shows every register's clock pin on the clock port, some pF,
# which no driver of the top can move; behind the tree it shows one buffer and the insertion delay.
set ::clock_tree_built 1
load_stage 4_cts

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
estimate_parasitics -placement
write_timing_model -library_name ${level}_ss $build_dir/$level.ss.lib
