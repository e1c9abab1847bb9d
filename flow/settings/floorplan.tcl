# Floorplan settings

# Outline
set core_utilization 0.48
set core_aspect 1.3
set core_margin 2.16

# Keep the outline of release 1.3, so that the footprint, pins and macro
# places stay those of its views. The planned outline is 0.432 um wider
# for the netlist with the reset masks, which fills this one to 47.9%.
set kept_core_size {288.144 222.480}

# Queue bank rows along the north and south edges
set bank_channel 20.0

# Rows stop this far from a macro, beyond the halo of the macro power grid,
# so that the last rail still gets a via up
set row_halo 1.5

# Descriptor column east of the framer strip
set framer_width 24.0
set descriptor_channel 12.0
set descriptor_gap 8.0

# Pins
set pin_layer_vertical_edges M4
set pin_layer_horizontal_edges M5
set pin_corner_keepout 4.0
set pin_macro_keepout 5.0

# Taps
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Queue order along each macro row, from the east edge westward
set north_queues {0 1}
set south_queues {3 2}

# Row site and placement grid of the macros (site width by M5 pitch, M4 pitch)
set core_site asap7sc7p5t
set macro_grid_x 0.432
set macro_grid_y 0.048
