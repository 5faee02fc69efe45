# Router's own repair after detailed routing

# Timing on extracted parasitics, with the changed nets routed again, at both corners; the
# global-route repair left the join unit 9 ps short of setup once extracted.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
