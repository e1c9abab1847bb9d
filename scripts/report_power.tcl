# Power of a routed design from switching activity

# Read the kit at the slow corner, which is judged, and at the typical
# corner, which is only reported. The SRAMs have one view, read for both.
define_corners slow typical
foreach lib [concat $::env(POWER_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(POWER_TYPICAL_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner typical $lib
}

# Read the design and its parasitics. A database holds its own LEF views,
# a DEF needs them first.
set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  read_def $design
}
puts "power: reading $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)

# Clocks as built, in functional mode
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Annotate the run's activity and write a report for each corner
puts "power: reading $::env(POWER_SAIF) under $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_power -scene slow -digits 4 > $::env(POWER_REPORT)
report_power -scene typical -digits 4 > $::env(POWER_TYPICAL_REPORT)
# Each instance's power at the slow corner, for the breakdown of the
# repair cells
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -scene slow -digits 4 -instances [get_cells *] > $::env(POWER_INSTANCES)
}
puts "power: [exec cat $::env(POWER_REPORT).annotation]"
puts "power: slow corner\n[exec cat $::env(POWER_REPORT)]"
puts "power: typical corner\n[exec cat $::env(POWER_TYPICAL_REPORT)]"
