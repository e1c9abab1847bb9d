# Ribble-FLP synthesis

# Read the slow corner, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}

# Bar cells without a scan twin and cells kept for layout
set_dont_use $::env(DONT_USE_CELLS)

set_thread_count $::env(THREADS)

# Keep every register of the source, unflipped
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_options [list -top $::env(DESIGN)]
if {$::env(WINDOW) ne ""} {
  lappend rtl_options -parameter WINDOW=$::env(WINDOW)
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design $::env(DESIGN)

# The port budgets source the sign-off helper
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(FLOW_SDC)

# Build and write
synthesize
write_netlist -flat $::env(RESULTS_DIR)/synth.v
report_cell_usage -flat > $::env(REPORTS_DIR)/synth_cells.rpt
report_design_area > $::env(REPORTS_DIR)/synth_area.rpt
report_checks -path_count 5 > $::env(REPORTS_DIR)/synth_timing.rpt
report_wns > $::env(REPORTS_DIR)/synth_wns.rpt
