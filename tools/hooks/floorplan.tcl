# Router settings kept in the database from the floorplan on

# Sign-off times by the Liberty tables alone, with fixed port budgets and no crosstalk, so every
# step aims at that reading rather than the router's own default.
set_signoff_aim -placed

# Keep the reset gates of synthesis, so that equivalence and the register check stay plain
set_opt_config -keep_reset_gates 1

# Over hardened blocks the router cures wires that switching neighbours might throw, which no
# limit asks for: at the top's global route that took 20,011 buffers on 19,474 nets, and repeated
# chains of small buffers across the strip. A level with partitions leaves these cures out.
if {[llength $partitions] > 0} {
  set_signoff_parts -noise_cures 0
}
