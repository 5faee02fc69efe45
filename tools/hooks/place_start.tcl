# Router settings again after the constraints are read anew

# The same sign-off reading as at the floorplan
set_signoff_aim -placed

# Without the cures of wires over hardened blocks, as at the floorplan
if {[llength $partitions] > 0} {
  set_signoff_parts -noise_cures 0
}
