# Timing model of one corner

set_thread_count $::env(THREADS)

# Read this corner alone. With several corners read, the fast model takes
# the slow corner's clock to output.
foreach lib [concat $::env(VIEW_LIB_FILES_$::env(VIEW_CORNER)) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(VIEW_SPEF)

# Read the functional constraints without their driving cells, which the
# model would otherwise count into every arc from the clock port
read_sdc $::env(VIEW_SDC)
if {[llength [all_clocks]] != 2 || ![get_property [get_clocks core_clk] is_propagated]} {
  error "views: $::env(VIEW_SDC) does not give the two propagated clocks"
}

# Write the model
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) \
  $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB) at $::env(VIEW_CORNER)"
