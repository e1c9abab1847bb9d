# Drop counter ECO: incremental routing

set design_input $::env(ECO_DIR)/1_place.odb
set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
set ::setup_repair_options $eco_setup_repair_options
source $flow_dir/report.tcl
set block [ord::get_db_block]

# Read the nets of the change, whose wires the placement stage dropped
set file [open $::env(ECO_DIR)/touched.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

# Route them globally around the wires that stay. Reconnecting a pin of
# each marks it for the incremental global route; the cells of the start
# are held for that moment only.
global_route -start_incremental
set marked 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  incr marked
}
global_route -end_incremental
puts "eco: $marked nets routed globally"

# Time the change on global routes, with the built tree
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports_dir/eco_groute_slack.rpt
report_worst_slack -min >> $reports_dir/eco_groute_slack.rpt
puts "eco: global route [exec cat $reports_dir/eco_groute_slack.rpt]"

# Route in detail
detailed_route -output_drc $reports_dir/eco_route_drc.rpt -verbose 1

# Report the routed change on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage eco_route_initial $reports_dir/eco_route_drc.rpt

# Repair timing on extracted wires and route again, where the router has
# its own step for it. The cells of the start keep their size, and are
# locked so that the repair's legalization moves only new cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells of the start locked for the repair"

# The new wires and clock gates move the clocks and wires of nets of the
# start, and hold repair can mend an end only on a net that it may change.
# Free the nets into the ends that come within a few ps of the hold aim, so
# that hold buffers can go on them; their cells stay locked and unsized.
# With every net of the start held, the change on run b7 kept ends at 1.5 ps
# against the aim of 4.3 ps (RSZ-0064).
set freed {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max [expr {$hold_margin + $eco_hold_reach}] \
    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  lassign [split [get_full_name $pin] /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend freed [$net getName]
  }
}
puts "eco: [llength $freed] nets of the start freed for hold repair"
if {$::env(PNR_ECO_HOOKS) ne ""} {
  source $::env(PNR_ECO_HOOKS)
}
if {$::env(PNR_ROUTE_HOOKS) ne ""} {
  record_added eco timing {
    source $::env(PNR_ROUTE_HOOKS)
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check antennas, which the kit has no rules for
check_antennas -report_file $reports_dir/eco_route_antennas.rpt

# Connect the new cells' supply pins
global_connect
check_supply_pins

# Save the stage where the finish stage reads it
write_db $results_dir/7_route.odb
write_def $results_dir/7_route.def

# Report the repaired change
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage eco_route $reports_dir/eco_route_drc.rpt
