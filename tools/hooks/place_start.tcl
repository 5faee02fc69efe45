# Router settings again after the constraints are read anew

# The same sign-off reading as at the floorplan
set_signoff_aim -placed
