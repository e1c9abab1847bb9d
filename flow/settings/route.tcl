# Routing settings

# Global routing capacity held back on every signal layer
set layer_adjustment 0.25

# Repair margins on global and detailed routes
set setup_margin 0

# Hold aim above the 8 ps uncertainty. On f6's final layout the sign-off's
# hold slack lay at most 4.24 ps under the flow's over the 2,000 worst
# endpoints of each mode at FF (make hold_gap, runs/repair-cells.rst), so the
# aim is that gap, rounded up, where it was 10 ps.
set hold_margin 4.3

# Setup aim on the global routes, whose clock wires put the registers'
# clocks about 50 ps later than the extracted routes (run b6: mean arrival
# 362.5 ps against 312.9 ps, setup -50.9 ps before repair there and +52.1
# ps extracted after it). Repair there ends at -20 ps, and the extracted
# wires' repair aims at 0.
set groute_setup_margin -20

# Hold aim on the global routes. Their clock wires time the registers'
# clocks about 40 ps later than after the tree or on extracted wires, and
# farther apart (run b1: mean arrival 327.6 ps after the tree, 361.8 ps on
# global routes, 313.3 ps extracted), so hold repair there padded ends by
# skews that the routed tree does not have. It mends only ends that miss
# there; the aim is kept after the tree and on extracted wires.
set groute_hold_margin 0

# Timing report
set report_path_count 10
