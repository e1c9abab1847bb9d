# Router steps after detailed routing

# Repair setup and hold on extracted wires, route the changes and undo
# rounds that lose. Hold keeps nothing in hand beyond the aim, as after the
# tree, and where setup has over 1% of the period to spare the first round
# gives it back for area.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -hold_args $::hold_repair_options -recover \
  -repair_args [expr {[info exists ::setup_repair_options] ? $::setup_repair_options : {}}] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $reports_dir/route_drc.rpt]
