# Router settings for the repair of a change

# Work through every end of the new logic that the repair can reach. By
# default it follows the worst end, which for a change can lie in the held
# logic of the start: on run e10 it stopped with the new cones 127 ps short
# behind a held port path. Area counts for little in a change of a few
# thousand cells.
set_opt_config -close_reachable 1 -area_per_period 20
