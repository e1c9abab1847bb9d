# Router checks of the final database

# Check the wires for opens and dead ends
set wiring_faults [check_wiring]
puts "finish: $wiring_faults wiring faults"

# Check the routing rules with the fillers in
drt::check_drc -output_file $reports_dir/final_drc.rpt
