# Hold slack of the flow at the fast corner at given endpoints of a routed
# layout, timed as the flow times it: both corners, the flow's constraints
# on the built tree and the kit's extraction rules

define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(GAP_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# One endpoint pin a line in, its hold slack in ps out
set in [open $::env(GAP_ENDPOINTS)]
set out [open $::env(GAP_REPORT) w]
set missing 0
while {[gets $in name] >= 0} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    puts $out "$name missing"
    incr missing
    continue
  }
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $out "$name [expr {$worst eq "" ? "untimed" : $worst}]"
}
close $in
close $out
puts "gap: wrote $::env(GAP_REPORT), $missing endpoints not found"
