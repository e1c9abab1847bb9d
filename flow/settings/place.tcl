# Placement settings

set place_density 0.60
set place_seed 1

# Timing-driven placement buffers and sizes for timing twice as it spreads
# the cells (at overflows of 0.3 and 0.18), on the wires of a rough
# placement with ideal clocks. Below this overflow its changes stay; at 0
# it leaves the netlist alone, and setup is repaired after the tree.
set keep_repairs_below_overflow 1

# Timing report
set report_path_count 10
