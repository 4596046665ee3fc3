# Repair settings of the router for the functional ECO's new cones
# The new cones are small against the die, so area is cheap against slack
# there, and ends near the margin are closed too.
set_opt_config -area_per_period 30 -close_reachable 1
