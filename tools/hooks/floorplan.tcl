# Router settings kept in the database from the floorplan on

# Sign-off times by the Liberty tables alone, with fixed port budgets and no crosstalk, so every
# step aims at that reading rather than the router's own default.
set_signoff_aim -placed

# Keep the reset gates of synthesis, so that equivalence and the register check stay plain
set_opt_config -keep_reset_gates 1
