# Power grid settings

# Rails and low straps
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# Upper straps and the top mesh. M8 and M9 carry no signals, so their
# straps lie twice as dense as M7's: with a bump at every 50 um the static
# drop at the slow corner sits mostly where the current crowds into the
# mesh around each bump. The kit allows them 2 um of width at most.
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set m7_offset 1.0
set m8_width 1.6
set m8_spacing 1.1
set m8_pitch 5.4
set m8_offset 2.0
set m9_width 1.6
set m9_spacing 1.1
set m9_pitch 5.4
set m9_offset 2.0

# Via cut pitches that keep the V6 and V8 spacing rules
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Macro grid
set macro_m5_width 0.12
set macro_m5_spacing 0.072
set macro_m5_pitch 2.16
set macro_m5_offset 1.0
set macro_halo 0.5

# Resistance of the mesh layers, which the kit's RC file leaves out
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
