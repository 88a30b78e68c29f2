# timing, repair and reports of the floorplan and placement stages aim at sign-off
set_signoff_aim

# Repair closes every end within reach even where a few others cannot meet,
# so that one far-off end does not stop it short on the rest.
set_opt_config -close_reachable 1
