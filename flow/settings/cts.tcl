# Clock tree settings

# Tree cells, large buffers only
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# Clock wires priced as routed on M5
set clock_wire_layer M5

# Skew and slew aims at the slow corner. Sign-off holds the clock pins to
# 60 ps of slew at the typical corner, which is about 80 ps here.
set clock_max_skew 60
set clock_max_slew 70

# Leaf clusters
set clock_cluster_size 40
set clock_cluster_diameter 50

# SRAM clock buffers: the cell, its delay into the wire to a clock pin at
# the slow corner, its place east of the tree driver that feeds it, and the
# farthest tree driver it may tap
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_buffer_delay 25
set macro_buffer_offset 2.0
set macro_clock_reach 120

# Tree nets tried for each SRAM clock, and the distance from the aim
# beyond which the global routes have it hung again
set macro_clock_trials 16
set macro_clock_tolerance 10

# Clock the SRAMs this much before the mean register arrival, which gives
# their inputs hold time and the descriptor read more of the cycle
set macro_clock_lead 30

# Repair margins after the tree. Setup read 34 ps worse after the tree than
# on the extracted routes in run b1 (+14.5 ps after the tree's repair, +48.3
# ps extracted, with 37 cells of repair between), so repair there ends at
# -30 ps, and the extracted wires' repair, which aims at 0, does the rest.
set setup_margin -30

# Hold aim above the 8 ps uncertainty. On f6's final layout the sign-off's
# hold slack lay at most 4.24 ps under the flow's over the 2,000 worst
# endpoints of each mode at FF (make hold_gap, runs/repair-cells.rst), so the
# aim is that gap, rounded up, where it was 10 ps.
set hold_margin 4.3

# The kit's hold cells, which the layout's dont-use list bars with the
# other weak cells, free for hold repair alone. One delays about as much as
# two or three of the BUFx2 that hold repair strings otherwise. The RVT
# cells leak least.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Timing report
set report_path_count 10
