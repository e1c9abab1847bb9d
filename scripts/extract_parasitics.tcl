# Parasitics of a routed design

set design $::env(CHECK_DATABASE)
puts "extract: reading $design"
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  read_def $design
}

# Extract with the kit's rules and write them for the clock and power checks
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "extract: wrote $::env(CHECK_SPEF)"
