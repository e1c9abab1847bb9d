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
set macro_clock_trials 8
set macro_clock_tolerance 10

# Clock the SRAMs this much before the mean register arrival, which gives
# their inputs hold time and the descriptor read more of the cycle
set macro_clock_lead 30

# Repair margins after the tree
set setup_margin 0
set hold_margin 10

# Timing report
set report_path_count 10
