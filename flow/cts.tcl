# Clock tree and timing repair

set design_input $::env(RESULTS_DIR)/4_place.odb
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/report.tcl
source $flow_dir/macro_clocks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock, so that the tree builder gives
# them no tree of their own
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off the clock"

# Build the trees of core_clk and ring_clk on the M5 wire model
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $reports_dir/cts_tree.rpt
estimate_parasitics -placement

# Aim the SRAM clocks at the mean register arrival, less a lead, and hang
# each on the register tree
set arrivals [clock_arrivals 0]
set register_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set macro_target [expr {$register_mean - $macro_clock_lead}]
puts [format "cts: registers arrive at %.1f ps on average, SRAM clocks aimed at %.1f ps" \
  $register_mean $macro_target]
set tree_nets [clock_tree_nets]
puts "cts: [dict size $tree_nets] nets in the ungated core_clk tree"
foreach pin $macro_pins {
  hang_macro_clock $pin $tree_nets $macro_target placement
}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage cts_tree

# Repair setup at the slow corner and hold at both, and legalize
record_added cts setup {
  repair_timing -setup -setup_margin $setup_margin
}
record_added cts hold {
  repair_hold_with_cells $hold_margin
}
detailed_placement
check_placement -verbose

# Connect the new cells' supply pins
global_connect
check_supply_pins

# Save the stage
write_db $results_dir/5_cts.odb
write_def $results_dir/5_cts.def

# Report the repaired tree
estimate_parasitics -placement
report_stage cts
