# Global route

set design_input $::env(RESULTS_DIR)/5_cts.odb
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/report.tcl
source $flow_dir/macro_clocks.tcl

# Route on M2 to M7, with capacity held back for the detailed router
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $reports_dir/groute_congestion.rpt -verbose

# Read the constraints again, with the port budgets on the built tree
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage groute_initial

# Hang again the SRAM clocks that the routes put off their aim
set arrivals [clock_arrivals 0]
set register_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set macro_target [expr {$register_mean - $macro_clock_lead}]
set tree_nets [clock_tree_nets]
puts [format "groute: registers arrive at %.1f ps on average, SRAM clocks aimed at %.1f ps" \
  $register_mean $macro_target]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  if {abs($arrival - $macro_target) > $macro_clock_tolerance} {
    hang_macro_clock [$inst findITerm clk] $tree_nets $macro_target global_routing
  }
}
report_stage groute_clocks

# Repair on the global routes, and route the changed nets again
global_route -start_incremental
record_added groute design {
  repair_design
}
record_added groute setup {
  repair_timing -setup -setup_margin $groute_setup_margin
}
record_added groute hold {
  repair_hold_with_cells $groute_hold_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Connect the new cells' supply pins
global_connect
check_supply_pins

# Save the stage
write_db $results_dir/6_groute.odb
write_def $results_dir/6_groute.def

# Report the repaired design
estimate_parasitics -global_routing
report_stage groute
