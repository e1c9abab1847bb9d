# Placement

set design_input $::env(RESULTS_DIR)/3_pdn.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/scan.tcl

# Place roughly, to order the scan chains by location
global_placement -density $place_density -random_seed $place_seed

# Stitch the chains
stitch_scan_chains

# Put a buffer at every signal port, the scan ports included, so that no
# port meets logic directly. Clock ports get their tree root instead.
buffer_ports -inputs -outputs

# Place again for timing, with the chains in
record_added place setup {
  global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow $keep_repairs_below_overflow
}

# Repair slew, load and fanout, scan_en among them, and legalize
estimate_parasitics -placement
record_added place design {
  repair_design
}
detailed_placement
check_placement -verbose

# Connect the new cells' supply pins and check the grid
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# Save the stage
write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v

# Report timing at the slow corner, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} \
  > $reports_dir/place_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count > $reports_dir/place_hold.rpt
report_worst_slack -max > $reports_dir/place_slack.rpt
report_tns >> $reports_dir/place_slack.rpt
report_worst_slack -min >> $reports_dir/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_limits.rpt
puts "place: [exec cat $reports_dir/place_slack.rpt]"

# Fail on an unconstrained endpoint
check_setup -verbose > $reports_dir/place_check_setup.rpt
set file [open $reports_dir/place_check_setup.rpt]
set setup_report [read $file]
close $file
foreach line [split $setup_report "\n"] {
  if {[string match "Warning*" $line]} {
    puts "place: $line"
  }
}
if {[regexp {unconstrained endpoint} $setup_report]} {
  error "place: unconstrained endpoints, see $reports_dir/place_check_setup.rpt"
}
puts "place: no unconstrained endpoints"
