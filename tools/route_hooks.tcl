# Router steps after detailed routing

# Repair setup and hold on extracted wires, route the changes and undo
# rounds that lose
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $reports_dir/route_drc.rpt]
