# Fill and final database

set design_input $::env(RESULTS_DIR)/7_route.odb
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/report.tcl

# Fill the gaps in the rows and connect the fillers' supply pins
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supply_pins

# Check the wiring and the routing rules once more, where the router has
# steps of its own for it
if {$::env(PNR_FINISH_HOOKS) ne ""} {
  source $::env(PNR_FINISH_HOOKS)
}

# Save the final database, DEF and netlist, before any extraction
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Report the final design on extracted wires, and write them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $results_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage final $reports_dir/final_drc.rpt
