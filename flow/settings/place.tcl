# Placement settings

set place_density 0.60
set place_seed 1

# Timing report
set report_path_count 10
