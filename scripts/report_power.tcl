# Power of a routed design from switching activity

# Read the kit, the design and its parasitics. A database holds its own
# LEF views, a DEF needs them first.
foreach lib [concat $::env(POWER_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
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

# Annotate the run's activity and write the report
puts "power: reading $::env(POWER_SAIF) under $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_power > $::env(POWER_REPORT)
puts "power: [exec cat $::env(POWER_REPORT).annotation]"
puts "power: [exec cat $::env(POWER_REPORT)]"
