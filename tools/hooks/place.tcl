# Placement settings of laypnr

# Keep a buffer on every port, because sign-off wants one at each port that switches and
# repair otherwise takes some out.
set_opt_config -keep_port_buffers 1

# Close every end within reach even while the worst path still misses, so that one path
# that placement cannot mend does not stop the repair of the others.
set_opt_config -close_reachable 1
