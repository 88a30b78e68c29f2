# Sign-off reads the Liberty tables with the constraints' derates, without
# crosstalk factors or a share on late data, so repairs and reports aim at
# that plain reading. The default aim of the placer read setup 80 to 106 ps
# and hold 5 ps worse than sign-off on the routed layouts, and the repairs
# paid for the difference.
set_signoff_aim -placed

# Repair closes every end within reach even where a few others cannot meet,
# so that one far-off end does not stop it short on the rest.
set_opt_config -close_reachable 1
