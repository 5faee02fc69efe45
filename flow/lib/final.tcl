# Final stage: filler, supply connections, extracted timing, database, DEF and netlist

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/$level/clock.tcl
set ::clock_tree_built 1
load_stage_corners 5_2_route
set_propagated_clock [all_clocks]

# Plain filler of each threshold, since a gap takes the implant of its neighbours; decap cells
# placed after routing can break spacing to the wires.
set filler_cells {}
foreach tag {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
supply_connections
check_placement

# The database and DEF are written ahead of the extraction, which drops the router's patches.
save_stage 6_final 1
write_netlist 6_final

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners_loaded {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
report_memory_clocks 6_final
foreach clock_name $clock_nets {
  report_insertion 6_final $clock_name
}
