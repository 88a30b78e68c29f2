# timing, repair and reports of the floorplan and placement stages aim at sign-off
set_signoff_aim

# One scan output is timed on the wrong clock until its constraint is mended,
# and repair that goes by the worst end alone would then stop short elsewhere.
set_opt_config -close_reachable 1
