# Detailed route

set design_input $::env(RESULTS_DIR)/6_groute.odb
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/report.tcl

# Read the constraints again, with the port budgets on the built tree
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Route in detail along the global routes
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1

# Report the routed design on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage route_initial $reports_dir/route_drc.rpt

# Repair timing on extracted wires and route again, where the router has
# its own step for it
if {$::env(PNR_ROUTE_HOOKS) ne ""} {
  set hold_lib_cells [get_lib_cells $hold_cells]
  unset_dont_use $hold_lib_cells
  record_added route timing {
    source $::env(PNR_ROUTE_HOOKS)
  }
  set_dont_use $hold_lib_cells
}

# Check antennas, which the kit has no rules for
check_antennas -report_file $reports_dir/route_antennas.rpt

# Connect the new cells' supply pins
global_connect
check_supply_pins

# Save the stage
write_db $results_dir/7_route.odb
write_def $results_dir/7_route.def

# Report the repaired design
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage route $reports_dir/route_drc.rpt
